# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps feed the top's own cells, M6 straps cross the partitions and meet their M5
# supply pins, and M7 to M9 carry the mesh. The M9 straps are the supply pins of the die. The via
# pitches keep the cuts apart as the rule deck asks.
#
# M5 straps stand 5.4 um apart. At 10.8 um the rows that begin at an SRAM halo were up to 8 um from
# a strap, and the clock buffers in them lost 22 mV in their rails.
#
# The drop is judged with feed points at bumps on the M9 straps, and each bump's current spreads
# through M8 and M9, so both are as dense as the rules allow: 2 um at most on M8, and 1 um between
# straps as long as the die. Each M8 pair straddles a row of bumps (y = 30 + 60k um), and every
# fourth M9 pair lies under a bump column (x = 5.08 and 7.68 um plus multiples of 21.6 um).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.42
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The partition's M5 straps are its supply pins. The top's M6 straps land on them and are tied up
# to the M7 straps of the top grid, which a macro grid does not join on its own.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pcs_lane -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAMs draw four fifths of the top's supply current through their M4 pins. Straps of their own
# take it straight up to M8: M5 across the pins, M6 at twice the top grid's density and three M7
# pairs over each macro. The top grid's M5 to M7 stop at the halo, so no M6-M7 crossing gets cuts
# from both grids, which broke the cut spacing at the halos when only the M6 straps were the macro's.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 2.8 -offset 0.8
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
