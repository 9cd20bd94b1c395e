# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Widths and pitches, both nets of a strap pair within each pitch:
#   M1, M2  0.018 followpins on the 0.27 um rows
#   M5      0.12 every 5.4 um (20 rows), the stock ASAP7 strap
#   M6      0.288 every 5.4 um, crossing M5 at every pitch
#   M7      0.544 every 21.6 um, about 5% of the M7 tracks, which carry
#           signals too. M6 and M8 are both horizontal and meet only through it
#   M8, M9  1.6 every 10.8 um, supply only; the M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
# One more M7 pair 1.08 um inside each east and west edge of the core. The
# regular pitch leaves its last pair near x = 161 um, and the macro flush with
# the east edge, fed only through M6 over 11 to 20 um, dropped 5.39% (run r04).
set m7_pair 1.632
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.08 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 \
  -offset [expr {$core_width - 1.08 - $m7_pair}] -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# The default via arrays break the deck's V6 spacing and the wide-wire rules
# on V8, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# table macros
# Their supply pins are M4 stripes across the full width. M5 straps every
# 2.16 um give each 8.36 um macro four crossings of every stripe.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 2 $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
