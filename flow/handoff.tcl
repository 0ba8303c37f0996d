set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set_thread_count $::env(THREADS)

# CORNERS
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# LAYOUT VIEWS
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

# TIMING VIEWS
# Only the corner of this view is read, because with several corners loaded the model takes the slow
# clock-to-output at every corner.
if {$view eq "lib"} {
    read_liberty $platform/lib/[dict get $cell_libraries $corner].lib
    foreach size {256x64 64x64 256x16} {
        read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $sram_corners $corner].lib
    }
}

read_db $build/final.odb

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $handoff/btt_top.lef
    }

    netlist {
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/btt_top.v
    }

    lvs {
        # The chip's LVS takes supplies from the netlist, so every cell and SRAM gets its supply pins. Fill cells hold
        # no device and stay out, while decaps stay in.
        write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
            $handoff/btt_top_lvs.v
    }

    lib {
        # The parasitics view, extracted from the DEF as sign-off extracts it (flow/extract.tcl)
        read_spef $handoff/btt_top_$corner.spef

        # Port delays are measured from the registers' mean clock arrival on this layout.
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name btt_top_$corner -cell_name btt_top $handoff/btt_top_$corner.lib
    }
}
