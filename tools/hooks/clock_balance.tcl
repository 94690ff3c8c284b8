# ===========================================================================
# clock_balance.tcl : the layout tool's balancing of a standing tree
# ===========================================================================

repair_clock_tree -max_skew $clock_max_skew
