# ===========================================================================
# signoff_aim.tcl : the layout tool's timing read as sign-off reads it
# ===========================================================================

# Sign-off times the routed layout by the cells' tables on a late and an
# early extraction, with the resistance inside the cells' pins. The tool's
# own reading left that out: on R90's routed repair it read the scan hop
# into symbol_capture_0[39]/SCD at -0.045 ns of hold at ss, where sign-off
# read -0.188 ns on R88, the same layout. Under this aim the tool reads
# -0.190 ns there (runs/r94_sram_clock_buffers.rst, section 2).
set_signoff_aim -plain
