source flow/setup.tcl

# The patched RTL's netlist, given the released layout's scan chains element by element, so that the netlist change
# leaves every chain as it is.
read_verilog $::env(ECO_RTL_NETLIST)
link_design btt_top

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set scan_twin [dict create sg13g2_dfrbp_1 [$db findMaster sg13g2_sdfrbp_1] sg13g2_dfrbpq_1 [$db findMaster sg13g2_sdfrbpq_1]]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]]} {
        if {[string match sg13g2_*df* [$master getName]]} {
            error "no scan twin for [$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $scan_twin [$master getName]] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# REGISTER NAMES
# A register whose reset value changed carries another cell type in its name. It is found by its RTL name.
proc rtl_name {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}
set by_rtl_name [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set by_rtl_name [rtl_name [$inst getName]] $inst
    }
}
set renamed [open $::env(ECO_RENAMED) w]
proc chain_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set key [rtl_name $name]
    if {![dict exists $::by_rtl_name $key]} {
        error "chain element $name has no register in the new netlist"
    }
    set inst [dict get $::by_rtl_name $key]
    puts $::renamed "$name [$inst getName]"
    return $inst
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

# CHAINS
# Lockup latches and their ties keep the released names. The port buffers, delay cells and hold buffers of the layout
# are left out, since the netlist change keeps cells that still serve.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set chains [open $::env(ECO_CHAINS_IN)]
set definitions [open $::env(ECO_CHAINS_OUT) w]
set stitched 0
set chain -1
set net ""
set previous ""
proc close_chain {chain net} {
    set block [ord::get_db_block]
    set output [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set constant [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    if {[llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
}
while {[gets $chains line] >= 0} {
    if {[string match "#*" $line]} {
        puts $definitions $line
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        if {$chain >= 0} {
            close_chain $chain $net
        }
        set chain [lindex $line 1]
        set input [$block findBTerm "scan_in\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $net
        }
        set previous ""
        puts $definitions $line
        continue
    }
    set name [lindex [split [string trim $line]] 0]
    if {[lindex $line end] eq "lockup"} {
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high [odb::dbNet_create $block "${name}_reset_b"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [output_net $latch Q]
        puts $definitions $line
        continue
    }
    set flop [chain_flop $name]
    puts $definitions [string map [list $name [$flop getName]] $line]
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
    set previous $flop
    incr stitched
}
close_chain $chain $net
close $chains
close $definitions
close $renamed

# NEW REGISTERS
# Flops that the released chains lack take a constant scan input here, and join the nearest chain in the layout.
set low_master [$db findMaster sg13g2_tielo]
set new_flops [open $::env(ECO_NEW_FLOPS) w]
set added 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        set tie [odb::dbInst_create $block $low_master "[$inst getName]_scan_tie"]
        set low [odb::dbNet_create $block "[$inst getName]_scan_low"]
        [$tie findITerm L_LO] connect $low
        [$inst findITerm SCD] connect $low
        puts $new_flops [$inst getName]
        incr added
    }
}
close $new_flops
if {$stitched + $added != $swapped} {
    error "chains hold $stitched flops and $added are new, but the netlist has $swapped"
}
puts "stitched $stitched flops into [expr {$chain + 1}] chains, $added new flops"

write_verilog $::env(ECO_SCAN_NETLIST)
