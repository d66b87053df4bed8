# Clock tree, then setup and hold repair against the tree's own arrival

source flow/common/setup.tcl
read_db [file join $build_dir place.odb]
read_timing_setup

set cts_dir [file join $build_dir cts]
file mkdir $cts_dir
set block [ord::get_db_block]

# Port buffers
# Setup repair at placement takes out the buffer of an input whose path is
# short of time, as the reset's is, and every input that switches needs a
# buffer or an inverter, so such an input gets its buffer back here
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_master [[ord::get_db] findMaster $kit_port_buffer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports || $name eq "scan_en"} continue
  set loads [$net getITerms]
  set buffered 0
  foreach iterm $loads {
    if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || ![llength $loads]} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$label"]
  set branch [odb::dbNet_create $block "port_buffer_${label}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "$name: port buffer restored"
}

# Clock wires run on M5, whose resistance is far below the platform's
# average, so the tree is sized for that
set_wire_rc -clock -layer $clock_estimate_layer

# Macro clock pins
# The tree builder would give the macros a tree of their own, balanced
# against their internal insertion delay, which clocks them well ahead of
# the flops. They come off the clock net here and go onto the register tree
# after it is built.
set macro_clocks {}
foreach inst [find_instances $macro_masters] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -no_inverters -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size

# Leaf buffers of the tree: those that drive register clock pins
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        dict set leaves [$driver getName] $driver
      }
    }
  }
  return [dict values $leaves]
}

# Whether a clock net reaches back to the root net through buffers alone,
# with no clock gate on the way
proc fed_through_buffers {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Macro clock buffers
# A macro clock pin loads as much as a whole leaf of flops, so each macro
# gets a buffer of its own beside its pins, fed from the net that feeds the
# nearest ungated leaf buffer. The macro is then clocked at the flops' level
# of the tree, and never behind a clock gate.
set leaves [leaf_buffers]
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set index 0
foreach {iterm old_net} $macro_clocks {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  dict lappend macro_pins [$macro getName] $iterm
  dict set macro_places [$macro getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set macro_roots [$macro getName] $old_net
}
dict for {name pins} $macro_pins {
  lassign [dict get $macro_places $name] pin_x pin_y
  set root [dict get $macro_roots $name]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    if {![fed_through_buffers [[$leaf findITerm A] getNet] $root]} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the clock tree near $name"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "$name: clock from [$feed getName] through [$buffer getName]"
  incr index
}
global_connect
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_timing_setup
report_clock_skew -digits 1 > [file join $cts_dir skew_built.rpt]

# Electrical repair
estimate_parasitics -placement
repair_design

# Scan enable slew
# Case analysis holds the enable constant, so repair sees no slew on its
# tree. For one more pass the case analysis is lifted and the tree opened to
# repair, and long branches get buffers; then the tree is closed again.
proc enable_tree {net} {
  set objects [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set branch [[$inst findITerm Y] getNet]
    if {$branch ne "NULL"} {
      lappend objects $inst {*}[enable_tree $branch]
    }
  }
  return $objects
}
set enable_net [[$block findBTerm scan_en] getNet]
foreach object [lrange [enable_tree $enable_net] 1 end] {
  $object setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach object [lrange [enable_tree $enable_net] 1 end] {
  $object setDoNotTouch 1
}

# Setup and hold at both corners, then legal rows
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

write_checkpoint_files cts

# Reports
estimate_parasitics -placement
report_cts -out_file [file join $cts_dir cts.rpt]
report_clock_skew -digits 1 > [file join $cts_dir skew.rpt]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $cts_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $cts_dir hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $cts_dir electrical.rpt]
report_design_area > [file join $cts_dir area.rpt]
write_figures cts [file join $cts_dir figures.json]
