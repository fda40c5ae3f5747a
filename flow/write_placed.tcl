# PLACED DESIGN
# The DEF feeds the early sign-off and the floorplan check, the netlist the
# equivalence check (without taps, which have no logic).
read_db $::env(REEF_DB)
write_def $::env(REEF_DEF)
if {[info exists ::env(REEF_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL*} $::env(REEF_NETLIST)
}
