# Top power grid: rails and M5/M6 straps in the top's own area, M7 straps
# over everything, and an M8/M9 mesh over the whole die
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage floorplan slow
set_upper_layer_rc

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells of the strip and the bay, as in the tile. pdngen's
# default via arrays break the via spacing rules from M6 up, hence the cut
# pitches.
# Each tile draws about 90 mA over its 20,000 um2 through its M6 pins, so
# the layers above carry the whole cluster's current. The M7 straps take a
# fifth of M7, which over the tiles carries nothing else, and M8 and M9,
# which carry no signals, are as dense as the spacing rule for wide metal
# allows at a 1.6 um width (44%; the deck caps them at 2 um). In the third
# pass, with M7 at a 10.8 um pitch and M8/M9 at 21.6 um, the current
# spreading from the bumps along single M9 and M8 straps gave 4.6% (VDD)
# and 6.7% (VSS) of drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles. Their M6 supply pins meet the M7 straps above them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells npu_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Weight store. Its M4 supply bars are reached from the M5 straps.
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid store -layers {M4 M5}

pdngen

save_stage pdn
