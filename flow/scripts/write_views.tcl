# BLOCK VIEWS
# The abstract and one corner's timing view are written in a session of their own.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# The view must not carry the driving cell of the block's own ports into every arc, since the
# top drives them with its own cells. The other constraints are read as they stand.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_block set_driving_cell

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER_NAME) $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
