# ===========================================================================
# extraction.tcl : cut resistances and extraction engine
# ===========================================================================

# The technology LEF gives the cuts no resistance. These are the kit's own,
# from the extract section of its Magic technology file, in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/extraction.tcl]} {
    source $::env(FLOW_HOOKS)/extraction.tcl
}
