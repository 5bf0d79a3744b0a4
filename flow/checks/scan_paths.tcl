# ==============================================================================
# scan_paths.tcl
# Scan inputs and outputs touch only the chains
# ==============================================================================

source [file join [file dirname [info script]] results.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ---- Scan inputs -------------------------------------------------------------

# From each scan_in port through buffers and inverters alone. A scan flop's SI
# pin, a lane's scan_in pin or a scan_out port ends a path; any other pin
# means that a scan input reaches logic that mode func captures.
set ends 0
set wrong {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set ports [llength $queue]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [$iterm getMTerm]
    if {[$master isBlock]} {
      if {[string match {scan_in*} [$pin getName]]} {
        incr ends
      } else {
        lappend wrong "[$inst getName]/[$pin getName]"
      }
    } elseif {[$master isSequential]} {
      if {[$pin getName] eq "SI"} {
        incr ends
      } else {
        lappend wrong "[$inst getName]/[$pin getName]"
      }
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend wrong "[$inst getName]/[$pin getName]"
    }
  }
}
result "scan inputs" $ports "at least 1" [verdict [expr {$ports > 0}]]
result "scan data ends" $ends "at least 1" [verdict [expr {$ends > 0}]]
result "other ends of scan inputs" [llength $wrong] "0" [verdict [expr {[llength $wrong] == 0}]]
foreach name [lrange $wrong 0 4] {
  puts "scan_paths: scan input reaches $name"
}

# ---- Scan outputs ------------------------------------------------------------

# Each scan_out port hangs through buffers and inverters on a scan flop or a
# lane's scan_out pin, so mode func leaves nothing behind it to time.
set outputs 0
set wrong {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  incr outputs
  set net [$bterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend wrong [$bterm getName]
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {![string match {scan_out*} [[$driver getMTerm] getName]]} {
        lappend wrong "[$inst getName]/[[$driver getMTerm] getName]"
      }
      break
    }
    if {[$master isSequential]} {
      if {[$inst findITerm SI] eq "NULL"} {
        lappend wrong "[$inst getName]"
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend wrong "[$inst getName]"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
result "scan outputs" $outputs "at least 1" [verdict [expr {$outputs > 0}]]
result "scan outputs behind logic" [llength $wrong] "0" [verdict [expr {[llength $wrong] == 0}]]
foreach name [lrange $wrong 0 4] {
  puts "scan_paths: a scan output is driven through $name"
}

# ---- Scan enable -------------------------------------------------------------

# Every scan flop's SE pin hangs on scan_en through buffers alone, so that
# holding scan_en low selects D on every flop.
set enabled [dict create]
set net [[$block findBTerm scan_en] getNet]
set queue [list $net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [$inst getName] 1
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  if {![dict exists $enabled [$inst getName]]} {
    incr loose
  }
}
result "scan flops on scan_en" [dict size $enabled] "at least 1" [verdict [expr {[dict size $enabled] > 0}]]
result "scan flops off scan_en" $loose "0" [verdict [expr {$loose == 0}]]

finish scan_paths
