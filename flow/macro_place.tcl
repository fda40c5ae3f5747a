# MACRO ROW
# One row along the north edge, west to east in data-flow order. Each pair is
# flipped so that both pin edges face the channel between them, and the pairs
# stand back to back. A channel is narrow between two 256x128 macros and wide
# where a 256x256 faces it. What the core leaves over is shared out evenly
# among the five channels.
set order {u_row_s0 u_row_s1 u_row_r0 u_row_r1 u_row_l0 u_row_l1 u_wgt u_lvl1 u_lvl2 u_col}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set macros {}
foreach wrapper $order {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro row: [llength $found] macros found for $wrapper"
    }
    lappend macros [lindex $found 0]
}

set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / $dbu}]
set row_height [expr {[[$row getSite] getHeight] / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# Widths are rounded up to whole sites, so every macro starts on the site grid.
set widths {}
set taken 0.0
foreach inst $macros {
    set width [expr {ceil([[$inst getMaster] getWidth] / $dbu / $site_width - 1e-6) * $site_width}]
    lappend widths $width
    set taken [expr {$taken + $width}]
}
set channels {}
foreach {first second} $macros {
    if {[[$first getMaster] getName] eq "fakeram_256x128" && [[$second getMaster] getName] eq "fakeram_256x128"} {
        lappend channels $::env(REEF_NARROW_CHANNEL)
    } else {
        lappend channels $::env(REEF_WIDE_CHANNEL)
    }
    set taken [expr {$taken + [lindex $channels end]}]
}
# Neighbouring pairs stand back to back with a gap between them. At the
# rounding gap alone (0.02 um) each supply pin on the M4 edge of one macro
# broke the wide-metal spacing to the obstruction of the other.
set pair_gap $::env(REEF_MACRO_GAP)
set taken [expr {$taken + ([llength $channels] - 1) * $pair_gap}]
set share [expr {($core_ux - $core_lx - $taken) / [llength $channels]}]
set channels [lmap channel $channels {
    expr {floor(($channel + $share) / $site_width + 1e-6) * $site_width}
}]

set height [expr {[[[lindex $macros 0] getMaster] getHeight] / $dbu}]
set y [expr {$core_ly + floor(($core_uy - $core_ly - $height) / $row_height + 1e-6) * $row_height}]
set x $core_lx
# Without -exact each macro is moved by less than a track so that its M4 pins
# lie on the routing tracks, where the router can reach them.
foreach {first second} $macros {first_width second_width} $widths channel $channels {
    if {$x > $core_lx} {
        set x [expr {$x + $pair_gap}]
    }
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $first_width + $channel}]
    place_macro -macro_name [$second getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $second_width}]
    puts [format "Macro row: %s MY and %s R0 about a %.3f um channel" \
        [$first getName] [$second getName] $channel]
}
if {$x > $core_ux + 1e-6} {
    error [format "macro row: %.3f um wide in a %.3f um core" [expr {$x - $core_lx}] [expr {$core_ux - $core_lx}]]
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}
