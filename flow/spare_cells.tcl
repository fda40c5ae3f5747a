# SPARE CELLS
# Groups of spare gates for metal-only changes (doc/spec.rst, Spare cells).
# They are added after global placement, when the units' places are known,
# and legalized by the detailed placement, after which spare_fix.tcl fixes
# them. Every input of a group is tied low by the group's own TIELO; the TIEHI
# drives nothing and is there as a constant for a later change. Outputs stay
# open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(REEF_SPARE_PITCH)
set halo_x $::env(REEF_SPARE_HALO_X)
set halo_y $::env(REEF_SPARE_HALO_Y)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# GROUP CONTENTS
# Decode, muxing, gating, inversion and buffering, with the group's ties last.
set spare_mix {
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    and2_0  AND2x2_ASAP7_75t_R
    or2_0   OR2x2_ASAP7_75t_R
    and4_0  AND4x1_ASAP7_75t_R
    ao21_0  AO21x1_ASAP7_75t_R
    oa21_0  OA21x2_ASAP7_75t_R
    ao22_0  AO22x1_ASAP7_75t_R
    xor2_0  XOR2x1_ASAP7_75t_R
}
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R

# FLOORPLAN REGIONS
# The core less the macros and their keep-outs. The logic band runs from the
# core's south edge to the macro row, and each gap between two macros of the
# row wide enough for rows is a channel.
set core [$block getCoreArea]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set core_ylo [expr {[$core yMin] / double($dbu)}]
set core_xhi [expr {[$core xMax] / double($dbu)}]
set core_yhi [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
if {![llength $macros]} {
    error "spare cells: no macros found"
}
set macros [lsort -real -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 3 }]]
set band_top [expr {$row_bottom - $halo_y}]

proc spare_in_macro {macros halo_x halo_y x y} {
    foreach macro $macros {
        lassign $macro xlo ylo xhi yhi
        if {$x > $xlo - $halo_x && $x < $xhi + $halo_x && $y > $ylo - $halo_y && $y < $yhi + $halo_y} {
            return 1
        }
    }
    return 0
}

# GROUP PLACES
# The logic band gets a lattice no coarser than the pitch in either
# direction, so that no cell lies further than one pitch (half in x plus
# half in y) from a group.
set groups {}
set columns [expr {int(ceil(($core_xhi - $core_xlo) / $pitch))}]
set rows [expr {int(ceil(($band_top - $core_ylo) / $pitch))}]
set step_x [expr {($core_xhi - $core_xlo) / $columns}]
set step_y [expr {($band_top - $core_ylo) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend groups [list band \
            [expr {$core_xlo + ($column + 0.5) * $step_x}] [expr {$core_ylo + ($row + 0.5) * $step_y}]]
    }
}

# Channels between neighbouring macros hold the interface registers.
set channel_min $::env(REEF_ROW_MIN_WIDTH)
for {set index 1} {$index < [llength $macros]} {incr index} {
    set west [lindex $macros [expr {$index - 1}] 2]
    set east [lindex $macros $index 0]
    if {$east - $west - 2 * $halo_x < $channel_min} {
        continue
    }
    set levels [expr {int(ceil(($row_top - $row_bottom) / $pitch))}]
    set level_step [expr {($row_top - $row_bottom) / $levels}]
    for {set level 0} {$level < $levels} {incr level} {
        lappend groups [list channel [expr {($west + $east) / 2.0}] [expr {$row_bottom + ($level + 0.5) * $level_step}]]
    }
}

# Units whose function most often changes late get groups of their own at
# the middle of their cells, one on each side of it in x: the ring node with
# its register set, the stall and ready logic, and the stripe and row
# counters of the input unit.
foreach pattern $::env(REEF_SPARE_FOCUS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
        }
    }
    if {![llength $xs]} {
        error "spare cells: no cell matches $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    set middle_x [lindex $xs [expr {$count / 2}]]
    set middle_y [lindex $ys [expr {$count / 2}]]
    set spread [expr {([lindex $xs [expr {$count * 3 / 4}]] - [lindex $xs [expr {$count / 4}]]) / 2.0 + 2.0}]
    foreach side {-1 1} {
        set x [expr {min(max($middle_x + $side * $spread, $core_xlo + 2), $core_xhi - 8)}]
        lappend groups [list "focus $pattern" $x $middle_y]
    }
}

# GROUPS
# The cells of a group start in two rows at its place, and the detailed
# placement legalizes them beside it.
set spare_count 0
set group_index 0
foreach group $groups {
    lassign $group kind x y
    if {[spare_in_macro $macros $halo_x $halo_y $x $y]} {
        puts "spare cells: group at ($x, $y) lies in a macro and is dropped"
        continue
    }
    set prefix [format "spare_g%02d" $group_index]
    incr group_index

    set tie_low [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_master] ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high_master] ${prefix}_tiehi]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie_low findITerm L] connect $low

    set cells {}
    foreach {suffix master_name} $spare_mix {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$suffix]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend cells $inst
    }
    lappend cells $tie_low $tie_high

    set offset 0.0
    set half [expr {([llength $cells] + 1) / 2}]
    foreach inst $cells {
        set position [lsearch -exact $cells $inst]
        if {$position == $half} {
            set offset 0.0
        }
        set row [expr {$position < $half ? 0 : 1}]
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
        incr spare_count
    }
    puts [format "spare cells: %s %-28s at (%.1f, %.1f)" $prefix $kind $x $y]
}
global_connect

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spare cells: $spare_count cells in $group_index groups"
