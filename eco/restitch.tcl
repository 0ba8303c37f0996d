# A run of flops leaves the longest chain near the 1.1 window registers and joins another chain at the link that adds
# the least wire. Each scan input takes over a net that already fed a scan input, with its hold buffers, so no cell is
# added. A move is taken only where the released wires leave hold margin for the new capture flop.

# CHAINS
set restitched_flops {}
set chains {}
set header {}
set definitions [open $::env(SPARE_CHAINS_IN)]
while {[gets $definitions line] >= 0} {
    if {[string match "#*" $line]} {
        lappend header $line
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

proc flop_count {elements} {
    set count 0
    foreach element $elements {
        if {[lindex $element 2] ne "lockup"} {
            incr count
        }
    }
    return $count
}

set near_names {}
set near_file [open $::env(SPARE_NEAR_FLOPS)]
foreach name [split [string trim [read $near_file]] "\n"] {
    lappend near_names [string trim $name]
}
close $near_file

# TARGET
# Every chain ends at most one flop over the mean, so the spread stays well inside 0.3% and any chain can take a flop.
set total 0
foreach elements $chains {
    incr total [flop_count $elements]
}
set cap [expr {($total + [llength $chains] - 1) / [llength $chains]}]
set hold_margin 0.08
set setup_margin 0.6
set timing [dict create]
set stitch_limit [expr {150 * $dbu}]
puts "scan: $total flops in [llength $chains] chains, at most $cap a chain"

set places [dict create]
proc place_of {name} {
    if {![dict exists $::places $name]} {
        dict set ::places $name [centre [$::block findInst $name]]
    }
    return [dict get $::places $name]
}

proc scan_pin {name} {
    return [get_pins "$name/SCD"]
}

# Timing is read once for each flop, before any edit, and a flop takes part in one move at most, so every figure
# comes from the released wires.
proc timing_of {name} {
    if {![dict exists $::timing $name]} {
        set net [[[$::block findInst $name] findITerm SCD] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq ""} {
            error "no driver on the scan input of $name"
        }
        dict set ::timing $name [list [get_property [scan_pin $name] slack_min] \
            [get_property [get_pins "$name/CLK"] arrival_min_rise] [get_property $driver slack_max]]
    }
    return [dict get $::timing $name]
}

proc hold_slack {name} {
    return [lindex [timing_of $name] 0]
}

proc clock_arrival {name} {
    return [lindex [timing_of $name] 1]
}

# Synchronizer stages stay where they are
proc plain {element} {
    return [expr {[lrange $element 1 2] eq {clk rising} && ![string match *stage* [lindex $element 0]]}]
}

# A net that moves to another scan input gets longer or shorter wire, so its driver must have setup to spare
proc spare_setup {names} {
    foreach name $names {
        if {[lindex [timing_of $name] 2] < $::setup_margin} {
            return 0
        }
    }
    return 1
}

# Hold of a scan input that takes the net which fed another flop's scan input
proc moved_hold {capture previous_capture} {
    return [expr {[hold_slack $previous_capture] - ([clock_arrival $capture] - [clock_arrival $previous_capture])}]
}

set moves {}
while {1} {
    set longest 0
    for {set chain 1} {$chain < [llength $chains]} {incr chain} {
        if {[flop_count [lindex $chains $chain]] > [flop_count [lindex $chains $longest]]} {
            set longest $chain
        }
    }
    set source [lindex $chains $longest]
    set excess [expr {[flop_count $source] - $cap}]
    if {$excess <= 0} {
        break
    }

    # Runs of the source chain within 100 links of the window registers
    set positions {}
    for {set index 0} {$index < [llength $source]} {incr index} {
        if {[lindex [lindex $source $index] 0] in $near_names} {
            lappend positions $index
        }
    }
    if {$positions eq ""} {
        error "chain $longest is $excess over $cap and holds none of the 1.1 registers"
    }
    set first [expr {max(1, [tcl::mathfunc::min {*}$positions] - 100)}]
    set last [expr {min([llength $source] - 2, [tcl::mathfunc::max {*}$positions] + 100)}]

    # Links of the other chains that pass near the window
    set box_x0 ""
    for {set index $first} {$index <= $last} {incr index} {
        lassign [place_of [lindex [lindex $source $index] 0]] x y
        if {$box_x0 eq ""} {
            lassign [list $x $y $x $y] box_x0 box_y0 box_x1 box_y1
        }
        set box_x0 [expr {min($box_x0, $x)}]
        set box_y0 [expr {min($box_y0, $y)}]
        set box_x1 [expr {max($box_x1, $x)}]
        set box_y1 [expr {max($box_y1, $y)}]
    }
    set links {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set target [lindex $chains $chain]
        if {$chain == $longest} {
            continue
        }
        for {set index 1} {$index < [llength $target]} {incr index} {
            set link_from [lindex $target [expr {$index - 1}]]
            set link_to [lindex $target $index]
            if {![plain $link_from] || ![plain $link_to]} {
                continue
            }
            lassign [place_of [lindex $link_from 0]] x y
            if {$x < $box_x0 - $stitch_limit || $x > $box_x1 + $stitch_limit || $y < $box_y0 - $stitch_limit || \
                $y > $box_y1 + $stitch_limit} {
                continue
            }
            lappend links [list $chain $index [lindex $link_from 0] [lindex $link_to 0]]
        }
    }

    set best ""
    for {set start $first} {$start <= $last} {incr start} {
        for {set size 1} {$size <= min($excess, 4)} {incr size} {
            set end [expr {$start + $size - 1}]
            if {$end > $last} {
                break
            }
            set run [lrange $source $start $end]
            set before [lindex $source [expr {$start - 1}]]
            set after [lindex $source [expr {$end + 1}]]
            set plain_run [expr {[plain $before] && [plain $after]}]
            foreach element $run {
                set plain_run [expr {$plain_run && [plain $element]}]
            }
            if {!$plain_run} {
                continue
            }
            set head [lindex [lindex $run 0] 0]
            set tail [lindex [lindex $run end] 0]
            set before_name [lindex $before 0]
            set after_name [lindex $after 0]
            if {$head in $::restitched_flops || $after_name in $::restitched_flops} {
                continue
            }
            set bypass [distance [place_of $before_name] [place_of $after_name]]
            if {$bypass > $stitch_limit} {
                continue
            }
            set saved [expr {[distance [place_of $before_name] [place_of $head]] + \
                [distance [place_of $tail] [place_of $after_name]] - $bypass}]
            foreach link $links {
                lassign $link chain index from_name to_name
                if {[flop_count [lindex $chains $chain]] + $size > $cap || $to_name in $::restitched_flops} {
                    continue
                }
                set in_stitch [distance [place_of $from_name] [place_of $head]]
                set out_stitch [distance [place_of $tail] [place_of $to_name]]
                if {$in_stitch > $stitch_limit || $out_stitch > $stitch_limit} {
                    continue
                }
                set cost [expr {$in_stitch + $out_stitch - [distance [place_of $from_name] [place_of $to_name]] - $saved}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                # The after flop takes the net into the head, the head the net into the link's end, and the link's
                # end the net into the after flop.
                if {[moved_hold $after_name $head] < $hold_margin || [moved_hold $head $to_name] < $hold_margin || \
                    [moved_hold $to_name $after_name] < $hold_margin || ![spare_setup [list $head $to_name $after_name]]} {
                    continue
                }
                set best [list $cost $longest $start $size $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "no re-stitch found for chain $longest, $excess over $cap"
    }

    lassign $best cost longest start size chain index
    set run [lrange $source $start [expr {$start + $size - 1}]]
    set head [lindex [lindex $run 0] 0]
    set tail [lindex [lindex $run end] 0]
    set after_name [lindex [lindex $source [expr {$start + $size}]] 0]
    set to_name [lindex [lindex [lindex $chains $chain] $index] 0]
    lappend moves [list $longest $chain $head $tail $after_name $to_name]
    puts [format "chain %d -> %d: %d flops from %s to %s, before %s, %.1f um added" \
        $longest $chain $size $head $tail $to_name [expr {double($cost) / $dbu}]]

    # Nets into the three scan inputs, before any is moved
    set head_net [[[$block findInst $head] findITerm SCD] getNet]
    set after_net [[[$block findInst $after_name] findITerm SCD] getNet]
    set to_net [[[$block findInst $to_name] findITerm SCD] getNet]
    foreach {name net} [list $after_name $head_net $head $to_net $to_name $after_net] {
        set iterm [[$block findInst $name] findITerm SCD]
        $iterm disconnect
        $iterm connect $net
    }
    foreach net [list $head_net $after_net $to_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    lappend ::restitched_flops $head $after_name $to_name

    lset chains $longest [concat [lrange $source 0 [expr {$start - 1}]] [lrange $source [expr {$start + $size}] end]]
    set target [lindex $chains $chain]
    lset chains $chain [concat [lrange $target 0 [expr {$index - 1}]] $run [lrange $target $index end]]
}

# CHAIN DEFINITIONS
set output [open $::env(SPARE_CHAINS_OUT) w]
foreach line $header {
    puts $output $line
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set elements [lindex $chains $chain]
    set flops [flop_count $elements]
    puts $output "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops [expr {[llength $elements] - $flops}]"
    foreach element $elements {
        puts $output "  [join $element " "]"
    }
}
close $output

set restitched [open $::env(SPARE_RESTITCHED) w]
foreach name [lsort -unique $::restitched_flops] {
    puts $restitched $name
}
close $restitched

# Timing of the moved scan inputs on the routed and extracted layout
proc restitch_report {path} {
    set report [open $path w]
    set worst ""
    foreach name [lsort -unique $::restitched_flops] {
        set hold [get_property [scan_pin $name] slack_min]
        set setup [get_property [scan_pin $name] slack_max]
        puts $report [format "%s hold %.3f setup %.3f" $name $hold $setup]
        if {$worst eq "" || $hold < $worst} {
            set worst $hold
        }
    }
    puts $report [format "worst hold of the moved scan inputs %.3f ns" $worst]
    close $report
    puts [format "worst hold of the moved scan inputs %.3f ns" $worst]
    if {$worst < 0} {
        error "a moved scan input misses hold"
    }
}
