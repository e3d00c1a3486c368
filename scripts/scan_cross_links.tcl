read_db $::env(ODB)
set block [ord::get_db_block]

# FLOPS BY POSITION
# LINKS names two links as chain:position pairs, where position counts the flops from scan_in
# as the chain listing does. The scan inputs of the two flops are exchanged, so that each chain
# continues on the other's tail.
set listing [open $::env(LISTING)]
set flop_at [dict create]
while {[gets $listing line] >= 0} {
  regexp {^(\d+) (\d+) \d (.*)$} $line -> port position name
  dict set flop_at $port:$position $name
}
close $listing

set flops {}
foreach link $::env(LINKS) {
  if {![dict exists $flop_at $link]} {
    error "Scan link $link is not in the chain listing"
  }
  set name [dict get $flop_at $link]
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "Scan link $link: no instance $name"
  }
  lappend flops $flop
}
if {[llength $flops] != 2} {
  error "LINKS must name exactly two links"
}

# CROSS
lassign $flops first second
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "Scan links crossed: [$first getName] now on [$second_net getName], [$second getName] on [$first_net getName]"

write_verilog $::env(NETLIST)
