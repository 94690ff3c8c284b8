# ===========================================================================
# pictures.tcl : pictures of the placed or routed block
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(PICTURE_DEF)

set out  $::env(PICTURE_DIR)
set name $::env(PICTURE_NAME)

# Offscreen, save_image writes nothing unless it is given the area
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# ---------------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------------

# A routed DEF is drawn as it stands: macros, cells and the signal layers,
# with the supply straps left out so that the wires show
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    gui::set_display_controls "*" visible true
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/met5" visible false
    gui::set_display_controls "Layers/via4" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $area -width 960 $out/${name}_routed.png
    exit
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Cells are too small to draw at this scale, so their density stands in
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
save_image -area $area -width 480 $out/${name}_placement.png

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------

# RUDY estimates routing demand from the placed pins alone, so it needs no
# global route in this session
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY GridX 20
gui::set_heatmap RUDY GridY 20
save_image -area $area -width 480 $out/${name}_congestion.png
