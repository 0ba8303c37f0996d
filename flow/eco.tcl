source flow/setup.tcl

set ::clock_tree_built 1
load_stage 14_spares

set_propagated_clock [all_clocks]
add_shift_scene
add_slow_scene capture
add_slow_scene mbist

# PARASITICS
# The layout's own extraction, made as sign-off makes it (flow/extract.tcl), so the repair starts from the slack that
# sign-off would report for this database.
set slow_spef $build/parasitics/slow_1p08V_125C.spef
set fast_spef $build/parasitics/fast_1p32V_m40C.spef
foreach spef [list $slow_spef $fast_spef] {
    if {![file exists $spef]} {
        error "no parasitics $spef for the repair round"
    }
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
read_spef -corner shift_fast $fast_spef
read_spef -corner capture_slow $slow_spef
read_spef -corner mbist_slow $slow_spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set before [cell_masters]

# Missed ends only, with no setup margin and 30 ps of hold, so that a layout that meets timing comes out unchanged.
global_route -start_incremental
repair_missed_setup
repair_missed_hold 0.03

# Cells that kept their name and size are locked while the new and resized ones are legalized.
set after [cell_masters]
set changed 0
dict for {name master} $before {
    if {![dict exists $after $name]} {
        incr changed
    }
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO cells added, removed or resized: $changed"

if {$changed} {
    detailed_placement
    check_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE
# With no change the routed database is kept exactly as it was.
if {$changed} {
    detailed_route -output_drc $build/reports/13_eco_drc.rpt -droute_end_iter 64
    check_antennas -report_file $build/reports/13_eco_antenna.rpt
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 13_eco
