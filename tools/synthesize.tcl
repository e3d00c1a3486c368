# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# DFFHQx4 has no scan twin, and the kit's x1p and xp sizes crowd the pins.
read_liberty -dont_use {DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names and their polarity, so the equivalence and sign-off checks pair
# them with the RTL, and the scan swap finds a twin for each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box [split $::env(SYNTH_BLACKBOXES)] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > [file join $report_dir synth_results.txt]
report_cell_usage -flat > [file join $report_dir synth_cells.txt]
report_estimate -path_count 20 > [file join $report_dir synth_estimate.txt]
report_checks -path_count 20 -group_path_count 5 > [file join $report_dir synth_paths.txt]
report_checks -unconstrained -format end > [file join $report_dir synth_unconstrained.txt]

write_netlist $netlist
