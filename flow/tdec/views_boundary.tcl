# ===========================================================================
# views_boundary.tcl : worst slack at each interface's ports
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
