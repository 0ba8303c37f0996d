source flow/setup.tcl

set ::clock_tree_built 1
read_db $build/20_eco_route.odb
read_sdc -mode func $::env(FLOW_SDC)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
add_shift_scene
add_slow_scene capture
add_slow_scene mbist
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set reports $build/reports
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# RELEASED CELLS
# Repair sizes, buffers and moves only the ECO's cells. The released cells keep their kind and place.
set kept {}
set names [open $build/20_eco_kept.txt]
while {[gets $names name] >= 0} {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend kept $inst
}
close $names

# REPAIR ON EXTRACTED WIRES
# Sign-off extracts at its slow corner with 12% more capacitance than the rules give, and the new cells drive longer
# wires than the released ones, so setup is repaired to 0.45 ns here, where the routing stage takes 0.25.
repair_extracted $rules 0.45 0.04 20 35
check_antennas -report_file $reports/21_eco_antenna.rpt

foreach inst $kept {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

extract_routed $rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $reports/21_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/21_eco_hold.rpt

write_db $build/21_eco_repair.odb
