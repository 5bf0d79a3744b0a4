# ==============================================================================
# results.tcl
# Result lines and cell classes of the own checks
# ==============================================================================

set failed_figures 0
set judged_figures 0

# One line a figure: level, figure, value, limit, verdict. The verdict REPORT
# gives a figure without judging it.
proc result {figure value limit verdict} {
  upvar #0 failed_figures failed judged_figures judged
  if {$verdict ne "REPORT"} {
    incr judged
  }
  if {$verdict ni {PASS REPORT}} {
    incr failed
  }
  puts [format "RESULT %-9s %-36s %14s   %-18s %s" \
    [[ord::get_db_block] getName] $figure $value $limit $verdict]
}

proc verdict {pass} {
  return [expr {$pass ? "PASS" : "FAIL"}]
}

proc finish {check} {
  upvar #0 failed_figures failed judged_figures judged
  puts "$check: $failed of $judged judged figures failed"
  if {$failed > 0} {
    exit 1
  }
}

# ---- Cell classes ------------------------------------------------------------

proc area_um2 {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc is_fill {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILL* $name] || [string match DECAP* $name]}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}]
}
