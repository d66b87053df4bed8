# Flow checks that stop a stage

# Reads an SDC in which every object query must match something
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::strict_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Every timing endpoint has a constraint
proc check_constrained {report} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
  }
  set handle [open $report w]
  puts $handle $text
  close $handle
  if {[regexp {(?i)unconstrained|no clock|no input delay|loop} $text]} {
    error "check_setup reports problems, see $report"
  }
  puts "check_setup clean"
}

# Macros inside the core, on the grid, fixed and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  puts "macros legal: [expr {[llength $boxes] / 2}]"
}

# Every supply pin on its net, and each supply net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set signal [[$iterm getMTerm] getSigType]
      if {$signal ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $signal} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies connected"
}
