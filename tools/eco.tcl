# LAYOUT TOOL HOOKS FOR THE ECO

# Netlist change on a routed database: registers, macros and ports take the signals of the new netlist, cells
# and wires that still serve stay, and new cells get a place nearby
proc take_netlist {netlist} {
    update_netlist $netlist
}
