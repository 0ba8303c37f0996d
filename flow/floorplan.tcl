source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design btt_top
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl

# OUTLINE
# 582 rows of 3.78 um and 6104 sites of 0.48 um give a 2929.92 x 2199.96 um core, 4:3 and wider than tall.
# Synthesis gives 2.3 mm2 of cells with scan flops at four lanes; with 15 to 20% of tree and repair growth and
# 1.24 mm2 of SRAMs, this core lands near 62% when routed. The margins (7 rows, 32 sites) hold the supply ring.
initialize_floorplan -site CoreSite -die_area {0 0 2960.64 2252.88} -core_area {15.36 26.46 2945.28 2226.42}

# TRACKS
# Metal1 to Metal5 on the cells' own 0.48 x 0.42 grid; the kit's pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
align_tracks

set_routing_layers -signal Metal2-Metal5

save_stage 01_floorplan
