# TIMING VIEW OF ONE CORNER
# Only this corner's Liberty is loaded, so the model takes no delays from
# another corner. The SDC has no driving cells, because those name the slow
# library.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_spef $::env(REEF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REEF_SDC)
write_timing_model $::env(REEF_LIBERTY)

# ABSTRACT
# Written once, with the slow corner. The layers used by routing are shown as
# blocked, and the supply straps on M8 and M9 stay as pins.
if {[info exists ::env(REEF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(REEF_LEF)
}
