source flow/setup.tcl
load_stage 13_eco

# FILL
# Filler cells only, because decap cells break Metal1 spacing next to routed wires on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
