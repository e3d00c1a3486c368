read_db $::env(ODB)
set block [ord::get_db_block]

# Ports listed in DROP_PORTS are taken off, for a comparison with RTL in which they carry no
# function yet.
foreach pattern $::env(DROP_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      odb::dbBTerm_destroy $port
    }
  }
}
write_verilog $::env(NETLIST)
