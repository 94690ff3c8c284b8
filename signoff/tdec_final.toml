# ===========================================================================
# tdec_final.toml : sign-off configuration of the final revision
# ===========================================================================

# The configuration runs from the root of the patched copy, which make
# writes to build/tdec_final/src, because the testbench reads its cases
# from tests/cases under the root it runs in. Its layout build lies in the
# copy's build/tdec, and the base build two folders above the copy.
include = ["signoff/tdec.limits.toml", "signoff/tdec_common.toml"]
design  = "designs/tdec.json"

# About 110,000 cells: every tool of sign-off gets twice its time-out
patience = 2

[vars]
base = "../../tdec"

[files]
synth = "build/tdec/synth/tdec.v"
def   = "build/tdec/final.def"
gds   = "build/tdec/final.gds"

# ---------------------------------------------------------------------------
# Frozen floorplan
# ---------------------------------------------------------------------------

# The delivered base's final DEF: its outline and pins are those of the
# base's placement, where the stitch stage has put the scan pins at the
# chains' ends and every other pin stands as the grid stage placed it.
# Cells, buffers, the clock tree and every wire may change.
[frozen]
start = "$base/final.def"
keep  = ["pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Targets of the final revision
# ---------------------------------------------------------------------------

# The locked goals hold here as well, among them at most 3,700 cycles a
# frame (FIGURE frame_cycles). The late change adds about 8% to the cells of
# the base, whose synthesis gives 98,919 cells for the RTL of R74 (94,375
# in R73, before the long hops were registered).
[[goal]]
figure = "cell_growth"
value  = "synth_cells / 98919"
max    = 1.08
