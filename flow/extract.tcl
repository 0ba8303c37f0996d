# Parasitics of a routed DEF, extracted as sign-off extracts them: OpenROAD on the DEF with the kit's nominal rules,
# and each corner's file a copy of the nominal one with the capacitance unit scaled.
# EXTRACT_DEF names the layout, and EXTRACT_OUTPUTS a list of corner and file pairs.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# The rules are nominal. Sign-off puts the slow and fast corners 12% above and below them in capacitance, the spread
# of the kit's other rule sets.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x64 64x64 256x16} {
    set name RM_IHPSG13_1P_${size}_c2_bm_bist
    if {[file exists $platform/lef/$name.lef]} {
        read_lef $platform/lef/$name.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$name.lef
    }
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

set outputs $::env(EXTRACT_OUTPUTS)
if {[llength $outputs] == 0 || [llength $outputs] % 2} {
    error "EXTRACT_OUTPUTS needs corner and file pairs: '$outputs'"
}
set nominal [lindex $outputs 1].nominal
write_spef $nominal

# The corner is applied through the capacitance unit in the header, so every value keeps its digits.
foreach {corner path} $outputs {
    if {![dict exists $capacitance_scale $corner]} {
        error "no capacitance scale for corner '$corner'"
    }
    set source [open $nominal]
    set target [open $path.tmp w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[string match "\\*C_UNIT *" $line]} {
            puts $target "*C_UNIT [dict get $capacitance_scale $corner] [lindex $line 2]"
            set scaled 1
            break
        }
        puts $target $line
    }
    if {!$scaled} {
        error "no *C_UNIT line in $nominal"
    }
    fcopy $source $target
    close $source
    close $target
    file rename -force $path.tmp $path
}
file delete $nominal
