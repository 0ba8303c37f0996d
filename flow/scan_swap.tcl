source flow/setup.tcl
load_stage 01_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP EVERY FLOP
# The scan flop has the plain flop's pins plus SCD and SCE, so each flop is rebuilt under its own name and rewired pin by pin.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} {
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
    set flop [odb::dbInst_create $block $scan_flop $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

save_stage 02_scan_swap
