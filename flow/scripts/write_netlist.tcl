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

# Fill, decap, tap and end cap cells carry no function and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] \
        || [string match {TAPCELL*} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
