# ===========================================================================
# config.tcl : layout settings of the block
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site_name            unithd
set row_height           2.72
set site_width           0.46

# Outline from the measured cell area, within the die area goal; an empty
# frozen value lets the outline follow the netlist. The outline stays at
# R73's, because the three floorplans tried at the goal's area (R76 to R78)
# did not route, while this one reached 22,883 tracks of global-route
# overflow with the registered hops (R79, runs/r79_outline_and_clock.rst).
set target_utilization   0.52
set max_die_area         5620000.0
set aspect_ratio         1.3
set frozen_outline       {2756.78 2121.60}
set keep_out_size        200.0

# Outline, pins and SRAM places fixed at RTL freeze, as the delivered base
# R110 has them (written by freeze_pins.py)
set frozen_pins_def      flow/tdec/frozen_pins.def

# Macro channels
set channel_edge         40.0
set channel_pins         40.0
set channel_column       40.0
set front_end_width      40.0

# Lane macros from west to east: column A, column B and the extrinsic bank
set lane_columns         {sym_0 sym_1 ext}
set macro_halo           4.0
set mouth_depth          40.0

# Channels above, between and below the lane rows, from the north; the
# open one (*) takes the height left over as a strip of logic
set lane_channel_heights {40.0 40.0 * 40.0 40.0}

# Soft blockages keep cells out of the channels along the rows, which then
# carry only the macros' pin wires and the buses to the engine region
set block_pin_channels   1

# Soft blockage stripes across the strip, two thirds of its width blocked
set strip_stripe_width   20.0
set strip_stripe_pitch   30.0

# A top edge this far above a multiple of the grid step routed cleanly
set macro_grid_step      6.9
set macro_grid_offset    0.8

set lane_count           4
set region_limit         0.70
set final_growth         0.08

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set tap_cell             sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance         14
set tie_cell             sky130_fd_sc_hd__conb_1
set tree_buffer_cell     sky130_fd_sc_hd__buf_8
set flow_dont_use        {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlxt* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dlxb* sky130_fd_sc_hd__dlrb*}

# ---------------------------------------------------------------------------
# Pins and routing
# ---------------------------------------------------------------------------

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set signal_layers        met1-met4
set clock_layers         met3-met4

# The lower layers give up more of their capacity at global route, because
# they carry the cells' pins, the rails and the SRAMs' pin access. The
# placer reads them too, so they are set only for routing and for the
# placement report's congestion measure.
set layer_adjustments    {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chain_count     32
set scan_hclk_chains     1

# Nets that reach this many set or clear pins get their own buffer tree
set tree_threshold       64
set tree_fanout          16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density        0.65
set place_overflow       0.05
set place_max_density    0.68
