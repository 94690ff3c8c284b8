# ===========================================================================
# antenna_pins_check.tcl : OpenROAD's antenna check on a routed DEF
# ===========================================================================

# Run by OpenROAD (openroad -exit), not by the layout tool. Sign-off judges
# antennas by OpenROAD's check_antennas, which judges the metal at an SRAM
# input against that pin; the layout tool's own check missed two of R93's
# three such nets and mended the third with a load gate, which that rule
# does not count. This check names the pins for the diode rounds of
# antenna_pins.tcl.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
