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

# TopMetal1 straps are kept under 5 um wide, so the wide-metal spacing rule never applies between them.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 13.0 -extend_to_core_ring

# The ring's Metal5 sides are the collectors along the north and south edges that carry the six taps into every TopMetal1 strap.
# Lines stay under 10 um, so the wide-line spacing of Metal5 never applies.
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {9.6 4.0} -spacings {1.0 2.0} -core_offsets {2.0 2.0}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on vertical Metal4; Metal5 straps at a 10.08 um pitch cross every one of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 05_pdn
