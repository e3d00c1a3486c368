# REPEATERS FOR THE ECO
# The repeaters keep their count and places, but the ECO may size one whose segment breaks the
# slew limit on extracted parasitics (two pins at SS in R50), so their cells and wires leave
# dont_touch here.
read_db $::env(ODB)
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match pass_repeater* [$inst getName]]} continue
  $inst setDoNotTouch 0
  [[$inst findITerm Y] getNet] setDoNotTouch 0
  incr released
}
if {$released == 0} {
  error "Repeaters: no pass_repeater cell in $::env(ODB)"
}
puts "Repeaters: $released released for the ECO"
write_db $::env(RELEASED_ODB)
