# Floorplan procedures shared by the levels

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
