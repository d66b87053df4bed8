# Stage figures for the run records: timing by corner, cells, area, wire

proc share {part whole} {
  expr {$whole ? round(1000.0 * $part / $whole) / 10.0 : 0.0}
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc write_figures {stage file} {
  global timing_corners
  set block [ord::get_db_block]
  set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
      continue
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}
              || [string match TAPCELL* [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }

  set figures [dict create stage $stage \
    setup_wns_ps [picoseconds [sta::worst_slack_cmd max]] \
    setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]] \
    hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]]
  if {[llength $timing_corners] > 1} {
    foreach corner $timing_corners {
      set scene [sta::find_scene $corner]
      dict set figures setup_wns_${corner}_ps [picoseconds [sta::worst_slack_scene $scene max]]
      dict set figures setup_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]
      dict set figures hold_wns_${corner}_ps [picoseconds [sta::worst_slack_scene $scene min]]
      dict set figures hold_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]
    }
  }
  dict set figures cells $cells
  dict set figures slvt_cells $slvt
  dict set figures slvt_pct [share $slvt $cells]
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures macro_area_um2 [format %.1f $macro_area]
  dict set figures core_area_um2 [format %.1f $core_area]
  dict set figures utilization_pct [share [expr {$cell_area + $macro_area + $physical_area}] $core_area]

  set handle [open $file w]
  set lines {}
  dict for {key value} $figures {
    lappend lines [format {  "%s": %s} $key [expr {[string is double -strict $value] ? $value : "\"$value\""}]]
  }
  puts $handle "\{\n[join $lines ",\n"]\n\}"
  close $handle
  puts "$stage: [join [lmap {key value} $figures {string cat $key=$value}] {, }]"
}
