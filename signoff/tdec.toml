# ===========================================================================
# tdec.toml : sign-off configuration of the decoder block
# ===========================================================================

include = ["signoff/tdec.limits.toml", "signoff/tdec_common.toml"]
design  = "designs/tdec.json"

# About 100,000 cells: every tool of sign-off gets twice its time-out
patience = 2

[files]
synth = "build/tdec/synth/tdec.v"
def   = "build/tdec/final.def"
gds   = "build/tdec/final.gds"
