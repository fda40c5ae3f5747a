# PIN PLAN
# Each group of the pin file is laid out at its pitch on the edge's layer: M5
# on the south edge, M4 on the west edge. A middle group is centred on the
# middle of the whole edge. West pins stay below the macro row, whose height
# the floorplan step passed on.
proc pins_expand {word} {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set i $first} {$i != $last + $step} {incr i $step} {
            lappend names "$base\[$i\]"
        }
        return $names
    }
    return [list $word]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set middles [dict create \
    south [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
    west [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]

# Free span of each edge, from the first to the last pin centre.
set clearance 2.0
set spans [dict create \
    south [list [expr {$core_lx + $clearance}] [expr {$core_ux - $clearance}]] \
    west [list [expr {$core_ly + $clearance}] \
        [expr {$core_uy - $::env(REEF_MACRO_HEIGHT) - $::env(MACRO_ROWS_HALO_Y) - $clearance}]]]
set layers {south M5 west M4}

set placed 0
set file [open $::env(REEF_PIN_FILE)]
while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set pins {}
    foreach word [lrange $line 3 end] {
        lappend pins {*}[pins_expand $word]
    }
    lassign $line edge anchor pitch
    lassign [dict get $spans $edge] low high
    set length [expr {$pitch * ([llength $pins] - 1)}]
    switch $anchor {
        west - south { set start $low }
        east - north { set start [expr {$high - $length}] }
        middle {
            set start [expr {[dict get $middles $edge] - $length / 2.0}]
            set start [expr {min(max($start, $low), $high - $length)}]
        }
        default { error "pin file: unknown anchor $anchor" }
    }
    if {$start < $low - 1e-6 || $start + $length > $high + 1e-6} {
        error "pin file: group $anchor on the $edge edge does not fit"
    }
    set layer [dict get $layers $edge]
    set position $start
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin file: no port $pin"
        }
        if {$edge eq "south"} {
            set location [list $position $die_ly]
        } else {
            set location [list $die_lx $position]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr placed
    }
}
close $file

# Every port must be in the plan.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "pin file: port [$bterm getName] has no place"
    }
}
puts "Pins: $placed placed from [file tail $::env(REEF_PIN_FILE)]"
