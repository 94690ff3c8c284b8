# ===========================================================================
# clock_tree.tcl : the layout tool's tree builder with its own options
# ===========================================================================

# Clock gates are copied beside their registers: the placer spreads a
# gate's registers over the die, and one gated subtree across it made the
# builder pad every other branch to match (R79, 2.742 ns of skew). The skew
# bound keeps the builder from spending skew on timing.
clock_tree_synthesis \
    -root_buf $clock_root_cell \
    -buf_list $clock_buffer_cells \
    -max_skew $clock_max_skew \
    -apply_ndr none \
    -clone_clock_gates
