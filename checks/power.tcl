package require json

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set scope power_tb/bench/dut
if {[info exists ::env(POWER_SCOPE)]} {
    set scope $::env(POWER_SCOPE)
}
set idle_limit_pct 15.0
set annotation_limit_pct 90.0

set failures 0
set lines {}

proc result {name ok text} {
    global failures lines
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    lappend lines "$verdict $name: $text"
    puts "$verdict $name: $text"
}

proc finish {} {
    global failures lines
    if {[info exists ::env(POWER_REPORT)]} {
        set report [open $::env(POWER_REPORT) w]
        puts $report [join $lines \n]
        close $report
    }
    if {$failures} {
        puts "power check: $failures failed"
        exit 1
    }
    puts "power check: all passed"
    exit 0
}

# INPUTS
# Missing activity is a failure of its own, found before the layout is loaded.
set activity [dict create idle $::env(POWER_IDLE) full_load $::env(POWER_FULL)]
foreach {run file} $activity {
    if {![file readable $file] || [file size $file] == 0} {
        result $run 0 "activity file $file is missing or empty"
    }
}
if {$failures} {
    finish
}

# TYPICAL CORNER
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# ROUTED LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc

# PARASITICS
# Extracted parasitics are used when they are at least as new as the layout. Otherwise the wires are estimated
# from placement, which leaves out the routing detours and reads low.
if {[info exists ::env(POWER_SPEF)] && [file readable $::env(POWER_SPEF)]
    && [file mtime $::env(POWER_SPEF)] >= [file mtime $::env(POWER_DEF)]} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted from [file tail $::env(POWER_SPEF)]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set all_pins [get_pins -hierarchical *]

# RUNS
# Each run starts from a clean slate, so pins that one file annotates never carry over into the other run.
proc measure {run file} {
    global scope all_pins annotation_limit_pct

    foreach pin $all_pins {
        sta::unset_power_pin_activity $pin
    }

    # The simulator escapes every dot and dollar sign in an escaped name, where the layout escapes only the
    # brackets. Map the names before reading, or the renamed registers (about a quarter of the pins) go unannotated.
    set source [open $file]
    set text [read $source]
    close $source
    set mapped [file rootname $file].mapped.saif
    set target [open $mapped w]
    puts -nonewline $target [string map [list "\\." . "\\\$" "\$"] $text]
    close $target
    unset text
    read_saif -scope $scope $mapped

    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    set annotated 0
    set total 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
            incr total $count
            if {$origin eq "saif"} {
                set annotated $count
            }
        }
    }
    if {$total == 0} {
        result $run 0 "no pin count in the activity annotation report"
        return {}
    }
    set annotated_pct [expr {100.0 * $annotated / $total}]

    sta::redirect_string_begin
    report_power -format json -digits 6
    set text [sta::redirect_string_end]
    if {[catch {json::json2dict $text} groups]
        || [catch {dict get $groups Total total} total_w]
        || [catch {dict get $groups Macro total} macro_w]
        || ![string is double -strict $total_w]
        || ![string is double -strict $macro_w]} {
        result $run 0 "power report cannot be parsed"
        return {}
    }
    set cell_mw [expr {1000.0 * ($total_w - $macro_w)}]
    if {$cell_mw <= 0.0} {
        result $run 0 [format "standard-cell power %.3f mW is not positive" $cell_mw]
        return {}
    }

    set groups_mw {}
    foreach group {Sequential Combinational Clock Macro} {
        if {![catch {dict get $groups $group total} group_w] && [string is double -strict $group_w]} {
            lappend groups_mw [format "%s %.3f" [string tolower $group] [expr {1000.0 * $group_w}]]
        }
    }
    result $run [expr {$annotated_pct >= $annotation_limit_pct}] \
        [format "standard-cell %.3f mW (%s mW), %d of %d pins annotated (%.1f%%, at least %.0f%%)" \
            $cell_mw [join $groups_mw ", "] $annotated $total $annotated_pct $annotation_limit_pct]
    return $cell_mw
}

lappend lines "parasitics $parasitics"
puts "parasitics $parasitics"
set idle_mw [measure idle [dict get $activity idle]]
set full_mw [measure full_load [dict get $activity full_load]]

# RATIO
if {$idle_mw eq "" || $full_mw eq ""} {
    result ratio 0 "no ratio without both figures"
} else {
    set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
    result ratio [expr {$ratio_pct < $idle_limit_pct}] \
        [format "idle %.3f mW over full load %.3f mW is %.2f%% (limit below %.0f%%)" $idle_mw $full_mw $ratio_pct \
            $idle_limit_pct]
}
finish
