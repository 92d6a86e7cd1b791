# Power grid, M1 rails to M9 block pins

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid with the block pins as M8 and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Join M6 to M8 through narrow M7 straps. Each pair takes 20 of the 338 M7 tracks in its 21.6 um pitch (6%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 10.8
# M8 pairs stand every 5.4 um, because the M7 straps over the register files end at the macro edge and must meet M8 within the macro. M8 carries no signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4 -extend_to_boundary

# Connect the layers. The M6 to M7 and M8 to M9 cuts need wider pitches than pdngen picks, or the vias break the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 pins with M5 straps over each macro
# The straps stand every 1.08 um, with one supply pair on the macro's vertical centre line. Drop analysis feeds a macro's whole current in at its centre, and at a 2.16 um pitch the register files dropped 12 mV below the cells around them.
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set macro_strap_width 0.12
set macro_strap_pitch 1.08
set macro_strap_offset [expr {fmod($macro_width / 2 - $macro_strap_width / 2, $macro_strap_pitch)}]
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Carry the macro current up on M7 straps over each macro
# A pair stands every 2.16 um, with one pair at the centre line. With only the core's M7 straps, 21.6 um apart, the register-file current ran up to 10 um along M6, and that gave 10 to 11 mV of the 18 to 20 mV drop.
set macro_m7_width 0.544
set macro_m7_pitch 2.16
set macro_m7_offset [expr {fmod($macro_width / 2 - $macro_m7_width / 2, $macro_m7_pitch)}]
add_pdn_stripe -grid macros -layer M7 -width $macro_m7_width -spacing 0.096 -pitch $macro_m7_pitch -offset $macro_m7_offset
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
