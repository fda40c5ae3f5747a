# SPARE CELLS FIXED
# Once legal, the spare cells stay where they are through the tree, repair,
# the ECOs and power recovery. FIRM is written as FIXED in DEF.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
if {!$fixed} {
    error "spare cells: none to fix"
}
puts "spare cells: $fixed fixed"
