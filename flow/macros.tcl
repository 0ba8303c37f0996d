source flow/setup.tcl
load_stage 02_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# FIND THE SRAMS
# Lane SRAMs sit under g_lane[k] (64x64 at eight lanes, 256x64 below), and deflection SRAMs carry their number as the first index.
array set deflection {}
array set coefficient {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        set coefficient($lane) $name
    } elseif {[string match *_256x16_* [$master getName]]} {
        set blade_angle $name
    } elseif {[string match *u_result* $name]} {
        set result $name
    } else {
        regexp {\\?\[(\d+)\\?\]} $name -> index
        set deflection($index) $name
    }
}
if {[array size deflection] != 8 || [array size coefficient] < 2 || ![info exists result] || ![info exists blade_angle]} {
    error "expected 8 deflection, 1 result, 1 blade-angle and the lanes' SRAMs"
}

proc snap {value step} {
    expr {floor($value / $step) * $step}
}

# A placed macro's y is its lower edge whatever the orientation, and MX puts the pins on top.
proc place_sram {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# COLUMN POSITIONS
# Two SRAM columns, each one 256x64 macro wide, cross the core from south to north. Of the width they leave, the detector
# side west of the deflection column takes 42.5%, the spine between the columns, which carries the broadcast buses, 12.5%,
# and the east strip beyond the coefficient column, with the lane tails, the stream registers and the host port, 45%.
# The pdn stage's TopMetal1 straps are 10 um wide with centres every 30 um from 24.64 um into the core. An SRAM edge
# under a strap puts the SRAM grid's TopVia1 cuts too close to those of the rail stacks, so each column moves by whole
# sites from its share until every SRAM edge in it is at least 9.9 um from a strap centre (4.9 um clear of the strap).
set strap_first [expr {$core_x + 24.64}]
set strap_step 30.0
set strap_clear 9.9
proc strap_distance {x} {
    set offset [expr {fmod($x - $::strap_first, $::strap_step)}]
    if {$offset < 0} {
        set offset [expr {$offset + $::strap_step}]
    }
    expr {min($offset, $::strap_step - $offset)}
}
proc column_x {target widths} {
    set start [expr {$::core_x + round(($target - $::core_x) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 64} {incr step} {
        foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
            set clear 1
            foreach width $widths {
                if {[strap_distance $x] < $::strap_clear || [strap_distance [expr {$x + $width}]] < $::strap_clear} {
                    set clear 0
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    error "no column position near $target um keeps the SRAM edges clear of the straps"
}
set wide [expr {[[[$block findInst $result] getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[$block findInst $blade_angle] getMaster] getWidth] / double($dbu)}]
set lane_width [expr {[[[$block findInst $coefficient(0)] getMaster] getWidth] / double($dbu)}]
set free [expr {$core_width - 2 * $wide}]
set deflection_x [column_x [expr {$core_x + 0.425 * $free}] [list $wide $narrow]]
set coefficient_x [column_x [expr {$core_x + 0.55 * $free + $wide}] [list $lane_width]]
puts [format "deflection column at x %.2f um, coefficient column at x %.2f um" $deflection_x $coefficient_x]

# DEFLECTION COLUMN
# Five back-to-back pairs, pins facing out, with six equal channels: above, between and below the pairs.
set tall 118.78
set deflection_channel [expr {($core_height - 10 * $tall) / 6.0}]
set pairs [list \
    [list $deflection(0) $deflection(1)] \
    [list $deflection(2) $deflection(3)] \
    [list $result $blade_angle] \
    [list $deflection(4) $deflection(5)] \
    [list $deflection(6) $deflection(7)]]
set top [expr {$core_y + $core_height}]
# Two different SRAMs back to back would touch VDD! of one to VSS! of the other on Metal4, so they keep two rows apart.
foreach pair $pairs {
    set top [expr {$top - $deflection_channel}]
    set back [snap [expr {$top - $tall - $core_y}] $row_height]
    set upper [$block findInst [lindex $pair 0]]
    set lower [$block findInst [lindex $pair 1]]
    set gap [expr {[$upper getMaster] eq [$lower getMaster] ? 0.0 : 2 * $row_height}]
    place_sram [lindex $pair 0] $deflection_x [expr {$core_y + $back}] MX
    place_sram [lindex $pair 1] $deflection_x [expr {$core_y + $back - $tall - $gap}] R0
    set top [expr {$top - 2 * $tall}]
}

# COEFFICIENT COLUMN
# C0 sits against the north edge, and every SRAM faces south into its own lane's channel.
set lanes [array size coefficient]
set lane_height [expr {[[[$block findInst $coefficient(0)] getMaster] getHeight] / double($dbu)}]
set coefficient_channel [expr {($core_height - $lanes * $lane_height) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lower [expr {$core_height - $lane_height - $lane * ($lane_height + $coefficient_channel)}]
    place_sram $coefficient($lane) $coefficient_x [expr {$core_y + [snap $lower $row_height]}] R0
}

# The placer aligns each SRAM's pins to the tracks, which moves it by up to half a micron.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
        set distance [strap_distance [expr {$edge / double($dbu)}]]
        if {$distance < $strap_clear - 0.5} {
            error [format "%s: edge at x %.2f um is %.2f um from a strap centre" [$inst getName] [expr {$edge / double($dbu)}] $distance]
        }
    }
}

# HALOS
# Rows stop 4 um short of every macro. Along the pin edge a 12 um blockage leaves each pin room for its via and first bend.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

set pin_halo [expr {round(12 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set low [$box yMax]
        set high [expr {[$box yMax] + $pin_halo}]
    } else {
        set low [expr {[$box yMin] - $pin_halo}]
        set high [$box yMin]
    }
    odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high
}

# READ REGISTER FENCES
# Each SRAM's read registers are fenced into the three rows beyond its pin blockage. Left free, the placer strung them
# anywhere along the way to their readers, and legalization then pushed the ones in crowded channels up to 400 um away.
set row [expr {round($row_height * $dbu)}]
set core_bottom [$core yMin]
set fence_depth [expr {3 * $row}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
                lappend registers [$load getInst]
            }
        }
    }
    if {![llength $registers]} {
        continue
    }

    # The fence starts on the first row boundary clear of the pin blockage.
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set low [expr {$core_bottom + (([$box yMax] + $pin_halo - $core_bottom + $row - 1) / $row) * $row}]
        set high [expr {$low + $fence_depth}]
    } else {
        set high [expr {$core_bottom + (([$box yMin] - $pin_halo - $core_bottom) / $row) * $row}]
        set low [expr {$high - $fence_depth}]
    }
    set name [string map {\\ {} [ {} ] {} . _} [$inst getName]]_read
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts [format "%s: %d read registers fenced at y %.2f to %.2f um" $name [llength $registers] \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

save_stage 03_macros
