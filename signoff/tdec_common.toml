# ===========================================================================
# tdec_common.toml : sign-off settings of both revisions
# ===========================================================================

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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The request and acknowledge of each value crossing pass two-flop
# synchronizers between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.u_control_crossing.request", "u_register_block.u_control_crossing.acknowledge",
          "u_register_block.u_status_crossing.request", "u_register_block.u_status_crossing.acknowledge"]
reason = "two-phase toggle handshake of the settings (hclk to core_clk) and of the status (core_clk to hclk), each toggle through a two-flop synchronizer"

# The value is held by the sender from request to acknowledge, and the
# receiver takes it when its synchronized request toggles
[[crossing]]
scheme = "qualified"
from   = ["u_register_block.u_control_crossing.send_data", "u_register_block.u_status_crossing.send_data"]
to     = ["u_register_block.u_control_crossing.receive_staged", "u_register_block.u_status_crossing.receive_staged"]
reason = "data of the toggle handshake, changed by the sender only while request equals the synchronized acknowledge, and loaded by the receiver only when its synchronized request differs from its acknowledge"

# Each raw reset reaches only reset synchronizers, which the scan mode
# bypasses, so these entries hold in the functional mode
# hresetn is released in step with hclk, as AHB-Lite requires, so it is
# timed on hclk; only its copies into core_clk cross
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_count_reset_sync.catch_stage", "u_count_reset_sync.first_stage", "u_count_reset_sync.second_stage",
          "u_register_block.u_link_core.catch_stage", "u_register_block.u_link_core.first_stage",
          "u_register_block.u_link_core.second_stage"]
modes  = ["func"]
reason = "hresetn reaches core_clk only through the synchronizers of the core-side link and of the count reset, which assert those resets on a core_clk edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchronizer, and reaches hclk through the core reset copy and the synchronizers of the hclk-side links"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Each SRAM is taken at 5 mW on top of its Liberty power, as the static drop
# limit of the specification asks. The chip's met5 straps run on through
# the block, so each supply is fed only at the west and east ends of its
# own met5 straps.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
# --- feed points: written by signoff/power_sources.py from the final DEF ---
# --- end of feed points ---

# ---------------------------------------------------------------------------
# Ports that the register map leaves unused
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register field lies on these write-data bits, and the slave takes NONSEQ and SEQ alike and treats BUSY as IDLE, so only htrans[1] is read (Mendota-TDEC interface specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["hrdata[20]", "hrdata[25]", "hrdata[31]"]
reason = "no register field lies on these read-data bits, which read as zero from every address (Mendota-TDEC interface specification, section 4.2)"
