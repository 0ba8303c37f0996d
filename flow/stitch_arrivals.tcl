# Clock arrivals at both flops of every scan stitch, at one corner in shift, for flow/hold_cells.py.
# CHECK_CORNER, CHECK_NETLIST and CHECK_SPEF as for the layout checks; STITCH_PAIRS in, STITCH_ARRIVALS out.
source checks/layout_sta.tcl
set ::clock_tree_built 1
source constraints/shift.sdc
set_propagated_clock [all_clocks]

# Nominal figures for the corner, without sign-off's derates for variation
unset_timing_derate
sta::find_timing_cmd 1

proc arrival {name} {
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name/CLK]]
    if {[llength $pin] != 1} {
        error "no single clock pin $name/CLK"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at $name/CLK"
    }
    format %.4f [expr {[$path arrival] * 1e9}]
}

set source [open $::env(STITCH_PAIRS)]
set target [open $::env(STITCH_ARRIVALS).tmp w]
while {[gets $source line] >= 0} {
    lassign $line launch capture
    puts $target "[arrival $launch] [arrival $capture]"
}
close $source
close $target
file rename -force $::env(STITCH_ARRIVALS).tmp $::env(STITCH_ARRIVALS)
