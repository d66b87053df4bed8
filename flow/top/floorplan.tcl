# Top floorplan: die, lanes, checkpoint macros, pins, taps and supply grid

source flow/common/setup.tcl
source flow/common/floorplan.tcl

read_physical_views
read_verilog build/top/synth/$design.v
link_design $design
read_timing_setup

# Outline from the lane's abstract and the checkpoint macros' views
set block [ord::get_db_block]
set lane_width [ord::dbu_to_microns [[[$block findInst [lindex $lane_order 0]] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[$block findInst [lindex $lane_order 0]] getMaster] getHeight]]
set rams [find_instances $macro_masters]
set ram_width [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_stack [expr {$ram_south + ($ram_gap * ([llength $rams] - 1))}]
foreach ram $rams {
  set ram_stack [expr {$ram_stack + [ord::dbu_to_microns [[$ram getMaster] getHeight]]}]
}
set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $lane_track_pitch) * $lane_track_pitch}]
set lane_west [expr {ceil(($ram_west + $ram_width + $checkpoint_logic_width) / $lane_track_pitch) * $lane_track_pitch}]
set lane_count [llength $lane_order]
set die_width [expr {ceil(($lane_west + ($lane_count - 1) * $lane_pitch + $lane_width + $lane_east_gap) \
  / $die_width_grid) * $die_width_grid}]
set die_height [expr {[snap [expr {$die_width / $top_aspect - 2 * $core_margin}] $row_height] + 2 * $core_margin}]
set least_height [expr {max($lane_height + $lane_north_gap + $south_band_min, $ram_stack + 2 * $core_margin)}]
if {$die_height < $least_height} {
  error [format "die height %.2f um at %g:1 leaves no room for the lanes or the checkpoint column (%.2f um)" \
    $die_height $top_aspect $least_height]
}
puts [format "die %.3f x %.3f um (%.0f um2), lanes %.3f x %.3f um at a pitch of %.3f um (channels %.3f um) from x %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] $lane_width $lane_height $lane_pitch \
  [expr {$lane_pitch - $lane_width}] $lane_west]

make_die

# Lanes
# Each lane sits the strip's height below the north edge, so that the top's
# buffer for every north port fits between the lane and its pin
set lane_y [expr {$die_height - $lane_north_gap - $lane_height}]
set index 0
foreach lane $lane_order {
  place_macro -macro_name $lane -location [list [expr {$lane_west + $index * $lane_pitch}] $lane_y] -orientation R0 -exact
  incr index
}

# Checkpoint macros, stacked at the west end and mirrored so that their pins
# face east towards the free pool
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set ram_y [expr {$core_bottom + $ram_south}]
foreach ram [find_instances $macro_masters] {
  place_macro -macro_name [$ram getName] -location [list $ram_west $ram_y] -orientation MY
  set ram_y [expr {$ram_y + [ord::dbu_to_microns [[$ram getMaster] getHeight]] + $ram_gap}]
}
check_macros

# Ports whose names start with one of the prefixes, in port order
proc ports_by_prefix {prefixes} {
  set bases {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    foreach prefix $prefixes {
      if {[string match $prefix* $base] && $base ni $bases} {
        lappend bases $base
      }
    }
  }
  return [port_bits [lsort $bases]]
}

# North pins in line with the lane pins that they meet
# Lane L's operand and writeback ports take the x of the matching lane pin,
# read from the lane's abstract.
set lane_ports {opd_data opd_valid opd_perr wb_data}
set index 0
foreach lane $lane_order {
  set inst [$block findInst $lane]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    if {$base ni $lane_ports} continue
    set top_name [string map [list opd_ opd_l${index}_ wb_data wb_l${index}_data] $name]
    set box [$mterm getBBox]
    set x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $top_name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
  }
  incr index
}

# North centre: writeback tags, credits and the load return, over the centre
# channel and on M7 above lanes 1 and 2
set centre [expr {$lane_west + 2 * $lane_pitch - ($lane_pitch - $lane_width) / 2}]
spread_pins [port_bits $centre_north_pins] north [expr {$centre - $centre_north_width / 2}] \
  [expr {$centre + $centre_north_width / 2}] $centre_pin_layer

# South: each lane's scan ports under that lane, since they pass straight
# through; the core clock and reset, the top's own chains and the load
# return input at the centre
set lane_scan {}
set index 0
foreach lane $lane_order {
  set bits {}
  for {set chain 0} {$chain < $block_chain_count} {incr chain} {
    set bit [expr {$scan_chain_count + $index * $block_chain_count + $chain}]
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set lane_centre [expr {$lane_west + $index * $lane_pitch + $lane_width / 2}]
  spread_pins $bits south [expr {$lane_centre - 4.0}] [expr {$lane_centre + 4.0}] $pin_layer
  lappend lane_scan {*}$bits
  incr index
}
set centre_south [lmap pin [port_bits $south_centre_pins] {
  expr {$pin in $lane_scan ? [continue] : $pin}
}]
spread_pins $centre_south south [expr {$centre - $south_centre_width / 2}] \
  [expr {$centre + $south_centre_width / 2}] $pin_layer

# Rename and issue on the west edge, AXI4-Lite on the east edge
spread_pins [ports_by_prefix $west_pins] west $pin_edge_margin [expr {$die_height - $pin_edge_margin}] $side_pin_layer
spread_pins [ports_by_prefix $east_pins] east $pin_edge_margin [expr {$die_height - $pin_edge_margin}] $side_pin_layer

insert_taps

# Channels without rows
# A channel's rows are shorter than the tap distance, so each one carried two
# end caps and a tap for almost no logic: 2,518 of the top's 5,563 taps in
# the first run on this outline. The channels are left to routing, and their
# rows and taps are removed.
set channel_boxes {}
for {set index 1} {$index < [llength $lane_order]} {incr index} {
  set west [[$block findInst [lindex $lane_order [expr {$index - 1}]]] getBBox]
  set east [[$block findInst [lindex $lane_order $index]] getBBox]
  lappend channel_boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
proc inside_channel {box channel_boxes} {
  foreach channel $channel_boxes {
    lassign $channel x_min y_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      return 1
    }
  }
  return 0
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit_tap_cell && [inside_channel [$inst getBBox] $channel_boxes]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
set channel_rows [lmap row [$block getRows] { expr {[inside_channel [$row getBBox] $channel_boxes] ? $row : [continue]} }]
foreach row $channel_rows {
  odb::dbRow_destroy $row
}
puts "channels: [llength $channel_rows] rows and $removed_taps taps removed"

connect_supplies

# Supply grid
# Rails on M1 and M2, straps on M5 and M6 over the top's own rows, and M7
# straps over the whole die that drop onto each lane's M6 supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $lane_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name lanes -macro -cells $hard_blocks -voltage_domains CORE \
  -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_supplies
write_checkpoint_files floorplan
