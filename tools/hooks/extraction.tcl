# ===========================================================================
# extraction.tcl : the layout tool's extraction engine
# ===========================================================================

# On R82's routed database the current engine gave 9.9% more wire
# capacitance than sign-off's extraction (mean over 131,385 nets), and the
# engine of e6c046fa 2.8% (runs/r87_routed_repair.rst)
set_extraction_version e6c046fa
