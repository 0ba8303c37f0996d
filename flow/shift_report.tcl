# Shift timing between the three clocks, for the integration notes' clock pin skew figures. A report, not a check.
# CHECK_CORNER, CHECK_NETLIST and CHECK_SPEF as for the layout checks; SHIFT_REPORT names the output.
# At the fast corner it lists every endpoint whose hold path leaves one clock for another with less than 1 ns of
# slack, with the 0.5 ns pin skew of the shift constraints in place. At the slow corner it gives the worst setup
# slack between registers and the worst of all, ports included.
source checks/layout_sta.tcl
set ::clock_tree_built 1
source constraints/shift.sdc
set_propagated_clock [all_clocks]

set path $::env(SHIFT_REPORT)
proc heading {text} {
    set report [open $::path a]
    puts $report $text
    close $report
}

file delete $path
heading "corner $corner, shift constraints, pin skew $pin_skew ns between clocks"
if {$corner eq "fast"} {
    foreach launch {clk hclk tck} {
        foreach capture {clk hclk tck} {
            if {$launch eq $capture} continue
            heading "hold from $launch to $capture, endpoints under 1 ns of slack:"
            report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 100 -endpoint_path_count 1 -slack_max 1.0 -format end -digits 3 >> $path
        }
    }
} else {
    heading "setup between registers, worst:"
    report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -format end \
        -digits 3 >> $path
    heading "setup, worst of all:"
    report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $path
}
