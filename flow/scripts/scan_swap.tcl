# ==============================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# ==============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net"
}

# ---- Swap DFFHQN for SDFH ----------------------------------------------------

# SDFH has only QN, like DFFHQN, so the data path keeps its polarity and the
# chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }

  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

# ---- Flops without a scan twin -------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    puts "scan_swap: [$inst getName] ($master_name) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 912 "$plain sequential cells have no scan twin"
}
