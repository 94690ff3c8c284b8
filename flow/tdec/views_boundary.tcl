# ===========================================================================
# views_boundary.tcl : view session loading and port slack
# ===========================================================================

proc boundary_slack {side ports delay} {
    set worst ""
    foreach path_end [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# A dash stands for an interface with no timed path in the mode
proc write_boundary_report {file_name} {
    set interfaces {
        "Symbol inputs"       from {sym_valid sym_data[*] sym_last}
        "Symbol ready"        to   {sym_ready}
        "Decoded-bit ready"   from {dec_ready}
        "Decoded-bit outputs" to   {dec_valid dec_data[*] dec_last}
        "AHB-Lite inputs"     from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
        "AHB-Lite outputs"    to   {hreadyout hresp hrdata[*] irq}
        "hresetn"             from {hresetn}
        "core_rst_n"          from {core_rst_n}
        "Scan inputs"         from {scan_in[*]}
        "Scan outputs"        to   {scan_out[*]}
    }
    set out [open $file_name w]
    puts $out [format "%-20s %-5s %10s %10s" Interface Side "Setup ns" "Hold ns"]
    foreach {name side ports} $interfaces {
        puts $out [format "%-20s %-5s %10s %10s" $name $side \
            [boundary_slack $side $ports max] [boundary_slack $side $ports min]]
    }
    close $out
}

# One corner's session on the routed database, with the mode's constraints
# behind the built tree. The SRAMs have a typical view only, which stands
# in at every corner.
proc load_view_session {corner} {
    define_corners $corner
    read_db $::env(FLOW_INPUT_DB)
    read_liberty -corner $corner $::env(VIEW_CELL_LIB)
    foreach view $::env(RUNTIME_LIBS) {
        read_liberty -corner $corner $view
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set_thread_count $::env(FLOW_THREADS)
}
