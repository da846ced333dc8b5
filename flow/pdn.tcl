# Power grid: rails, M5 and M6 straps over rows and macros, M8 and M9 straps as the supply pins

set input_db $::env(FLOW_RESULTS)/2_1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rows and logic band
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 are sized for 2% of static drop at the logic band's density (about 3.2 W/mm2),
# fed where the chip grid crosses the M9 straps. They carry no signal. M6 and M8 both run
# east-west, so narrow M7 straps under the M9 straps complete the via stack between them.
# Each rail has an M9 strap every 14.88 um from 3 um inside the core, 12 per rail, so that the
# port register columns at the west and east edges are within 10.5 um of both rails. At a 16 um
# pitch the last VSS strap stood 13.6 um from the east edge, which dropped 1.92%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 6.896 -pitch 14.88 -offset 3.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 5.84 -pitch 14.88 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rule deck spaces V6 and V7 cuts further apart than the via generator does, and V8
# cuts at 57 nm, so each connection above M6 gets its own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M4 supply pins to M5 straps that stay clear of the macro edges
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains Core
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
