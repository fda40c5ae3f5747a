# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 and M6 carry the rails up to a mesh of M7,
# M8 and M9, whose M8 and M9 straps are the block's supply pins. Straps on M5
# and M6 stand 5.4 um apart, the pitch that doc/spec.rst (Supply grid)
# derives from the current density at the top of the channel between
# u_row_r0 and u_row_r1, where the drop peaks. Straps on M7 stand 10.8 um
# apart, which also spaces them over the macros and leaves signal tracks
# there. M8 and M9 carry no signals, and their straps
# stand 10.8 um apart too. With M7, M8 and M9 at 21.6 um, route8's static
# drop over the SRAM row was 3.07% on VDD with the supply pads modelled,
# almost all of it above the cells (the voltage at the cells varied by 1 mV
# within a strap pitch and stood 16 mV below the pads); M8 and M9 at 10.8 um
# alone took it only to 3.06% (route13), which left the runs along M6 to the
# M7 straps, up to 10.8 um at 2.6 ohm/um, as the largest share.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The core M5 straps cross every macro and join its horizontal M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
