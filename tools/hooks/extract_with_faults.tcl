# ===========================================================================
# extract_with_faults.tcl : the layout tool's extraction past layout faults
# ===========================================================================

# Shorts and opens are reported and their nets extracted as drawn
extract_parasitics -ext_model_file $rules -allow_connection_faults
