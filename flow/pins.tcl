source flow/setup.tcl
load_stage 03_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc west {port y} {
    place_pin -pin_name $port -layer Metal3 -location [list 0 $y] -force_to_die_boundary
}
proc east {port y} {
    place_pin -pin_name $port -layer Metal3 -location [list $::width $y] -force_to_die_boundary
}
proc south {port x} {
    place_pin -pin_name $port -layer Metal2 -location [list $x 0] -force_to_die_boundary
}

# WEST: ADC CHANNELS, CORE CLOCK AND RESET
# Channel k has a band of 1/18 of the edge, channel 0 at the top, so each detector sits beside its own pins.
set band [expr {$height / 18.0}]
for {set channel 0} {$channel < 18} {incr channel} {
    set middle [expr {$height - ($channel + 0.5) * $band}]
    for {set bit 0} {$bit < 10} {incr bit} {
        west "adc_data\[[expr {10 * $channel + $bit}]\]" [expr {$middle + (4.5 - $bit) * 8.4}]
    }
}
set middle [expr {$height / 2.0}]
west adc_valid [expr {$middle + 16.8}]
west clk $middle
west rst_n [expr {$middle - 16.8}]

# EAST: RESULT STREAM ABOVE, HOST CLOCK IN THE MIDDLE, REGISTER PORT BELOW
set step 12.6
set y [expr {$height * 0.9}]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    east "res_data\[$bit\]" $y
    set y [expr {$y - $step}]
}
east res_valid $y
east res_ready [expr {$y - $step}]

east hclk [expr {$middle + $step}]
east hrst_n [expr {$middle - $step}]

set y [expr {$middle - 4 * $step}]
foreach port {reg_req reg_write reg_ack} {
    east $port $y
    set y [expr {$y - $step}]
}
foreach {name size} {reg_addr 12 reg_wdata 32 reg_rdata 32} {
    for {set bit [expr {$size - 1}]} {$bit >= 0} {incr bit -1} {
        east "$name\[$bit\]" $y
        set y [expr {$y - $step}]
    }
}

# SOUTH: SCAN CHAINS, SCAN CONTROL AND JTAG
# Scan pins start evenly spread; stitching moves each one below its chain's first or last flop.
set strip [expr {$width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    south "scan_in\[$chain\]" [expr {($chain + 0.25) * $strip}]
    south "scan_out\[$chain\]" [expr {($chain + 0.75) * $strip}]
}
set x [expr {$width / 2.0 - 30.24}]
foreach port {scan_en test_mode tck trst_n tms tdi tdo} {
    south $port $x
    set x [expr {$x + 10.08}]
}

save_stage 04_pins
