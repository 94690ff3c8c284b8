# Mendota-TDEC limits, from the specification

kind  = "block"
kit   = "sky130hd"
cells = 85000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# 5 mW for each SRAM at 108 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Clocks in functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.28]

# Clocks in scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.28]

# Symbol interface, demodulator adjacent
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Decoded-bit interface
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# AHB-Lite interface and its interrupt
[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Clock, reset and scan ports in functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Sustained throughput at six iterations
[[goal]]
figure = "bench_frame_cycles"
max    = 3700

# Outline: the free core holds the base revision's standard-cell area after
# scan replacement (about 1.21 mm2) at 52%, beside 3.27 mm2 of SRAMs and keep-out
[[goal]]
figure = "die_area_um2"
max    = 5620000
