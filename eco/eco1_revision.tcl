# ECO 1: REVISION REGISTER BY METAL ALONE
# The read-only register revision at ring address 0x22 reads 0x0001
# (eco/eco1_revision.patch). The change is made on the routed base with spare
# gates that the base already holds: pins are connected and disconnected,
# the touched nets are routed again, and no cell is added, removed, moved or
# resized. Every object is found by query, and a step that finds other than
# what it expects stops the script.
read_db $::env(REEF_ECO_BASE_DB)
set block [ord::get_db_block]

proc eco_error {text} {
    error "ECO 1: $text"
}

# Names are matched with the escapes of their brackets taken out.
proc eco_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_error "[llength $found] cells match $pattern, not one"
    }
    return [lindex $found 0]
}

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

set cells_before [$block getInsts]
set places_before [lmap inst $cells_before { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]

# READ PATH OF THE RING NODE
# Bit 0 of the byte-2 read data enters ring_out_data[0] through an AO332, on
# the D pin or behind the hold buffers of the layout: C1 is the byte-2 read
# select and C2 is read_value[0]. The change goes in at the D pin.
set target [eco_one {^u_ring_node\.ring_out_data\[0\]}]
set data_net [eco_net $target D]
set mux [[$data_net getFirstOutput] getInst]
while {[regexp {^(BUF|HB)} [[$mux getMaster] getName]]} {
    set mux [[[eco_net $mux A] getFirstOutput] getInst]
}
if {![string match AO332* [[$mux getMaster] getName]]} {
    eco_error "ring_out_data\[0\] is driven by [[$mux getMaster] getName], not an AO332"
}
set select_net [eco_net $mux C1]

# The address register gives each bit inverted on QN.
set address_bar {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_bar [eco_net [eco_one "^u_ring_node\\.address\\\[$bit\\\]"] QN]
}
puts "ECO 1: D net [$data_net getName], select net [$select_net getName],\
    address nets [lmap net $address_bar { $net getName }]"

# SPARE GATES
# The group nearest the ring node's output register whose gates for the
# change are all unused and whose TIEHI drives nothing. A spare is unused
# while each input is on its group's tie net and its output is open.
lassign [$target getLocation] target_x target_y
set needs {and4_0 nor2_0 nor2_1 and2_0 nand2_0 nand2_1 ao21_0}

proc eco_unused {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "${group}_low"} {
            return 0
        }
    }
    return 1
}

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_tiehi$} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        lappend groups [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $group]
    }
}
set group ""
foreach entry [lsort -integer -index 0 $groups] {
    set candidate [lindex $entry 1]
    set tie_high [$block findInst ${candidate}_tiehi]
    set usable [expr {[[$tie_high findITerm H] getNet] eq "NULL"}]
    foreach kind $needs {
        set inst [$block findInst ${candidate}_$kind]
        if {$inst eq "NULL" || ![eco_unused $inst $candidate]} {
            set usable 0
        }
    }
    if {$usable} {
        set group $candidate
        break
    }
}
if {$group eq ""} {
    eco_error "no spare group has the gates left"
}
foreach kind $needs {
    set spare($kind) [$block findInst ${group}_$kind]
}
set tie_high [$block findInst ${group}_tiehi]
puts "ECO 1: spare group $group, [expr {[lindex [lsearch -inline -index 1 $groups $group] 0] / double([$block getDbUnitsPerMicron])}] um from ring_out_data\[0\]"

# REWIRING
# Each gate input comes off the tie net and goes to its new net. The touched
# nets are listed for routing.
set touched [dict create]
set stripped [dict create]
proc eco_connect {inst pin net} {
    upvar touched touched stripped stripped
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        dict set stripped [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        eco_error "net $name exists already"
    }
    return $net
}

# The spares and their tie nets are dont_touch, which holds their pins too,
# so the mark is taken off the cells and nets of the change and put back on
# after it.
set held [list $tie_high [$block findNet ${group}_low]]
foreach kind $needs {
    lappend held $spare($kind)
}
foreach object $held {
    $object setDoNotTouch 0
}
if {[[$target findITerm D] getNet] ne "NULL" && [[$target findITerm D] getNet] eq $data_net && [$data_net isDoNotTouch]} {
    eco_error "net [$data_net getName] is dont_touch"
}

source $::env(REEF_FLOW_DIR)/global_route.tcl
set_routing_layers -signal $::env(REEF_ECO_LAYERS)
global_route -start_incremental

lassign $address_bar a0_bar a1_bar a2_bar a3_bar a4_bar a5_bar a6_bar a7_bar
set revision_bit [eco_new_net eco1_revision_0]
set high_bits [eco_new_net eco1_address_7_6_4_3_low]
set middle_bits [eco_new_net eco1_address_5_1_high]
set low_bits [eco_new_net eco1_address_2_0_low]
set upper_bar [eco_new_net eco1_upper_bar]
set lower_bar [eco_new_net eco1_lower_bar]
set revision_read [eco_new_net eco1_revision_read]
set new_data [eco_new_net eco1_read_data_0]

# Revision bit 0 from the group's TIEHI
eco_connect $tie_high H $revision_bit

# address == 0x22
eco_connect $spare(and4_0) A $a7_bar
eco_connect $spare(and4_0) B $a6_bar
eco_connect $spare(and4_0) C $a4_bar
eco_connect $spare(and4_0) D $a3_bar
eco_connect $spare(and4_0) Y $high_bits
eco_connect $spare(nor2_0) A $a5_bar
eco_connect $spare(nor2_0) B $a1_bar
eco_connect $spare(nor2_0) Y $middle_bits
eco_connect $spare(and2_0) A $a2_bar
eco_connect $spare(and2_0) B $a0_bar
eco_connect $spare(and2_0) Y $low_bits

# Address hit with the revision bit
eco_connect $spare(nand2_0) A $high_bits
eco_connect $spare(nand2_0) B $middle_bits
eco_connect $spare(nand2_0) Y $upper_bar
eco_connect $spare(nand2_1) A $low_bits
eco_connect $spare(nand2_1) B $revision_bit
eco_connect $spare(nand2_1) Y $lower_bar
eco_connect $spare(nor2_1) A $upper_bar
eco_connect $spare(nor2_1) B $lower_bar
eco_connect $spare(nor2_1) Y $revision_read

# Into the byte-2 read data of bit 0
eco_connect $spare(ao21_0) A1 $revision_read
eco_connect $spare(ao21_0) A2 $select_net
eco_connect $spare(ao21_0) B $data_net
eco_connect $spare(ao21_0) Y $new_data
eco_connect $target D $new_data

foreach object $held {
    $object setDoNotTouch 1
}

# ROUTING
# Only the touched nets lose their wires. The global route began before the
# edits with the layers and reserves of the base's (global_route.tcl).
puts "ECO 1: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
dict for {name net} $stripped {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1

# NOTHING ADDED, REMOVED, MOVED OR RESIZED
set places_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
if {[lsort $places_before] ne [lsort $places_after]} {
    eco_error "the cells differ from the base's"
}
puts "ECO 1: [llength $places_after] cells, each the base's in master and place"

write_db $::env(REEF_ECO_DB)
