# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

set block [ord::get_db_block]
set db [ord::get_db]

# Names are matched with their escapes taken out, as the patch list gives them. A new register
# of a bus gets its brackets escaped, as the released registers have them.
proc plain {name} { string map {\\ {}} $name }

set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} { error "ECO: no instance $name" }
  dict get $::inst_by_name $name
}

proc find_net {name} {
  if {![dict exists $::net_by_name $name]} { error "ECO: no net $name" }
  dict get $::net_by_name $name
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# RELEASED LAYOUT
# Masters, places and wire lengths of every cell and net, for the figures at the end.
set released_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set released_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set released_wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# PATCH LIST
set patch_lines {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} { lappend patch_lines $line }
}
close $channel

set patched_registers {}
set expected_dead {}
set loaded_nets {}
foreach line $patch_lines {
  switch [lindex $line 0] {
    data { lappend patched_registers [lindex $line 1] }
    register { lappend patched_registers [lindex $line 1] }
    dead { lappend expected_dead [lindex $line 1] }
    load { lappend loaded_nets [lindex $line 1] }
    plan { lassign [lrange $line 1 4] plan_added plan_removed plan_changed plan_gone }
  }
}
set plan_nets [expr {$plan_changed + $plan_gone}]
puts "ECO plan: $plan_added cells to add, $plan_removed dead cells to remove, 0 cells to move,\
  $plan_changed nets whose pins change, $plan_gone nets to remove, $plan_nets nets to reroute"

# TIMING FIGURES
# The worst setup and hold slack of the design, of the paths into the patched registers and of
# the paths through the released nets that take new loads, in each mode at SS and FF.
proc worst {delay scene args} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1 -sort_by_slack] 0]
  expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}
}

proc timing_figures {stage} {
  set data_pins {}
  foreach register $::patched_registers {
    if {[dict exists $::inst_by_name $register]} {
      lappend data_pins [get_pins [[find_inst $register] getName]/D]
    }
  }
  set driver_pins {}
  foreach name $::loaded_nets {
    set driver [[find_net $name] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend driver_pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
  foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
    set_mode $mode
    set figures {}
    foreach delay {max min} {
      lappend figures [worst $delay $scene] [worst $delay $scene -to $data_pins] [worst $delay $scene -through $driver_pins]
    }
    puts [format "ECO timing %-9s %-6s %-11s setup %8s patch %8s loaded %8s  hold %8s patch %8s loaded %8s" \
      $stage $mode $scene {*}$figures]
  }
  set_mode func
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_figures released

remove_fillers
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# NEW CELLS
# The patch list places each new cell beside the cells that it connects to. Each new register
# takes the clock net of the nearest register on its clock net in the patched synthesis.
set changed_nets {}
foreach line $patch_lines {
  switch [lindex $line 0] {
    net {
      set net [odb::dbNet_create $block [lindex $line 1]]
      dict set net_by_name [lindex $line 1] $net
    }
    cell - register {
      lassign $line kind name master_name x y neighbour
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "ECO: no master $master_name" }
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      dict set inst_by_name $name $inst
      set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
      set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      if {$kind eq "register"} {
        set clock [[[find_inst $neighbour] findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock
        puts "ECO: register $name on clock net [$clock getName] of $neighbour"
      }
    }
    pin {
      lassign $line kind name pin net_name
      set net [find_net $net_name]
      [[find_inst $name] findITerm $pin] connect $net
      dict set changed_nets [$net getName] $net
    }
  }
}

# DATA INPUTS
# Each changed register leaves its old data net for its new cone. The old net must be the one
# that the patch list was made from.
set old_data_nets {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "data"} continue
  lassign $line kind name new_net old_net
  set term [[find_inst $name] findITerm D]
  if {[plain [[$term getNet] getName]] ne $old_net} {
    error "ECO: $name/D is on [[$term getNet] getName], not $old_net"
  }
  lappend old_data_nets [$term getNet]
  dict set changed_nets [[$term getNet] getName] [$term getNet]
  $term disconnect
  $term connect [find_net $new_net]
  dict set changed_nets [[find_net $new_net] getName] [find_net $new_net]
}

# DEAD GATES
# The old cones are walked back from the old data nets to registers, blocks, ports and the
# clock network. Cells of them that drive nothing are removed until none is left.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { return 1 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set cone {}
set stack $old_data_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set inst [driver_of $net]
  if {$inst eq "" || [dict exists $cone [$inst getName]] || [stops_cone $inst]} continue
  dict set cone [$inst getName] $inst
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend stack [$term getNet] }
  }
}

proc drives_nothing {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $cone {
    if {![drives_nothing $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed_nets [$net getName] $net
    }
    lappend removed [plain $name]
    dict unset cone $name
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}

set dead_nets 0
dict for {name net} $changed_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
if {[lsort $removed] ne [lsort $expected_dead]} {
  error "ECO: the sweep removed [llength $removed] cells, the plan expected [llength $expected_dead]"
}
puts "ECO: [llength $removed] dead cells removed, $dead_nets nets removed"

# PLACEMENT
# Only new and repaired cells move. Every other cell is locked while the rows are legalized.
proc lock_released {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::released_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_released]
detailed_placement
unlock $locked
foreach line $patch_lines {
  if {[lindex $line 0] ni {cell register}} continue
  lassign $line kind name master_name x y
  set box [[find_inst $name] getBBox]
  set shift [expr {abs([ord::dbu_to_microns [$box xCenter]] - $x) + abs([ord::dbu_to_microns [$box yCenter]] - $y)}]
  if {$shift > 10.0} { puts "ECO: $name placed [format %.1f $shift] um from its planned place" }
}
timing_figures patched

# REPAIR
# A repair may change only the cells that the ECO added and the nets whose pins changed. Every
# other cell and net is kept as it is and locked, so that nothing else of the released layout
# moves or changes size. Cells that a repair adds, resizes or moves join the ECO's cells, and
# their nets the changed nets.
proc new_cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::released_cells [$inst getName]] && ![is_fill $inst]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $states
}

proc repair_changes {} {
  set before [new_cell_states]
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::changed_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  set locked [lock_released]

  repair_design -slew_margin 20 -cap_margin 20
  set_mode shift
  repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
  set_mode func
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  detailed_placement

  unlock $locked
  foreach object $kept {
    $object setDoNotTouch 0
  }
  check_placement -verbose
  set after [new_cell_states]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach term [[$::block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set ::changed_nets [$net getName] $net
      dict set touched [$net getName] $net
    }
  }
  puts "ECO: repair added [expr {[dict size $after] - [dict size $before]}] cells, [dict size $touched] nets touched"
  return $touched
}

# ROUTING
# The router moves the wires of neighbours to make way for new ones, and rerouted about 500 nets
# around the first patch. During the route, every routed net outside the change is turned into a
# special net whose shapes are copies of its wires, and its own wire is set aside. Nets with M2
# or V1 over a new cell stay free, because the new pins need access there.
proc over_new_cell {free_boxes bucket x1 y1 x2 y2} {
  for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
      if {![dict exists $free_boxes "$column $row"]} continue
      foreach box [dict get $free_boxes "$column $row"] {
        lassign $box left bottom right top
        if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} { return 1 }
      }
    }
  }
  return 0
}

proc route_changes {nets} {
  set unwired 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO: wires of $unwired of [dict size $nets] changed nets removed"
  global_route -end_incremental

  set halo [ord::microns_to_dbu 0.1]
  set bucket [ord::microns_to_dbu 5]
  set free_boxes {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_cells [$inst getName]] || [is_fill $inst]} continue
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $corners x1 y1 x2 y2
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        dict lappend free_boxes "$column $row" $corners
      }
    }
  }

  set held {}
  set free 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
    set copies {}
    set near 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
        lappend copies [list $via {*}[$shape getViaXY]]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend copies [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$layer in {M1 M2 V1} && [over_new_cell $free_boxes $bucket [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
    if {$near} {
      incr free
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach copy $copies {
      odb::dbSBox_create $special {*}$copy NONE
    }
    $net setSpecial
    $wire detach
    lappend held [list $net $wire]
  }
  puts "ECO: [llength $held] routed nets held, $free nets over new cells left free"

  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(ECO_TOP_LAYER) -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt

  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# FIRST ROUND
# Wires go from the nets whose pins changed: those of every new or repaired cell, the old data
# nets and the inputs of the removed cells.
repair_changes
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]] || [is_fill $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
route_changes $changed_nets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_figures routed

# SECOND ROUND
# The held wires lead new nets round them, so the routed slack can fall below the estimate. A
# second repair on extracted wires mends what misses, and only its changes are routed again.
set missed 0
foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast} {
  set_mode $mode
  foreach delay {max min} {
    set slack [worst $delay $scene]
    if {$slack ne "-" && $slack < 0.0} { set missed 1 }
  }
}
set_mode func
if {$missed} {
  global_route -start_incremental
  set touched [repair_changes]
  route_changes $touched
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  timing_figures rerouted
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_figures final

set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $released_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $released_cells $name] master_name x y
  if {[[$inst getMaster] getName] ne $master_name} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
set removed_cells 0
dict for {name record} $released_cells {
  if {![dict exists $present $name]} { incr removed_cells }
}

# A net counts as rerouted where its wire length changed, or where it is new or gone.
set rerouted 0
set present_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  dict set present_nets [$net getName] 1
  if {![dict exists $released_wires [$net getName]] || [dict get $released_wires [$net getName]] != $length} {
    incr rerouted
  }
}
dict for {name length} $released_wires {
  if {![dict exists $present_nets $name]} { incr rerouted }
}
puts "ECO plan:   $plan_added cells added, $plan_removed removed, 0 resized, 0 moved, $plan_nets nets rerouted"
puts "ECO result: $added cells added, $removed_cells removed, $resized resized, $moved moved, $rerouted nets rerouted"

write_db $::env(ECO_OUTPUT)
