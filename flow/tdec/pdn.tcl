# ===========================================================================
# pdn.tcl : power grid with met1 rails, met4 and met5 straps
# ===========================================================================

source flow/tdec/config.tcl
source flow/common/load.tcl
set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# met5 straps run over the whole block and are its supply pins. met4 straps
# stop at the macros, whose own met4 rings the met5 straps reach.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro \
                -orient {R0 R180 MX MY R90 R270 MXR90 MYR90} \
                -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

source flow/common/save.tcl
