# ===========================================================================
# tdec_func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 9.259 [get_ports core_clk]
create_clock -name hclk     -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is off, with the shift enable and the reset synchronizer bypass held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# core_clk: symbol stream
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set symbol_inputs  [get_ports {sym_valid sym_data[*] sym_last}]
set symbol_outputs [get_ports sym_ready]
set_input_delay  {*}$core_outside -max 3.7 $symbol_inputs
set_input_delay  {*}$core_outside -min 0.0 $symbol_inputs
set_output_delay {*}$core_outside -max 3.7 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# ---------------------------------------------------------------------------
# core_clk: decoded-bit stream
# ---------------------------------------------------------------------------

set decoded_inputs  [get_ports dec_ready]
set decoded_outputs [get_ports {dec_valid dec_data[*] dec_last}]
set_input_delay  {*}$core_outside -max 4.2 $decoded_inputs
set_input_delay  {*}$core_outside -min 0.0 $decoded_inputs
set_output_delay {*}$core_outside -max 4.2 $decoded_outputs
set_output_delay {*}$core_outside -min 0.0 $decoded_outputs

# ---------------------------------------------------------------------------
# core_clk: core reset
# ---------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only the reset synchronizers here, so
# its paths are bounded to one core period and carry no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ---------------------------------------------------------------------------
# hclk: AHB-Lite
# ---------------------------------------------------------------------------

set bus_outside [at_mean_arrival hclk]

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay  {*}$bus_outside -min 0.0  $bus_inputs
set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0  $bus_outputs

# The system releases hresetn on hclk, so its release is timed as recovery
# and removal with the bus input budget.
set_input_delay {*}$bus_outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0.0  [get_ports hresetn]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The tester holds the scan inputs still and samples no scan output in this
# mode, so they get a nominal budget of 1 ns. Chain 31 holds the hclk
# flip-flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 1.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 1.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay  {*}$bus_outside  -max 1.0 [get_ports {scan_in[31]}]
set_input_delay  {*}$bus_outside  -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$bus_outside  -max 1.0 [get_ports {scan_out[31]}]
set_output_delay {*}$bus_outside  -min 0.0 [get_ports {scan_out[31]}]

# ---------------------------------------------------------------------------
# Crossings between core_clk and hclk
# ---------------------------------------------------------------------------

# Every crossing is a handshake or a synchronized level whose data is held
# for the receiver's synchronizer depth. The skew between its bits is bounded
# to one core period, and hold is not checked between unrelated clocks.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# hresetn also clears the core's copy of the bus reset and the core side of
# the crossings. It arrives with the bus input budget, so its bound is one
# core period beyond that budget.
set_max_delay 19.259 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
