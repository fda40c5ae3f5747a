# TIMING VIEW OF ONE CORNER
# Only this corner's Liberty is loaded, so the model takes no delays from
# another corner. The SDC is the resolved hand-off one less its driving cells,
# which name the slow library. It is read ahead of the SPEF, because port
# loads set after the parasitics are not timed until the SPEF is read again.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_sdc $::env(REEF_SDC)
read_spef $::env(REEF_SPEF)
write_timing_model -library_name $::env(REEF_LIBRARY) $::env(REEF_LIBERTY)

# ABSTRACT
# The abstract blocks every layer in use, M8 and M9 too, which would cover the
# supply straps where the parent lands its grid. Only the blockages of M1 to
# M7 are kept.
if {[info exists ::env(REEF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(REEF_LEF)

    set blocked {M1 M2 M3 M4 M5 M6 M7}
    set file [open $::env(REEF_LEF)]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set kept {}
    set in_obs 0
    set keep_layer 1
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $text eq "END"} {
            set in_obs 0
            set keep_layer 1
        } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $text -> layer]} {
            set keep_layer [expr {$layer in $blocked}]
        }
        if {!$in_obs || $keep_layer || $text eq "OBS"} {
            lappend kept $line
        }
    }
    set file [open $::env(REEF_LEF) w]
    puts $file [join $kept "\n"]
    close $file
}
