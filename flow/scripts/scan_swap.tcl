# SCAN FLOP SWAP
# The flow's scan_replace does not work on this kit, so every plain flop is replaced here by the
# scan flop of the same drive and threshold. Both have only QN, so no output changes polarity.
# The reset synchronizers use asynchronously cleared flops, which have no scan twin and stay off
# the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive threshold]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"

# The swap replaced instances that the constraints name, and their exceptions went with them.
# Reading the constraints again binds them to the scan flops.
read_sdc $::env(PROJECT_SDC)
