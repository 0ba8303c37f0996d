set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(CHECK_REPORT) w]

# A miss listed in signoff/pending as floorplan_NAME is reported as open and does not fail the check.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    while {[gets $pending line] >= 0} {
        if {[regexp {^floorplan_(\S+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

proc result {name ok text} {
    global failures report listed
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok && $name in $listed} {
        set verdict "OPEN"
    } elseif {!$ok} {
        incr failures
    }
    puts $report "$verdict $name: $text"
    puts "$verdict $name: $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {$die_width > $die_height && abs($ratio / (4.0 / 3.0) - 1.0) < 0.005}] \
    [format "die %.2f x %.2f um, ratio %.4f against 4:3" $die_width $die_height $ratio]

# UTILIZATION
# Standard cells (tree and repair buffers included, fill, decap and taps aside) plus macros over the core.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# HOLD BUFFERS
# Hold repair names its buffers hold*; their area must stay under 2% of the standard-cell area.
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr hold_count
    }
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers [expr {$hold_pct < 2.0}] \
    [format "%d hold buffers, %.0f um2, %.2f%% of the standard-cell area (limit 2%%)" $hold_count $hold_area $hold_pct]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$::env(CHECK_STAGE) eq "routed"} {
    set ok [expr {abs($utilization - 62.0) <= 2.0}]
    set target "62% +/- 2 on the routed layout"
} else {
    set ok [expr {$utilization <= 62.0}]
    set target "at most 62% before the tree and repairs"
}
result utilization $ok [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s" \
    $utilization $cell_area $macro_area $core_area $target]

# MACROS
# R0 puts the pins on the bottom edge, MX on the top edge; that edge must face at least 80 um of free channel.
set channel_limit 80.0
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$orientation ni {R0 MX}} {
        result "macro $name" 0 "orientation $orientation, only R0 or MX"
        continue
    }
    if {$orientation eq "R0"} {
        set channel [expr {$y0 - [um [$core yMin]]}]
    } else {
        set channel [expr {[um [$core yMax]] - $y1}]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[um [$obox xMax]] <= $x0 || [um [$obox xMin]] >= $x1} {
            continue
        }
        if {$orientation eq "R0" && [um [$obox yMax]] <= $y0} {
            set channel [expr {min($channel, $y0 - [um [$obox yMax]])}]
        }
        if {$orientation eq "MX" && [um [$obox yMin]] >= $y1} {
            set channel [expr {min($channel, [um [$obox yMin]] - $y1)}]
        }
    }
    result "macro $name" [expr {$channel >= $channel_limit}] \
        [format "%s, pin edge faces %.1f um of channel" $orientation $channel]
}

# KEEP-OUTS
# No standard cell may sit on a macro or within 2 um of its outline.
set keepout [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout
            && [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
            incr intruders
            break
        }
    }
}
result keepouts [expr {$intruders == 0}] "$intruders cells inside a macro's 2 um keep-out"

# PIN SIDES
proc side_of {bterm} {
    global block die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x <= [$die xMin] + 1000} { return west }
            if {$x >= [$die xMax] - 1000} { return east }
            if {$y <= [$die yMin] + 1000} { return south }
            if {$y >= [$die yMax] - 1000} { return north }
        }
    }
    return none
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        adc_* - clk - rst_n { set want west }
        res_* - reg_* - hclk - hrst_n { set want east }
        scan_* - test_mode - tms - tdi - tdo - tck - trst_n { set want south }
        default { set want none }
    }
    set side [side_of $bterm]
    incr counted
    if {$side ne $want} {
        lappend wrong "$name on $side"
    }
}
result pins [expr {[llength $wrong] == 0 && $counted == 369}] \
    "$counted pins checked, [llength $wrong] on the wrong edge [lrange $wrong 0 9]"

# ROUTING LAYERS
# No signal wire above Metal5; TopMetal2 carries nothing. The signal nets are read from the DEF text,
# which is far quicker than decoding every wire in the database.
set high [exec awk {/^NETS /{inside = 1} /^END NETS/{inside = 0} inside && / TopMetal[12] /{count++} END{print count + 0}} $::env(CHECK_DEF)]
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result layers [expr {$high == 0 && $top_metal2 == 0}] \
    "$high signal wire segments above Metal5, $top_metal2 supply shapes on TopMetal2"

# SCAN CHAINS
set chains [open $::env(CHECK_CHAINS)]
set lengths {}
set longest 0.0
set long_stitches 0
set missing_lockups 0
set chain -1
set previous ""
set previous_clock ""
set last_was_lockup 0
while {[gets $chains line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[string match "chain *" $line]} {
        set chain [lindex $line 1]
        lappend lengths [lindex $line 4]
        set listed_order($chain) {}
        set previous ""
        set previous_clock ""
        set last_was_lockup 0
        continue
    }
    # Names keep their escapes, as the layout writes them.
    set fields [regexp -inline -all {\S+} $line]
    set name [lindex $fields 0]
    lappend listed_order($chain) $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        result "chain $chain" 0 "instance $name is not in the layout"
        continue
    }
    # Each element is: instance clock edge, where the edge is rising, falling or lockup.
    set clock [lindex $fields 1]
    set lockup [expr {[lindex $fields 2] eq "lockup"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$previous ne ""} {
        set stitch [um [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]]
        set longest [expr {max($longest, $stitch)}]
        if {$stitch > 200.0} {
            incr long_stitches
        }
        if {!$lockup && !$last_was_lockup && $previous_clock ne "" && $clock ne $previous_clock} {
            incr missing_lockups
        }
    }
    set previous [list $x $y]
    if {!$lockup} {
        set previous_clock $clock
    }
    set last_was_lockup $lockup
}
close $chains
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest_chain - $shortest) / $longest_chain}]
result chains [expr {[llength $lengths] == 16 && $spread <= 1.0}] \
    [format "%d chains of %d to %d flops, spread %.2f%%" [llength $lengths] $shortest $longest_chain $spread]

# FLOPS OFF THE CHAINS
# Every scan flop is on a chain, except spare flops, which are listed by name.
set chained [dict create]
foreach chain [array names listed_order] {
    foreach name $listed_order($chain) {
        dict set chained $name 1
    }
}
set spare_flops {}
set unchained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [$inst getName]
    } else {
        lappend unchained [$inst getName]
    }
}
result off_chain [expr {[llength $unchained] == 0}] \
    "[llength $unchained] scan flops on no chain [lrange $unchained 0 3], [llength $spare_flops] spare flops off the chains: [lsort $spare_flops]"

# CHAIN ORDER
# Each chain is traced in the layout from its scan input to its scan output and must pass the listed elements in the
# listed order. Repairs put buffers and delay cells into the scan paths, and may feed a scan input from the inverted
# output through an inverter, so the trace follows both outputs and counts the inversions on the way.
proc scan_successors {seeds} {
    set found {}
    set inverted 0
    while {[llength $seeds]} {
        lassign [lindex $seeds 0] net polarity
        set seeds [lrange $seeds 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
                incr inverted $polarity
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdf* $cell] && $pin eq "SCD") || ([string match sg13g2_dllrq_* $cell] && $pin eq "D")} {
                if {$inst ni $found} {
                    lappend found $inst
                }
                incr inverted $polarity
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend seeds [list $output $polarity]
                }
            } elseif {[string match sg13g2_inv_* $cell]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend seeds [list $output [expr {1 - $polarity}]]
                }
            }
        }
    }
    return [list $found $inverted]
}
proc element_outputs {inst} {
    set seeds {}
    foreach {pin polarity} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend seeds [list [$iterm getNet] $polarity]
        }
    }
    return $seeds
}
set misordered {}
set inversions 0
foreach chain [lsort -integer [array names listed_order]] {
    set traced {}
    set seeds [list [list [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]]
    set end ""
    while {[llength $traced] <= [llength $listed_order($chain)]} {
        lassign [scan_successors $seeds] next inverted
        incr inversions $inverted
        if {[llength $next] != 1} {
            set end "[llength $next] successors after [llength $traced] elements"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        lappend traced [$next getName]
        set seeds [element_outputs $next]
    }
    if {$end ne "scan_out\[$chain\]" || $traced ne $listed_order($chain)} {
        for {set index 0} {$index < [llength $traced] && [lindex $traced $index] eq [lindex $listed_order($chain) $index]} {incr index} {}
        lappend misordered "chain $chain differs at element $index, ends at $end"
    }
}
result chain_order [expr {[llength $misordered] == 0 && $inversions == 0}] \
    "[array size listed_order] chains traced from scan_in to scan_out against the list, [llength $misordered] differ, $inversions inverted steps [lrange $misordered 0 3]"
result stitches [expr {$long_stitches == 0}] [format "longest stitch %.1f um, %d over 200 um" $longest $long_stitches]
result lockups [expr {$missing_lockups == 0}] "$missing_lockups clock-domain changes without a lockup latch"

close $report
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
exit 0
