# ==============================================================================
# regrid.tcl
# Supply grid of pdn.tcl rebuilt on a routed top
# ==============================================================================

# The grid is made again from pdn.tcl on the routed database, so that a grid
# change above the signal layers needs no new placement or route. pdngen
# gives the same wires and vias below M8 as at the floorplan (the V7 cuts
# onto M8 aside), which the stage checks, and signal wires end at M7.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REGRID_INPUT) 5_route.sdc
set block [ord::get_db_block]

proc grid_shapes {block below} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
          set label "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
          set label $layer
        }
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] >= $below} continue
        lappend shapes "$name $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# ---- Old grid out ------------------------------------------------------------

set kept [grid_shapes $block 8]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# ---- New grid ----------------------------------------------------------------

source $::env(PDN_TCL)
pdngen

set made [grid_shapes $block 8]
if {$made ne $kept} {
  foreach shape $kept {
    set count($shape) 1
  }
  set added 0
  foreach shape $made {
    if {[info exists count($shape)]} {
      unset count($shape)
    } else {
      incr added
    }
  }
  utl::error FLW 970 "the new grid differs below M8: [array size count] shapes lost, $added added"
}
puts "regrid: [llength $kept] grid shapes below M8 unchanged"

write_db $::env(RESULTS_DIR)/5_8_regrid.odb
