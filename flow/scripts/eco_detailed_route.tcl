# ==============================================================================
# eco_detailed_route.tcl
# Detailed route of a routed level after an ECO's edits
# ==============================================================================

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch: in run 034 the top's hold ECO stopped at the
# start of its first iteration on u_parser.command[494]$_DFFE_PP_/SE, a scan
# enable pin. That net then loses its wires too, keeping its guides, and the
# route starts again in the same session, at most ECO_ACCESS_RETRIES times
# (3 by default).
proc eco_detailed_route {block drc_report} {
  set limit 3
  if {[info exists ::env(ECO_ACCESS_RETRIES)]} {
    set limit $::env(ECO_ACCESS_RETRIES)
  }
  set retries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $retries
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    if {[incr retries] > $limit} {
      utl::error FLW 1020 "$pin_name still has no access point after $limit routes with its net's wires destroyed"
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1021 "no instance for the pin $pin_name of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 1022 "$pin_name has no routed net whose wires could be destroyed"
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco route: $pin_name had no access point, wires of [$net getName] destroyed, route $retries again"
  }
}
