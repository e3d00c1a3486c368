source [file join [file dirname [info script]] .. scripts write_netlist.tcl]

# CELL PLACES
# Centres in microns, with names as the netlist gives them and fill left out.
set places [open $::env(PLACES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} continue
  if {[string match {*FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $places [format "%s %.3f %.3f" [string map {\\ {}} [$inst getName]] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $places
