# ===========================================================================
# paths.tcl : worst paths with their logic depth
# ===========================================================================

# Writes the worst paths of each group. Cells counts every cell between the
# launching and the capturing pin, depth the cells that are no buffers or
# inverters.
proc write_worst_paths {file_name count} {
    set out [open $file_name w]
    puts $out [format "%8s %6s %6s  %-64s %s" Slack Cells Depth Start End]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells 0
        set depth 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_register_clock]} continue
            incr cells
            if {![regexp {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv)_} [get_property [get_property $pin instance] ref_name]]} { incr depth }
        }
        puts $out [format "%8.3f %6d %6d  %-64s %s" [get_property $path_end slack] [expr {$cells - 1}] [expr {$depth - 1}] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $out
}
