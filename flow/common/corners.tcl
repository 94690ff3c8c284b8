# ===========================================================================
# corners.tcl : stage database with slow and fast corners
# ===========================================================================

define_corners slow fast
read_db $::env(FLOW_INPUT_DB)

read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)

# The SRAMs have a typical view only, which serves both corners under the
# derate of the constraints
foreach view $::env(RUNTIME_LIBS) {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}

source $::env(PLATFORM_RC)
