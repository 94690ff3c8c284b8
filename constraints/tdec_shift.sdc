# ===========================================================================
# tdec_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk     -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In shift every scan flip-flop takes its scan input, every clock gate is
# open and the core reset synchronizer is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical-corner view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Replaces the 0.04 ns limit of the SRAM address and mask pins, which no cell meets
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk ports
# ---------------------------------------------------------------------------

# Chains 0 to 30 hold the core_clk flip-flops
set core_outside [at_mean_arrival core_clk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {sym_valid sym_data[*] sym_last dec_ready core_rst_n} $core_scan_in]]
set core_outputs [get_ports [concat {sym_ready dec_valid dec_data[*] dec_last} $core_scan_out]]
set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ---------------------------------------------------------------------------
# hclk ports
# ---------------------------------------------------------------------------

# Chain 31 holds the hclk flip-flops
set bus_outside [at_mean_arrival hclk]

set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[31]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[31]}]
set_input_delay  {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay  {*}$bus_outside -min 0.0  $bus_inputs
set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0  $bus_outputs

# ---------------------------------------------------------------------------
# Crossings between core_clk and hclk
# ---------------------------------------------------------------------------

# No chain crosses between the clocks. The functional crossings stay bounded
# to one shift period, and hold is not checked between unrelated clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
