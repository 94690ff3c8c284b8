# ===========================================================================
# load.tcl : libraries, a netlist or stage, constraints and wires
# ===========================================================================

# A stage reads the database of the stage before it. The first one reads
# the netlist of synthesis.
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach view $::env(MACRO_LEFS) {
        read_lef $view
    }
}

read_liberty $::env(SLOW_LIB)
foreach view $::env(RUNTIME_LIBS) {
    read_liberty $view
}

if {![info exists ::env(FLOW_INPUT_DB)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_RC)
