source $::env(REEF_FLOW_DIR)/scan_flops.tcl

# AREA
# The core holds the synthesized cells, the growth of the scan swap that
# follows and the macros at the starting utilization.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_width [expr {$macro_width + $width}]
        set macro_height [expr {max($macro_height, $height)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

set scan_area 0.0
foreach pair [scan_candidates] {
    lassign $pair inst twin
    set old [$inst getMaster]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$old getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
}

set utilization $::env(REEF_UTILIZATION)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# OUTLINE
# The die is aspect : 1, and the core sits a margin inside it:
# (aspect * h - 2 m) (h - 2 m) = core area.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]
set aspect $::env(REEF_ASPECT)
set margin $::env(REEF_CORE_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "Floorplan: derived die %.3f x %.3f um" $die_width $die_height]

# The hand-off outline stays as frozen, whatever the netlist's area now gives.
if {[info exists ::env(REEF_OUTLINE)] && $::env(REEF_OUTLINE) ne ""} {
    lassign $::env(REEF_OUTLINE) die_width die_height
    set core_width [expr {$die_width - 2.0 * $margin}]
    set core_height [expr {$die_height - 2.0 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(REEF_MACRO_HEIGHT) $macro_height

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2 needed at %.0f%%), die %.3f x %.3f um, aspect %.3f" \
    $core_width $core_height $core_area [expr {100.0 * $utilization}] $die_width $die_height \
    [expr {$die_width / $die_height}]]
puts [format "Floorplan: macro row %.2f um of macros in %.2f um of core, %.2f um left for the five channels" \
    $macro_width $core_width [expr {$core_width - $macro_width}]]
