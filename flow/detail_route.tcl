# FILL BEFORE ROUTING
# The rows are filled before the router runs, so that it sees the M1 shapes of
# the decap cells. Placed after routing they could break the spacing to its
# wires. Filler cells close the gaps that no decap fits. Each flavor has its
# own cells, because the filler must match the implant of its neighbours.
set fill_masters {}
foreach flavor {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
global_connect
