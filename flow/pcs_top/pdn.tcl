# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2, M5 and M6 stripes every 5.4 um for the top's own cells and the SRAMs' M4
# rails, M7 straps that also land on the lanes' M6 supply pins, and the M8 and M9 mesh that the
# bumps feed. With M5 and M6 every 10.8 um, M5 at 0.12 um, and 1.6 um straps every 25 um on M8
# and M9, the top dropped 4.5% at the SRAMs, about a third of it in M8 and M9 and a third in M5
# and M6. M8 and M9 now carry a strap of each rail every 10 um at the layers' widest 2 um, so
# that every 16 um bump pad covers two straps of its own rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 straps keep 45 nm between cuts, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# The M7 straps cross every lane and drop onto its M6 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pcs_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAMs' supply pins run across them on M4, under the top's M5 stripes.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
