source flow/setup.tcl
source tools/eco.tcl

# The released routed database, timed as the routing stage timed it
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc -mode func $::env(FLOW_SDC)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
add_shift_scene
add_slow_scene capture
add_slow_scene mbist
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc census {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# FILL OUT
remove_fillers
set before [census]

# RENAMED REGISTERS
# A register whose reset value changed has another cell type in its synthesized name.
set renamed [open $::env(ECO_RENAMED)]
while {[gets $renamed line] >= 0} {
    lassign [split $line " "] old new
    set inst [$block findInst $old]
    if {$inst eq "NULL" || ![$inst rename $new]} {
        error "cannot rename $old to $new"
    }
    dict set before $new [dict get $before $old]
    dict unset before $old
}
close $renamed

# NETLIST CHANGE
global_route -start_incremental
take_netlist $::env(ECO_SCAN_NETLIST)

# NEW CELLS
# The netlist change may give a removed cell's name to a new cell, or move a released cell to serve elsewhere. Every
# such cell but a new register gets a name of its own, and the released cells are locked while the new ones are placed.
set changes [open $reports/20_eco_cells.txt w]
set added 0
set removed 0
set locked {}
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq [list $master {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
    }
    if {[string match sg13g2_sdf* $master] && ![dict exists $before $name]} {
        set new_name $name
    } else {
        set new_name "eco_cell_$added"
        $inst rename $new_name
        if {[dict exists $before $name]} {
            incr removed
            puts $changes "removed $name [lindex [dict get $before $name] 0]"
        }
    }
    incr added
    puts $changes "added $new_name $master"
}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        incr removed
        puts $changes "removed $name [lindex $cell 0]"
    }
}
close $changes
puts "ECO cells: $added added, $removed removed, [llength $locked] locked"

# PLACEMENT
detailed_placement
check_placement -verbose

# NEW REGISTERS
# A new register takes its clock from the leaf net of the nearest released flop behind the same clock gate that has
# room for one more pin, as the tree builder would have given it, and joins the chain link nearest to it between two flops of that clock and edge,
# so no lockup latch is needed.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc clock_root {net} {
    set key [$net getName]
    if {[dict exists $::roots $key]} {
        return [dict get $::roots $key]
    }
    set root [find_clock_root $net]
    dict set ::roots $key $root
    return $root
}
set roots [dict create]
set places [dict create]
set flop_counts {}
proc find_clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Released chains: a list of elements {name domain edge} for each chain
set chains {}
set definitions [open $::env(ECO_CHAINS_IN)]
while {[gets $definitions line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split [string trim $line]]
    if {[lindex $fields 0] eq "chain"} {
        lappend chains {}
        continue
    }
    set last [expr {[llength $chains] - 1}]
    lset chains $last [concat [lindex $chains $last] [list [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]]]]
}
close $definitions

set new_flops [open $::env(ECO_NEW_FLOPS)]
set new_names [split [string trim [read $new_flops]] "\n"]
close $new_flops

# Released flops by clock root, with their places and leaf nets
set sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_names [$inst getName]] >= 0} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend sinks [[clock_root $net] getName] [list [centre $inst] $net [$inst getName]]
}

# Chains may grow to 1% over the shortest
set shortest ""
foreach elements $chains {
    set count 0
    foreach element $elements {
        if {[lindex $element 2] ne "lockup"} {
            incr count
        }
    }
    lappend flop_counts $count
    if {$shortest eq "" || $count < $shortest} {
        set shortest $count
    }
}
set chain_limit [expr {int(floor($shortest * 1.01))}]

set longest 0
foreach name $new_names {
    set flop [$block findInst $name]
    set place [centre $flop]

    # Clock, from a leaf that drives fewer than 8 pins, the kit's fanout limit
    set root [[clock_root [[$flop findITerm CLK] getNet]] getName]
    set nearest ""
    foreach sink [dict get $sinks $root] {
        if {[llength [[lindex $sink 1] getITerms]] > 8} {
            continue
        }
        set gap [distance $place [lindex $sink 0]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $sink
            set nearest_gap $gap
        }
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [lindex $nearest 1]

    # Chain link with the least added length, in a chain below the limit
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $flop_counts $chain] >= $chain_limit} {
            continue
        }
        set elements [lindex $chains $chain]
        for {set index 1} {$index < [llength $elements]} {incr index} {
            set before_element [lindex $elements [expr {$index - 1}]]
            set after_element [lindex $elements $index]
            if {[lrange $before_element 1 2] ne {clk rising} || [lrange $after_element 1 2] ne {clk rising}} {
                continue
            }
            if {![dict exists $places [lindex $before_element 0]]} {
                dict set places [lindex $before_element 0] [centre [$block findInst [lindex $before_element 0]]]
            }
            if {![dict exists $places [lindex $after_element 0]]} {
                dict set places [lindex $after_element 0] [centre [$block findInst [lindex $after_element 0]]]
            }
            set before_place [dict get $places [lindex $before_element 0]]
            set after_place [dict get $places [lindex $after_element 0]]
            set cost [expr {[distance $place $before_place] + [distance $place $after_place] - [distance $before_place $after_place]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    lassign $best chain index
    set elements [lindex $chains $chain]
    set after [$block findInst [lindex [lindex $elements $index] 0]]
    set before [$block findInst [lindex [lindex $elements [expr {$index - 1}]] 0]]

    # Rewire: the net into the next flop's scan input now feeds the new flop, whose output feeds the next flop
    set tie_net [[$flop findITerm SCD] getNet]
    [$flop findITerm SCD] disconnect
    set scan_net [[$after findITerm SCD] getNet]
    [$flop findITerm SCD] connect $scan_net
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect [output_net $flop Q]
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tielo [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
            break
        }
    }
    lset chains $chain [linsert $elements $index [list $name clk rising]]
    lset flop_counts $chain [expr {[lindex $flop_counts $chain] + 1}]
    dict set places $name $place
    foreach neighbour [list $before $after] {
        set longest [expr {max($longest, [distance $place [centre $neighbour]])}]
    }
    puts "$name clocked from [[lindex $nearest 1] getName], joins chain $chain between [$before getName] and [$after getName]"
}
puts [format "longest new stitch %.1f um" [expr {$longest / 1000.0}]]

# Chain definitions of the ECO layout
set lockup_counts {}
set input [open $::env(ECO_CHAINS_IN)]
set output [open $::env(ECO_CHAINS_OUT) w]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} {
        puts $output $line
    }
}
close $input
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set elements [lindex $chains $chain]
    set flops 0
    set lockups 0
    foreach element $elements {
        if {[lindex $element 2] eq "lockup"} {
            incr lockups
        } else {
            incr flops
        }
    }
    puts $output "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops $lockups"
    foreach element $elements {
        puts $output "  [join $element " "]"
    }
}
close $output
global_route -end_incremental

# REPAIR ON GLOBAL ROUTES
# Only the new cells are sized and buffered. The margins are those of the routing stage.
estimate_parasitics -global_routing
report_worst_slack -max
foreach inst $locked {
    $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 35
repair_timing -setup -setup_margin 0.25
detailed_placement
check_placement
global_route -end_incremental
set kept [open $build/20_eco_kept.txt w]
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    puts $kept [$inst getName]
}
close $kept
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $reports/20_eco_drc.rpt -droute_end_iter 64
check_antennas -report_file $reports/20_eco_antenna.rpt

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_routed $rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $reports/20_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/20_eco_hold.rpt

write_db $build/20_eco_route.odb
