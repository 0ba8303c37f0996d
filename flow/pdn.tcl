source flow/setup.tcl
load_stage 04_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps of 10 um carry the feed points' current from the Metal5 collectors to mid-height. TopMetal1 carries
# no signals, and the kit has no wide-line spacing rule on it. Their centres lie every 30 um from 24.64 um into the core,
# and the macro stage places the SRAM columns so that every SRAM edge stays at least 4.4 um clear of a strap.
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 60.0 -offset 24.64 -extend_to_core_ring

# The ring's Metal5 sides are the collectors along the north and south edges that carry the six taps into every TopMetal1
# strap. At 9.6 um they took two thirds of the static drop, so each is 28 um wide, which stays under the 30 um above which
# the kit asks for slits. The 2 um between them clears the 0.6 um that Metal5 needs beside a line over 10 um wide.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {28.0 4.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}

# The stacks from the rails stay four cuts wide whatever the strap width, so that they block no more of Metal2 to
# Metal5 than under 4 um straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on vertical Metal4, and Metal5 straps at a 10.08 um pitch cross every one of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 05_pdn
