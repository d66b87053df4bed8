# Functional ECO on the routed top: the patch that flow/eco_gates.py wrote is
# built into the base database, placed beside its fan-in, routed, repaired
# and filled, with every base cell held in place. ECO names the revision.

source flow/common/setup.tcl

# The ECO runs beside other work
set_thread_count 4

set eco $::env(ECO)
set eco_dir [file join build $eco]
set report_dir [file join $eco_dir final]
set scan_dir [file join $eco_dir scan]
file mkdir $report_dir $scan_dir

read_db build/top/final.odb
set ::clock_tree_built 1
read_timing_setup
set_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Cell budget of the ECO: cells added or moved, against the base
set cell_budget 300

# How the new cells are spread before legal placement. Timing-driven global
# placement buffers the cones as it spreads them, which a patch that reads
# the base beside its loads does not need: ECO_SPREAD=wirelength spreads it
# by wire length alone and leaves the buffers to repair.
set spread_mode [expr {[info exists ::env(ECO_SPREAD)] ? $::env(ECO_SPREAD) : "timing"}]
if {$spread_mode ni {timing wirelength}} {
  error "ECO_SPREAD is timing or wirelength, not $spread_mode"
}

# How repair may change base cells: any size (the default), or with
# ECO_REPAIR=lean only another threshold voltage, since a larger base cell
# is moved when the rows are legalized; lean also runs electrical repair
# only where a limit is missed
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "size"}]
if {$repair_mode ni {size lean}} {
  error "ECO_REPAIR is size or lean, not $repair_mode"
}

# Timing figures

# The allocation loop runs from the free pool's registers back to them
proc loop_slack {} {
  set registers [get_cells -filter is_sequential u_alloc.u_free_pool.*]
  set path [find_timing_paths -from $registers -to $registers -path_delay max -scene SS -group_path_count 1]
  return [format %.1f [get_property $path slack]]
}

proc timing_figures {} {
  set figures [dict create loop_setup_SS_ps [loop_slack]]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    dict set figures setup_${corner}_ps [picoseconds [sta::worst_slack_scene $scene max]]
    dict set figures hold_${corner}_ps [picoseconds [sta::worst_slack_scene $scene min]]
  }
  return $figures
}

proc read_parasitics {spef} {
  global timing_corners
  foreach view_corner $timing_corners {
    read_spef -corner $view_corner $spef
  }
}

proc extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_parasitics $spef
}

# Base timing, from the base's own parasitics
foreach view_corner $timing_corners {
  read_spef -corner $view_corner build/top/final_$view_corner.spef
}
set base_timing [timing_figures]
puts "base: [join [lmap {key value} $base_timing {string cat $key=$value}] {, }]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir base_setup.rpt]

# Database helpers

# Place, master and orientation of every cell, and the pins of every
# signal net, to find what an edit changed. Places are those of the DEF: a
# cell's origin shifts when it is resized in a flipped orientation, although
# the cell stays where it was.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins changed or whose cells moved since the snapshots
proc changed_nets {places pins} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name]} {
      dict set changed $name $net
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[lsort $names] ne [dict get $pins $name]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Their wires go, so that the router draws them again
proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "wires cleared on [llength $nets] nets"
}

# Every base cell that kept its size is locked while the placers run, so
# that only new and resized cells move. With spread set, the new cells are
# first spread by global placement from where they stand, since a cone
# placed on its fan-in would pile up on a few rows. The spread is timing
# driven: the cones cross the south strip between logic that the base
# placed some 230 um apart, and by wire length alone they zigzag across it.
proc lock_base {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    # A base cell swapped to another threshold voltage keeps its footprint,
    # and stays locked like an unchanged one; only a cell that grew may move
    set base_master [[ord::get_db] findMaster [lindex [dict get $places $name] 0]]
    set master [$inst getMaster]
    if {[$base_master getWidth] != [$master getWidth] || [$base_master getHeight] != [$master getHeight]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc place_new_cells {places {spread {}}} {
  global place_density spread_mode
  set locked [lock_base $places]
  if {[llength $spread]} {
    # Timing-driven placement may take out or replace buffers among the new
    # cells, so they are found again by name afterwards
    set names [lmap inst $spread {$inst getName}]
    if {$spread_mode eq "timing"} {
      # Its own repair passes keep no buffers: on the release 1.1 base they
      # left some 300 buffers on base nets beside the patch, over the cell
      # budget, and the repair on the extracted routes below adds what the
      # patch really needs
      global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
    } else {
      global_placement -incremental -density $place_density
    }
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} continue
      set place [feeds_base $inst $places]
      if {[llength $place]} {
        $inst setLocation {*}$place
      }
    }
  }
  # New cells keep a site free on each side: a cone placed on its fan-in
  # crowds a few rows, and the router then leaves shorts there
  set new_insts [lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set inst
  }]
  if {[llength $new_insts]} {
    set_placement_padding -instances $new_insts -left 1 -right 1
  }
  detailed_placement
  if {[llength $new_insts]} {
    set_placement_padding -instances $new_insts -left 0 -right 0
  }
  unlock $locked
}

# Mean place of the base cells that a new cell drives, if any: a cell that
# hands the ECO's function to the base stands beside its loads, where the
# base had its own driver
proc feeds_base {inst places} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[$load isOutputSignal] || ![dict exists $places [$other getName]]} continue
      lassign [pin_place $load] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc route_changes {places pins} {
  global route_dir
  clear_wires [changed_nets $places $pins]
  global_route -end_incremental
  set report [file join $route_dir drc.rpt]
  detailed_route -output_drc $report -verbose 1
  # Where violations stay, the nets that they touch lose their wires and
  # are routed again, twice at most
  for {set round 1} {$round <= 2} {incr round} {
    set nets [drc_nets $report]
    if {![llength $nets]} break
    puts "route: [llength $nets] nets in violations are routed again (round $round)"
    global_route -start_incremental
    clear_wires $nets
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
  }
}

# Nets named in the router's violation report
proc drc_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [[ord::get_db_block] findNet [string range $word 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that a chain of buffers starts from
proc unbuffered {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Net of a patch reference: port:NAME, or pin:INSTANCE:PIN for an output
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    # An input is read behind its port buffer
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return [pin_net $inst $pin]
}

proc find_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "patch: no pin $name/$pin"
  }
  return [$inst findITerm $pin]
}

# The clock gate output or port that feeds a clock net through the tree
proc clock_source {net} {
  set net [unbuffered $net]
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  return "pin:[$driver getName]:GCLK"
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [clock_source $net]
    if {[string match port:* $source]} {
      return [string range $source 5 end]
    }
    if {$source eq ""} break
    set net [[find_pin [lindex [split $source :] 1] CLK] getNet]
  }
  error "no clock port behind [$net getName]"
}

# Scan flops and their clock sources
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
proc nearest_flop {x y flops} {
  set nearest ""
  set best 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# Where a pin stands: a block's pin can lie far from the block's origin
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the placed cells and ports that drive a cell's inputs, or
# with loads set, that its outputs drive
proc connected_place {inst loads} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {$loads != [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isOutputSignal] == $loads} continue
      if {[$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [pin_place $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set route_dir [file join $eco_dir route]
file mkdir $route_dir
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The frozen base
remove_fillers
set base_places [cell_places]
set base_pins [net_pins]

global_route -start_incremental

# Patch
set records {}
set handle [open [file join $eco_dir patch.txt]]
while {[gets $handle line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend records [split $line " "]
  }
}
close $handle

set twins [dict create {*}$kit_scan_twins]
set new_names {}
set new_flops {}
set removed_flops {}
set loosened {}
set rewired 0
foreach record $records {
  set arguments [lassign $record kind]
  switch $kind {
    cell {
      lassign $arguments name master
      odb::dbInst_create $block [$db findMaster $master] $name
      lappend new_names $name
    }
    flop {
      # Every new flop is a scan flop, like those of the base
      lassign $arguments name master clock
      odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name
      lappend new_names $name
      dict set new_flops $name $clock
    }
    connect {
      lassign $arguments name pin reference
      [find_pin $name $pin] connect [reference_net $reference]
    }
    rewire {
      # A pin already on the wanted net, or behind buffers on it, stays
      lassign $arguments name pin reference
      set iterm [find_pin $name $pin]
      set wanted [reference_net $reference]
      set current [$iterm getNet]
      if {$current ne "NULL"} {
        if {[unbuffered $current] eq [unbuffered $wanted]} continue
        lappend loosened [$current getName]
        $iterm disconnect
      }
      $iterm connect $wanted
      incr rewired
    }
    insert {
      # A new gate goes in front of a load, on the net that the load is on
      lassign $arguments name pin load load_pin
      set iterm [find_pin $load $load_pin]
      set current [$iterm getNet]
      [find_pin $name $pin] connect $current
      $iterm disconnect
      $iterm connect [reference_net pin:$name:Y]
      incr rewired
    }
    drive {
      # A base net takes a new driver: its loads, buffers and ports move to
      # the new source, and the old driver is left without a load
      lassign $arguments target reference
      set old_net [reference_net $target]
      set new_net [reference_net $reference]
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
      foreach bterm [$old_net getBTerms] {
        $bterm disconnect
        $bterm connect $new_net
      }
      lappend loosened [$old_net getName]
      incr rewired
    }
    port {
      # An output takes its new function at its port buffer
      lassign $arguments name reference
      set net [[$block findBTerm $name] getNet]
      set wanted [reference_net $reference]
      if {[unbuffered $net] eq [unbuffered $wanted]} continue
      set buffer [driver_of $net]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "patch: output $name has no port buffer"
      }
      set iterm [$buffer findITerm A]
      lappend loosened [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $wanted
      incr rewired
    }
    clock {
      error "patch: [lindex $arguments 0] changes its clock; an ECO keeps the base's clocks"
    }
    remove {
      lappend removed_flops [lindex $arguments 0]
    }
    default {
      error "patch: unknown record $kind"
    }
  }
}
puts "patch: [llength $new_names] new cells, [dict size $new_flops] of them flops, $rewired pins set again"

# Registers that the ECO takes out leave their scan chain first
set chains {}
set chain_order {}
set handle [open build/top/scan/chains.txt]
while {[gets $handle line] >= 0} {
  if {[string match "chain *" $line]} {
    lassign $line - port clock
    lappend chain_order $port
    dict set chains $port clock $clock
    dict set chains $port flops {}
  } elseif {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    dict with chains $port {
      lappend flops [string trim $line]
    }
  }
}
close $handle

foreach name $removed_flops {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set next ""
  foreach iterm [[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "patch: $name ends a scan chain"
  }
  $next disconnect
  $next connect $scan_in
  lappend loosened [[[$inst findITerm QN] getNet] getName] [$scan_in getName]
  foreach port $chain_order {
    dict with chains $port {
      set flops [lsearch -all -inline -exact -not $flops $name]
    }
  }
  odb::dbInst_destroy $inst
}

# Base cells left without a load go, and then the cells that fed only them
set removed_cells $removed_flops
while {[llength $loosened]} {
  set name [lindex $loosened end]
  set loosened [lrange $loosened 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > ($driver ne "")} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
  set inputs {}
  set outputs {}
  set loaded 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]]} {
        set loaded 1
      }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {$loaded} continue
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend loosened {*}$inputs
}
puts "patch: [llength $removed_cells] base cells removed"

# A new cell can be left dead too, where the base gate that it fed went
set new_cells [lmap name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]

# New cells beside their fan-in, or beside their loads where no input is
# placed yet, as the cones fill in
set unplaced $new_cells
set loads 0
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set place [connected_place $inst $loads]
    if {![llength $place]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    if {$loads} {
      error "patch: [llength $waiting] new cells connect to nothing placed"
    }
    set loads 1
  } else {
    set loads 0
  }
  set unplaced $waiting
}

# New flops: clock from the nearest base flop on the same clock source,
# scan enable from the nearest base flop, and into the scan chain of their
# clock just ahead of the nearest chain flop
set flops_by_source {}
foreach inst $scan_flops {
  dict lappend flops_by_source [clock_source [[$inst findITerm CLK] getNet]] $inst
}
dict for {name clock} $new_flops {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {![dict exists $flops_by_source $clock]} {
    error "patch: $name is clocked from $clock, which clocks no base flop"
  }
  set neighbour [nearest_flop $x $y [dict get $flops_by_source $clock]]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  # The scan enable tree is kept from repair, so its leaf net is opened
  # for the one new pin
  set enable [[$neighbour findITerm SE] getNet]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch 1

  set port [clock_port [[$inst findITerm CLK] getNet]]
  set members {}
  foreach chain $chain_order {
    if {[dict get $chains $chain clock] eq $port} {
      foreach member [dict get $chains $chain flops] {
        lappend members [$block findInst $member]
      }
    }
  }
  set next [nearest_flop $x $y $members]
  set scan_in [$next findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $previous
  $scan_in connect [pin_net $inst QN]
  foreach chain $chain_order {
    dict with chains $chain {
      set position [lsearch -exact $flops [$next getName]]
      if {$position >= 0} {
        set flops [linsert $flops $position $name]
      }
    }
  }
}
global_connect

# Chain record, as the scan step writes it
set handle [open [file join $scan_dir chains.txt] w]
puts $handle "# chain clock length scan_out_inverted"
foreach chain $chain_order {
  set flops [dict get $chains $chain flops]
  puts $handle "chain $chain [dict get $chains $chain clock] [llength $flops] [expr {[llength $flops] % 2}]"
  foreach name $flops {
    puts $handle "  $name"
  }
}
close $handle

# Legal rows, then routes for the nets that changed
place_new_cells $base_places $new_cells
route_changes $base_places $base_pins
extract [file join $route_dir patch.spef]
set patch_timing [timing_figures]
puts "patched: [join [lmap {key value} $patch_timing {string cat $key=$value}] {, }]"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir patch_setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $report_dir patch_hold.rpt]

# Repair on the extracted routes. Buffers, sizes and threshold swaps only:
# no base cell is moved, cloned or taken out. Electrical repair would also
# buffer thousands of base nets against coupling (as the route stage notes),
# so it sees only the nets that the ECO changed; the others are held.
set places [cell_places]
set pins [net_pins]
set held {}
set changed [lmap net [changed_nets $base_places $base_pins] {$net getName}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $changed} continue
  $net setDoNotTouch 1
  lappend held $net
}
global_route -start_incremental
if {$repair_mode eq "lean"} {
  # Electrical repair also buffers nets against coupling, which no limit
  # asks for (as the route stage notes), so it runs only on a real miss
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "repair: $electrical slew, load and fanout misses"
  if {$electrical} {
    repair_design
  }
} else {
  repair_design
}
foreach net $held {
  $net setDoNotTouch 0
}

# The base meets hold with little to spare at FF, and a margin above that
# would pad thousands of base paths, so hold is repaired to its own limit
# of 0 here (a hair below, which leaves the ends that already meet it)
proc repair_setup {} {
  global repair_mode routed_setup_margin base_places
  set block [ord::get_db_block]
  if {$repair_mode eq "lean"} {
    # Base cells change only their threshold voltage, which keeps their
    # footprint and place; the ECO's own cells are then sized and buffered
    repair_timing -setup -setup_margin $routed_setup_margin -sequence vt_swap
    set base_insts [lmap inst [$block getInsts] {
      if {![dict exists $base_places [$inst getName]] || [$inst isDoNotTouch]} continue
      set inst
    }]
    foreach inst $base_insts {
      $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    foreach inst $base_insts {
      $inst setDoNotTouch 0
    }
  } else {
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
}
repair_setup
repair_timing -hold -hold_margin -0.01
place_new_cells $base_places
route_changes $places $pins

# The repair saw the first routes of the patch, and the cells that it sized
# are routed anew, so setup is read again on the new routes and repaired
# there while it misses, twice at most (ECO 2 on the release 1.1 base read
# -1.9 ps after one round)
for {set round 1} {$round <= 2} {incr round} {
  extract [file join $route_dir repair_$round.spef]
  set worst [picoseconds [sta::worst_slack_scene [sta::find_scene SS] max]]
  if {$worst >= 0} break
  puts "repair: setup $worst ps on the new routes, round $round"
  set places [cell_places]
  set pins [net_pins]
  global_route -start_incremental
  repair_setup
  repair_timing -hold -hold_margin -0.01
  place_new_cells $base_places
  route_changes $places $pins
}
check_antennas -report_file [file join $route_dir antenna.rpt]

# What the ECO changed against the base
set added {}
set resized {}
set moved {}
set final_places [cell_places]
dict for {name entry} $final_places {
  if {![dict exists $base_places $name]} {
    lappend added $name
    continue
  }
  set base_entry [dict get $base_places $name]
  if {[lindex $entry 0] ne [lindex $base_entry 0]} {
    lappend resized $name
  }
  if {[lrange $entry 1 end] ne [lrange $base_entry 1 end]} {
    lappend moved $name
  }
}
set removed [lmap name $removed_cells {
  if {![dict exists $base_places $name]} continue
  set name
}]
set counts [dict create cells_added [llength $added] cells_removed [llength $removed] \
  cells_resized [llength $resized] cells_moved [llength $moved]]
puts "eco: [join [lmap {key value} $counts {string cat $key=$value}] {, }]"
set handle [open [file join $report_dir changes.txt] w]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $handle "$label $name"
  }
}
close $handle
# Sign-off holds the ECO to its budget; the layout is still written, so
# that every other check can run on it
if {[llength $added] + [llength $moved] > $cell_budget} {
  puts "eco: [llength $added] cells added and [llength $moved] moved, over the budget of $cell_budget"
}

# Fill, checks, and the database, DEF and netlist before extraction
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
check_supplies
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
write_verilog [file join $eco_dir final.v]

# Parasitics by corner, from the one set of extraction rules
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach view_corner $::env(SPEF_CORNERS) {
  write_spef [file join $eco_dir final_$view_corner.spef]
}
foreach view_corner $timing_corners {
  read_spef -corner $view_corner [file join $eco_dir final_$view_corner.spef]
}

# Routed timing and figures
set eco_timing [timing_figures]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $report_dir hold.rpt]
set loop_registers [get_cells -filter is_sequential u_alloc.u_free_pool.*]
report_checks -from $loop_registers -to $loop_registers -path_delay max -scenes SS -fields {slew cap fanout} \
  -digits 1 > [file join $report_dir loop_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
report_clock_skew -digits 1 > [file join $report_dir skew.rpt]
report_design_area > [file join $report_dir area.rpt]
detailed_route -check_only -output_drc [file join $report_dir drc.rpt] -verbose 0
write_figures final [file join $report_dir figures.json]

set handle [open [file join $report_dir eco.json] w]
set lines {}
foreach {stage figures} [list base $base_timing patched $patch_timing final $eco_timing] {
  dict for {key value} $figures {
    lappend lines [format {  "%s_%s": %s} $stage $key $value]
  }
}
dict for {key value} $counts {
  lappend lines [format {  "%s": %s} $key $value]
}
puts $handle "\{\n[join $lines ",\n"]\n\}"
close $handle
puts "base:  [join [lmap {key value} $base_timing {string cat $key=$value}] {, }]"
puts "final: [join [lmap {key value} $eco_timing {string cat $key=$value}] {, }]"
