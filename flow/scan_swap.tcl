source $::env(REEF_FLOW_DIR)/scan_flops.tcl

# SCAN SWAP
# Each candidate is rebuilt under its own name as the scan twin, with the same
# data, clock and output nets. The scan enable joins now and the chain input
# when the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}
set swapped 0
foreach pair [scan_candidates] {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setOrient $orient
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "Scan swap: $swapped flops take a scan twin"
