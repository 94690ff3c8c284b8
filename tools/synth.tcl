# ===========================================================================
# synth.tcl : gatesyn synthesis of the block
# ===========================================================================

# gatesyn tools/synth.tcl OUT_DIR SDC FILES..
set out_dir    [lindex $argv 0]
set sdc_file   [lindex $argv 1]
set rtl_files  [lrange $argv 2 end]
set top        $::env(DESIGN_TOP)

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The slow corner sets the units, so it comes first and the SRAMs come last
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Registers keep their names and polarity, so that the RTL check of sign-off
# and the scan stitcher can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# The layout builds the trees of the asynchronous reset inputs, so
# synthesis leaves their paths to it rather than slow the whole clock
set_false_path -from [get_ports {core_rst_n hresetn}]

# The late derate of synthesis stands 5% over that of layout, as room for
# the wires and repairs that its estimate leaves out
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt

write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv
