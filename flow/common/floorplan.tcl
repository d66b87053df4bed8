# Floorplan procedures shared by the levels

# Rounds a length to the nearest multiple of a grid
proc snap {length grid} {
  return [expr {round($length / $grid) * $grid}]
}

# A block's die from its area at the final stage: the cells' measured area
# and the macros' area from their views, at the utilization target, with the
# core's aspect and margin; the height in whole rows
proc size_die_from_area {} {
  global final_cell_area utilization_target core_aspect core_margin \
    die_width die_height die_width_grid row_height macro_masters
  set macro_area 0.0
  foreach inst [find_instances $macro_masters] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {($final_cell_area + $macro_area) * 100.0 / $utilization_target}]
  set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [snap [expr {$core_area / $core_height + 2 * $core_margin}] $die_width_grid]
  set core_width [expr {$die_width - 2 * $core_margin}]
  puts [format "die %.3f x %.3f um (%.1f um2): cells %.1f um2 and macros %.1f um2 fill %.1f%% of a %.3f x %.3f um core" \
    $die_width $die_height [expr {$die_width * $die_height}] $final_cell_area $macro_area \
    [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height]
}

# Die and core with rows, and the kit's routing tracks
proc make_die {} {
  global die_width die_height core_margin kit_site kit_tracks_file
  set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area $core_box -site $kit_site
  source $kit_tracks_file
  set_layers
}

# Bits of the named ports, lowest bit first, in the order given
proc port_bits {buses} {
  set bits {}
  foreach bus $buses {
    set indexed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      if {[regsub {\[\d+\]$} $name {}] eq $bus} {
        lappend indexed [list $bit $name]
      }
    }
    if {![llength $indexed]} {
      error "no port named $bus"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spreads pins evenly over a stretch of one edge, on the layer's tracks
proc spread_pins {pins edge from to layer} {
  global die_width die_height
  set count [llength $pins]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0.0] }
      west { set location [list 0.0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Taps at the ends of every row and within reach inside it
proc insert_taps {} {
  global kit_tap_cell macro_halo
  tapcell -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Supply nets on every cell and macro
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
