# =============================================================================
# pdn.tcl                  Top power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps for the strip and channels; an M7 to M9 mesh over
# the whole die, fed from bumps on M9. M8 and M9 carry only power. The deck
# limits their straps to 2 um and asks 1 um between long edges, so 2 um
# straps at 1 um spacing are the densest legal mesh.
# The rows in the 10 um between two staging macros' halos cross three or four
# M5 strap pairs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.8
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 3.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 supply pins meet M7 straps. The top routes no signals
# over the slices, so M7 is dense there and spreads current towards the
# bumps south of the strip.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rce_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.3
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

# Staging and queue macros: M5 straps at a fifth of the core pitch cross
# their M4 rails, so that every rail has several M4-M5 vias near its middle
# and the macro current reaches M6 over many straps
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Over the staging row, M8 carried most of the loss in run 010, spreading the
# macros' current sideways to the bumps. M6 straps at twice the core density
# over the macros share that spreading and feed the M7 straps at more points.
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
