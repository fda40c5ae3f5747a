# PICTURE OF THE PLACED DESIGN
# The supply grid hides the cells at this scale, so its wires are taken out of
# the copy in memory before the picture is drawn.
foreach lef $::env(REEF_LEFS) {
    read_lef $lef
}
read_def $::env(REEF_DEF)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
set resolution [expr {[info exists ::env(REEF_RESOLUTION)] ? $::env(REEF_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(REEF_IMAGE)
