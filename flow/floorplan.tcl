source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design btt_top
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# A 4:3 die is 10.5 sites wide for every row of height, since 10.5 sites of 0.48 um span 4/3 of a 3.78 um row, so an
# even row count gives an exact 4:3 die. The routed cells and SRAMs of the four-lane netlist with clock gating take about
# 4.05 mm2. At 606 rows the die is 6363 sites, 3054.24 x 2290.68 um (6,996,286 um2), and its core of 6299 sites by
# 572 rows, 3023.52 x 2162.16 um, is 62% filled by them. The margins are 32 sites at the sides and 17 rows at the north
# and south edges, where the supply ring's two 28 um Metal5 collectors lie 2 um outside the core.
set site_width 0.48
set row_height 3.78
set rows 606
set sites [expr {$rows * 21 / 2}]
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {17 * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width - 2 * $margin_x}] [expr {$die_height - 2 * $margin_y}]]

# TRACKS
# Metal1 to Metal5 on the cells' own 0.48 x 0.42 grid, because the kit's pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
align_tracks

set_routing_layers -signal Metal2-Metal5

save_stage 01_floorplan
