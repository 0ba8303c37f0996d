source flow/setup.tcl

set ::clock_tree_built 1
load_stage 10_route
set_propagated_clock [all_clocks]
add_shift_scene
add_slow_scene capture
add_slow_scene mbist
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# PLACED CELLS
# Every cell of the routed layout is locked, so only the spares move in legalization.
remove_fillers
set placed [$block getInsts]
set statuses {}
foreach inst $placed {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# SPARE CLUSTERS
# Members sit in rows of about 12 um around the planned place, and the legalizer moves them to free sites nearby.
set gates {
    inv1 sg13g2_inv_1 inv2 sg13g2_inv_2 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xnor2 sg13g2_xnor2_1
}
set spares {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line cluster x y has_flop ties
    set members $gates
    if {$has_flop} {
        lappend members flop sg13g2_sdfrbpq_1
    }
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend members tie$tie sg13g2_tielo
    }
    set cursor_x [expr {int(($x - 6.0) * $dbu)}]
    set cursor_y [expr {int($y * $dbu)}]
    set row_start $cursor_x
    set inputs {}
    set tie_insts {}
    foreach {member master_name} $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${cluster}_$member]
        if {$inst eq "NULL"} {
            error "cannot create ${cluster}_$member"
        }
        if {$cursor_x - $row_start > 12 * $dbu} {
            set cursor_x $row_start
            set cursor_y [expr {$cursor_y - int(3.78 * $dbu)}]
        }
        $inst setOrient R0
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [$master getWidth]}]
        lappend spares $inst
        if {$master_name eq "sg13g2_tielo"} {
            lappend tie_insts $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] > 8 * [llength $tie_insts]} {
        error "$cluster: [llength $inputs] inputs for [llength $tie_insts] tie cells"
    }
    dict set tie_plan $cluster [list $tie_insts $inputs]
}
close $plan
puts "spare cells: [llength $spares]"

detailed_placement
check_placement -verbose

# TIES
# Each tie cell drives at most eight inputs of its own cluster, the kit's fanout limit.
dict for {cluster entry} $tie_plan {
    lassign $entry tie_insts inputs
    set index 0
    foreach tie $tie_insts {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $index [expr {$index + 7}]] {
            $iterm connect $net
        }
        incr index 8
    }
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect

global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/14_spares_drc.rpt -droute_end_iter 64
check_antennas -report_file $reports/14_spares_antenna.rpt

foreach inst $placed status $statuses {
    $inst setPlacementStatus $status
}

# TIMING
extract_routed $rules
report_worst_slack -max
report_worst_slack -min

# SPARE LIST
set list [open $build/spare_cells.txt w]
puts $list "# instance master x_um y_um"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $list [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $list

save_stage 14_spares
