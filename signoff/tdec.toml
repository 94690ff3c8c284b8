# ===========================================================================
# tdec.toml : sign-off configuration of the decoder block
# ===========================================================================

include = "signoff/tdec.limits.toml"
design  = "designs/tdec.json"

# About 100,000 cells: every tool of sign-off gets twice its time-out
patience = 2

[files]
synth = "build/tdec/synth/tdec.v"
def   = "build/tdec/final.def"
gds   = "build/tdec/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_shift.sdc"]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The layout uses a run-time copy of each LEF that gives the input pins a
# gate area, so that antenna repair sees them
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/tdec/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/tdec/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name   = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell of the kit drives; they are held to the 0.75 ns of the constraints, and the SRAM's setup tables are flat across slew"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The chains tie the scan ports to timed paths in functional mode too, where
# the tester holds the inputs still and samples no output
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flip-flop for its scan twin and stitches 32 chains between scan_in and scan_out, which the RTL ties low"
