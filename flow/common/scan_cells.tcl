# ===========================================================================
# scan_cells.tcl : flip-flops and their scan twins
# ===========================================================================

# Every flip-flop of the library has a scan twin whose name adds an s.
proc is_flip_flop {master_name} {
    regexp {^sky130_fd_sc_hd__df} $master_name
}

proc is_scan_flop {master_name} {
    regexp {^sky130_fd_sc_hd__s(e)?df} $master_name
}

proc is_clock_gate {master_name} {
    regexp {^sky130_fd_sc_hd__s?dlclkp} $master_name
}

proc scan_twin {master_name} {
    regsub {^sky130_fd_sc_hd__df} $master_name {sky130_fd_sc_hd__sdf} twin
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        error "$master_name has no scan twin $twin"
    }
    return $master
}

# The first flip-flop of a synchronizer, whose output may feed its second
# stage alone
proc is_first_stage {inst} {
    regsub -all {\\} [$inst getName] {} name
    regexp {\.first_stage(\$\S*)?$} $name
}
