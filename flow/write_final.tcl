# FINAL DATABASE
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)

# DEF AND NETLIST
# The DEF is the one that sign-off reads, so it is written before any
# extraction. The netlist leaves out taps and fill, which have no logic.
if {[info exists ::env(REEF_DEF)]} {
    write_def $::env(REEF_DEF)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REEF_NETLIST)
}

# PARASITICS
# One RC corner a session, from the platform's extraction rules. The SPEF is
# read back, so that what follows is timed on the file that is handed off.
define_process_corner -ext_model_index $::env(REEF_RC_MODEL) $::env(REEF_RC_CORNER)
extract_parasitics -ext_model_file $::env(REEF_RC_RULES)
write_spef $::env(REEF_SPEF)
read_spef $::env(REEF_SPEF)
puts "parasitics: RC corner $::env(REEF_RC_CORNER), model $::env(REEF_RC_MODEL) of $::env(REEF_RC_RULES)"

# HAND-OFF SDC
# The functional constraints with the port budgets resolved on the built tree
# and the extracted wires of this corner.
if {[info exists ::env(REEF_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(REEF_FUNC_SDC)
    write_sdc -no_timestamp $::env(REEF_SDC)
}
