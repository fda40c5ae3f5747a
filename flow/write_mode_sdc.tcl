# HAND-OFF SDC OF ONE MODE
# A mode's constraints with the port budgets resolved on the built tree and
# the extracted wires of the corner whose SPEF is read. The functional SDC is
# written in the final session; this session writes the others.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_spef $::env(REEF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REEF_MODE_SDC)
write_sdc -no_timestamp $::env(REEF_SDC)
puts "mode sdc: $::env(REEF_MODE_SDC) resolved into $::env(REEF_SDC)"
