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
to     = ["u_count_reset_sync.catch_stage", "u_register_block.u_link_core.catch_stage"]
modes  = ["func"]
reason = "hresetn reaches core_clk only at the catch stages of the core-side link and of the count reset, whose two further stages assert those resets on a core_clk edge"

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
# own met5 straps, and the straps that the keep-out cuts short from the
# west alone. make power-sources-base and power-sources-final write the
# points from each revision's final DEF before its sign-off run.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
# --- feed points: written by signoff/power_sources.py from the final DEF ---
sources.VDD = [
    ["met5", 0.800, 27.200],
    ["met5", 0.800, 54.400],
    ["met5", 0.800, 81.600],
    ["met5", 0.800, 108.800],
    ["met5", 0.800, 136.000],
    ["met5", 0.800, 163.200],
    ["met5", 0.800, 190.400],
    ["met5", 0.800, 217.600],
    ["met5", 2755.980, 217.600],
    ["met5", 0.800, 244.800],
    ["met5", 2755.980, 244.800],
    ["met5", 0.800, 272.000],
    ["met5", 2755.980, 272.000],
    ["met5", 0.800, 299.200],
    ["met5", 2755.980, 299.200],
    ["met5", 0.800, 326.400],
    ["met5", 2755.980, 326.400],
    ["met5", 0.800, 353.600],
    ["met5", 2755.980, 353.600],
    ["met5", 0.800, 380.800],
    ["met5", 2755.980, 380.800],
    ["met5", 0.800, 408.000],
    ["met5", 2755.980, 408.000],
    ["met5", 0.800, 435.200],
    ["met5", 2755.980, 435.200],
    ["met5", 0.800, 462.400],
    ["met5", 2755.980, 462.400],
    ["met5", 0.800, 489.600],
    ["met5", 2755.980, 489.600],
    ["met5", 0.800, 516.800],
    ["met5", 2755.980, 516.800],
    ["met5", 0.800, 544.000],
    ["met5", 2755.980, 544.000],
    ["met5", 0.800, 571.200],
    ["met5", 2755.980, 571.200],
    ["met5", 0.800, 598.400],
    ["met5", 2755.980, 598.400],
    ["met5", 0.800, 625.600],
    ["met5", 2755.980, 625.600],
    ["met5", 0.800, 652.800],
    ["met5", 2755.980, 652.800],
    ["met5", 0.800, 680.000],
    ["met5", 2755.980, 680.000],
    ["met5", 0.800, 707.200],
    ["met5", 2755.980, 707.200],
    ["met5", 0.800, 734.400],
    ["met5", 2755.980, 734.400],
    ["met5", 0.800, 761.600],
    ["met5", 2755.980, 761.600],
    ["met5", 0.800, 788.800],
    ["met5", 2755.980, 788.800],
    ["met5", 0.800, 816.000],
    ["met5", 2755.980, 816.000],
    ["met5", 0.800, 843.200],
    ["met5", 2755.980, 843.200],
    ["met5", 0.800, 870.400],
    ["met5", 2755.980, 870.400],
    ["met5", 0.800, 897.600],
    ["met5", 2755.980, 897.600],
    ["met5", 0.800, 924.800],
    ["met5", 2755.980, 924.800],
    ["met5", 0.800, 952.000],
    ["met5", 2755.980, 952.000],
    ["met5", 0.800, 979.200],
    ["met5", 2755.980, 979.200],
    ["met5", 0.800, 1006.400],
    ["met5", 2755.980, 1006.400],
    ["met5", 0.800, 1033.600],
    ["met5", 2755.980, 1033.600],
    ["met5", 0.800, 1060.800],
    ["met5", 2755.980, 1060.800],
    ["met5", 0.800, 1088.000],
    ["met5", 2755.980, 1088.000],
    ["met5", 0.800, 1115.200],
    ["met5", 2755.980, 1115.200],
    ["met5", 0.800, 1142.400],
    ["met5", 2755.980, 1142.400],
    ["met5", 0.800, 1169.600],
    ["met5", 2755.980, 1169.600],
    ["met5", 0.800, 1196.800],
    ["met5", 2755.980, 1196.800],
    ["met5", 0.800, 1224.000],
    ["met5", 2755.980, 1224.000],
    ["met5", 0.800, 1251.200],
    ["met5", 2755.980, 1251.200],
    ["met5", 0.800, 1278.400],
    ["met5", 2755.980, 1278.400],
    ["met5", 0.800, 1305.600],
    ["met5", 2755.980, 1305.600],
    ["met5", 0.800, 1332.800],
    ["met5", 2755.980, 1332.800],
    ["met5", 0.800, 1360.000],
    ["met5", 2755.980, 1360.000],
    ["met5", 0.800, 1387.200],
    ["met5", 2755.980, 1387.200],
    ["met5", 0.800, 1414.400],
    ["met5", 2755.980, 1414.400],
    ["met5", 0.800, 1441.600],
    ["met5", 2755.980, 1441.600],
    ["met5", 0.800, 1468.800],
    ["met5", 2755.980, 1468.800],
    ["met5", 0.800, 1496.000],
    ["met5", 2755.980, 1496.000],
    ["met5", 0.800, 1523.200],
    ["met5", 2755.980, 1523.200],
    ["met5", 0.800, 1550.400],
    ["met5", 2755.980, 1550.400],
    ["met5", 0.800, 1577.600],
    ["met5", 2755.980, 1577.600],
    ["met5", 0.800, 1604.800],
    ["met5", 2755.980, 1604.800],
    ["met5", 0.800, 1632.000],
    ["met5", 2755.980, 1632.000],
    ["met5", 0.800, 1659.200],
    ["met5", 2755.980, 1659.200],
    ["met5", 0.800, 1686.400],
    ["met5", 2755.980, 1686.400],
    ["met5", 0.800, 1713.600],
    ["met5", 2755.980, 1713.600],
    ["met5", 0.800, 1740.800],
    ["met5", 2755.980, 1740.800],
    ["met5", 0.800, 1768.000],
    ["met5", 2755.980, 1768.000],
    ["met5", 0.800, 1795.200],
    ["met5", 2755.980, 1795.200],
    ["met5", 0.800, 1822.400],
    ["met5", 2755.980, 1822.400],
    ["met5", 0.800, 1849.600],
    ["met5", 2755.980, 1849.600],
    ["met5", 0.800, 1876.800],
    ["met5", 2755.980, 1876.800],
    ["met5", 0.800, 1904.000],
    ["met5", 2755.980, 1904.000],
    ["met5", 0.800, 1931.200],
    ["met5", 2755.980, 1931.200],
    ["met5", 0.800, 1958.400],
    ["met5", 2755.980, 1958.400],
    ["met5", 0.800, 1985.600],
    ["met5", 2755.980, 1985.600],
    ["met5", 0.800, 2012.800],
    ["met5", 2755.980, 2012.800],
    ["met5", 0.800, 2040.000],
    ["met5", 2755.980, 2040.000],
    ["met5", 0.800, 2067.200],
    ["met5", 2755.980, 2067.200],
    ["met5", 0.800, 2094.400],
    ["met5", 2755.980, 2094.400],
]
sources.VSS = [
    ["met5", 0.800, 13.600],
    ["met5", 0.800, 40.800],
    ["met5", 0.800, 68.000],
    ["met5", 0.800, 95.200],
    ["met5", 0.800, 122.400],
    ["met5", 0.800, 149.600],
    ["met5", 0.800, 176.800],
    ["met5", 0.800, 204.000],
    ["met5", 2755.980, 204.000],
    ["met5", 0.800, 231.200],
    ["met5", 2755.980, 231.200],
    ["met5", 0.800, 258.400],
    ["met5", 2755.980, 258.400],
    ["met5", 0.800, 285.600],
    ["met5", 2755.980, 285.600],
    ["met5", 0.800, 312.800],
    ["met5", 2755.980, 312.800],
    ["met5", 0.800, 340.000],
    ["met5", 2755.980, 340.000],
    ["met5", 0.800, 367.200],
    ["met5", 2755.980, 367.200],
    ["met5", 0.800, 394.400],
    ["met5", 2755.980, 394.400],
    ["met5", 0.800, 421.600],
    ["met5", 2755.980, 421.600],
    ["met5", 0.800, 448.800],
    ["met5", 2755.980, 448.800],
    ["met5", 0.800, 476.000],
    ["met5", 2755.980, 476.000],
    ["met5", 0.800, 503.200],
    ["met5", 2755.980, 503.200],
    ["met5", 0.800, 530.400],
    ["met5", 2755.980, 530.400],
    ["met5", 0.800, 557.600],
    ["met5", 2755.980, 557.600],
    ["met5", 0.800, 584.800],
    ["met5", 2755.980, 584.800],
    ["met5", 0.800, 612.000],
    ["met5", 2755.980, 612.000],
    ["met5", 0.800, 639.200],
    ["met5", 2755.980, 639.200],
    ["met5", 0.800, 666.400],
    ["met5", 2755.980, 666.400],
    ["met5", 0.800, 693.600],
    ["met5", 2755.980, 693.600],
    ["met5", 0.800, 720.800],
    ["met5", 2755.980, 720.800],
    ["met5", 0.800, 748.000],
    ["met5", 2755.980, 748.000],
    ["met5", 0.800, 775.200],
    ["met5", 2755.980, 775.200],
    ["met5", 0.800, 802.400],
    ["met5", 2755.980, 802.400],
    ["met5", 0.800, 829.600],
    ["met5", 2755.980, 829.600],
    ["met5", 0.800, 856.800],
    ["met5", 2755.980, 856.800],
    ["met5", 0.800, 884.000],
    ["met5", 2755.980, 884.000],
    ["met5", 0.800, 911.200],
    ["met5", 2755.980, 911.200],
    ["met5", 0.800, 938.400],
    ["met5", 2755.980, 938.400],
    ["met5", 0.800, 965.600],
    ["met5", 2755.980, 965.600],
    ["met5", 0.800, 992.800],
    ["met5", 2755.980, 992.800],
    ["met5", 0.800, 1020.000],
    ["met5", 2755.980, 1020.000],
    ["met5", 0.800, 1047.200],
    ["met5", 2755.980, 1047.200],
    ["met5", 0.800, 1074.400],
    ["met5", 2755.980, 1074.400],
    ["met5", 0.800, 1101.600],
    ["met5", 2755.980, 1101.600],
    ["met5", 0.800, 1128.800],
    ["met5", 2755.980, 1128.800],
    ["met5", 0.800, 1156.000],
    ["met5", 2755.980, 1156.000],
    ["met5", 0.800, 1183.200],
    ["met5", 2755.980, 1183.200],
    ["met5", 0.800, 1210.400],
    ["met5", 2755.980, 1210.400],
    ["met5", 0.800, 1237.600],
    ["met5", 2755.980, 1237.600],
    ["met5", 0.800, 1264.800],
    ["met5", 2755.980, 1264.800],
    ["met5", 0.800, 1292.000],
    ["met5", 2755.980, 1292.000],
    ["met5", 0.800, 1319.200],
    ["met5", 2755.980, 1319.200],
    ["met5", 0.800, 1346.400],
    ["met5", 2755.980, 1346.400],
    ["met5", 0.800, 1373.600],
    ["met5", 2755.980, 1373.600],
    ["met5", 0.800, 1400.800],
    ["met5", 2755.980, 1400.800],
    ["met5", 0.800, 1428.000],
    ["met5", 2755.980, 1428.000],
    ["met5", 0.800, 1455.200],
    ["met5", 2755.980, 1455.200],
    ["met5", 0.800, 1482.400],
    ["met5", 2755.980, 1482.400],
    ["met5", 0.800, 1509.600],
    ["met5", 2755.980, 1509.600],
    ["met5", 0.800, 1536.800],
    ["met5", 2755.980, 1536.800],
    ["met5", 0.800, 1564.000],
    ["met5", 2755.980, 1564.000],
    ["met5", 0.800, 1591.200],
    ["met5", 2755.980, 1591.200],
    ["met5", 0.800, 1618.400],
    ["met5", 2755.980, 1618.400],
    ["met5", 0.800, 1645.600],
    ["met5", 2755.980, 1645.600],
    ["met5", 0.800, 1672.800],
    ["met5", 2755.980, 1672.800],
    ["met5", 0.800, 1700.000],
    ["met5", 2755.980, 1700.000],
    ["met5", 0.800, 1727.200],
    ["met5", 2755.980, 1727.200],
    ["met5", 0.800, 1754.400],
    ["met5", 2755.980, 1754.400],
    ["met5", 0.800, 1781.600],
    ["met5", 2755.980, 1781.600],
    ["met5", 0.800, 1808.800],
    ["met5", 2755.980, 1808.800],
    ["met5", 0.800, 1836.000],
    ["met5", 2755.980, 1836.000],
    ["met5", 0.800, 1863.200],
    ["met5", 2755.980, 1863.200],
    ["met5", 0.800, 1890.400],
    ["met5", 2755.980, 1890.400],
    ["met5", 0.800, 1917.600],
    ["met5", 2755.980, 1917.600],
    ["met5", 0.800, 1944.800],
    ["met5", 2755.980, 1944.800],
    ["met5", 0.800, 1972.000],
    ["met5", 2755.980, 1972.000],
    ["met5", 0.800, 1999.200],
    ["met5", 2755.980, 1999.200],
    ["met5", 0.800, 2026.400],
    ["met5", 2755.980, 2026.400],
    ["met5", 0.800, 2053.600],
    ["met5", 2755.980, 2053.600],
    ["met5", 0.800, 2080.800],
    ["met5", 2755.980, 2080.800],
    ["met5", 0.800, 2108.000],
    ["met5", 2755.980, 2108.000],
]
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
