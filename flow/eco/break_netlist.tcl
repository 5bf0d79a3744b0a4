# ==============================================================================
# break_netlist.tcl
# Faulty copies for the ECO checks
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]
set kind  $::env(BREAK_KIND)

# ---- Fault -------------------------------------------------------------------

switch -- $kind {
  count {
    # One gate over the limit: the outputs of 31 spare gates get new nets.
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match spare_*_nand [$inst getName]]} continue
      set net [odb::dbNet_create $block broken_[$inst getName]]
      $inst setDoNotTouch 0
      [$inst findITerm Y] connect $net
      if {[incr count] == 31} break
    }
    puts "break: outputs of $count spare gates connected"
  }
  moved {
    # One logic cell one site to the east
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
      if {[[$inst getMaster] isFiller] || [string match *FILLER* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set site [[$inst getMaster] getSite]
      $inst setLocation [expr {$x + [$site getWidth]}] $y
      puts "break: [$inst getName] moved by one site"
      break
    }
  }
  master {
    # One spare gate swapped to its SLVT twin
    set inst [$block findInst spare_0_nand]
    set twin [[ord::get_db] findMaster NAND2x1_ASAP7_75t_SL]
    if {$inst eq "NULL" || $twin eq "NULL"} {
      puts "break: spare_0_nand or its SLVT twin not found"
      exit 1
    }
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    puts "break: spare_0_nand now [$twin getName]"
  }
  ready_open {
    # The top's ready register without its D net
    set found 0
    foreach inst [$block getInsts] {
      if {![string match {u_ready.s_axis_tready$*} [$inst getName]]} continue
      [$inst findITerm D] disconnect
      puts "break: [$inst getName]/D open"
      incr found
    }
    if {$found != 1} {
      puts "break: $found ready registers found, not one"
      exit 1
    }
  }
  default {
    puts "break: unknown kind $kind"
    exit 1
  }
}

# ---- Copies ------------------------------------------------------------------

write_db $::env(BREAK_OUTPUT)
write_verilog -remove_cells [find_physical_only_masters] [file rootname $::env(BREAK_OUTPUT)].v
