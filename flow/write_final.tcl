# FINAL DATABASE
# The DEF is the one that sign-off reads, so it is written from the final
# database before any extraction. The netlist leaves out taps and fill, which
# have no logic.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
write_def $::env(REEF_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REEF_NETLIST)

# The hand-off SDC is the functional one with its port budgets resolved on the
# built tree.
set ::clock_tree_built 1
read_sdc $::env(REEF_FUNC_SDC)
write_sdc -no_timestamp $::env(REEF_SDC)
