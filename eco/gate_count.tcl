# ==============================================================================
# gate_count.tcl
# Synthesizes one module alone and prints its cell counts
# ==============================================================================

set lib_dir $::env(GATES_LIB_DIR)
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set comb_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]

# ---- Read --------------------------------------------------------------------

yosys read_liberty -lib $seq_lib
foreach file $comb_libs {
  yosys read_liberty -lib $file
}

# Modules with a port list alone stay as black boxes.
yosys read_slang --threads 2 --empty-blackboxes --top $::env(GATES_TOP) {*}$::env(GATES_FILES)

# ---- Map ---------------------------------------------------------------------

# generic: yosys gates without ABC, as the RTL is written
# liberty: ABC onto the LVT cells that synthesis may use
# spares:  ABC onto NAND2, NOR2, XOR2, MUX2 and INV, the spare kinds
# Synchronous resets and enables become gates in front of plain flops in every
# mapping, because a spare scan flop has neither.
switch $::env(GATES_MAP) {
  generic {
    yosys synth -top $::env(GATES_TOP) -flatten -noabc
    yosys dfflegalize -cell {$_DFF_P_} 01
    yosys opt_expr
  }
  liberty {
    yosys synth -top $::env(GATES_TOP) -flatten
    yosys dfflibmap -liberty $seq_lib -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
    set liberty_args {}
    foreach file $comb_libs {
      lappend liberty_args -liberty $file
    }
    yosys abc {*}$liberty_args -dont_use *x1p* -dont_use *xp*
  }
  spares {
    yosys synth -top $::env(GATES_TOP) -flatten
    yosys dfflegalize -cell {$_DFF_P_} 01
    yosys abc -g NAND,NOR,XOR,MUX
  }
}
yosys opt_clean

# ---- Report ------------------------------------------------------------------

yosys tee -q -o $::env(GATES_REPORT) stat
yosys write_json $::env(GATES_JSON)
