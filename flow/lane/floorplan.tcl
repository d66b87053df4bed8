# Lane floorplan: die, register file macros, pins, taps and supply grid

source flow/common/setup.tcl
source flow/common/floorplan.tcl

read_physical_views
read_verilog build/lane/synth/$design.v
link_design $design
read_timing_setup

size_die_from_area
make_die

# Register file macros
# Each bank's two macros face each other across a shared channel, so one
# write bus reaches both pin edges; the kit's macro has its pins on the west
# edge in R0, so the west macro of a pair is mirrored.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set macros [find_instances $macro_masters]
set pair_count [expr {[llength $macros] / 2}]
set macro_width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_y [expr {$core_bottom + $macro_south_gap}]

for {set pair 0} {$pair < $pair_count} {incr pair} {
  set centre [expr {$core_left + ($pair + 0.5) * $core_width / $pair_count}]
  set west_x [expr {$centre - $macro_pair_channel / 2 - $macro_width}]
  set east_x [expr {$centre + $macro_pair_channel / 2}]
  place_macro -macro_name [[lindex $macros [expr {2 * $pair}]] getName] \
    -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [[lindex $macros [expr {2 * $pair + 1}]] getName] \
    -location [list $east_x $macro_y] -orientation R0
}
check_macros

# Pins
# North: writeback data and operands in port order, for the top's strip
# buffers in line. South: read controls west, write controls east, clock and
# reset at the centre.
set die_centre [expr {$die_width / 2}]
set centre_gap 3.0
spread_pins [port_bits $north_pins] north $pin_edge_margin [expr {$die_width - $pin_edge_margin}] $pin_layer
spread_pins [port_bits $south_west_pins] south $pin_edge_margin [expr {$die_centre - $centre_gap}] $pin_layer
spread_pins [port_bits $south_centre_pins] south [expr {$die_centre - $centre_gap}] [expr {$die_centre + $centre_gap}] $pin_layer
spread_pins [port_bits $south_east_pins] south [expr {$die_centre + $centre_gap}] [expr {$die_width - $pin_edge_margin}] $pin_layer

insert_taps
connect_supplies

# Supply grid
# Rails on M1 and M2, straps on M5 and M6, and the M6 straps brought out as
# the block's pins for the top's M7 straps. The macros' M4 rails join the M5
# straps that cross them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_supplies
write_checkpoint_files floorplan
