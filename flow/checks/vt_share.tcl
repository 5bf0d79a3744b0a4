# ==============================================================================
# vt_share.tcl
# Share of SLVT cells among a level's own cells
# ==============================================================================

source [file join [file dirname [info script]] results.tcl]

set limit [expr {double($::env(SLVT_LIMIT))}]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ---- Cell count --------------------------------------------------------------

# Taps, fill and decap are left out of the count, and a hardened block is
# counted at its own level.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [is_tap $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

result "cells"       $cells none REPORT
result "SLVT cells"  $slvt  none REPORT

# ---- Share -------------------------------------------------------------------

if {$cells == 0} {
  result "SLVT share" "not measured" [format "at most %.1f %%" $limit] FAIL
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result "SLVT share" [format "%.2f %%" $share] [format "at most %.1f %%" $limit] \
    [verdict [expr {$share <= $limit}]]
}

finish vt_share
