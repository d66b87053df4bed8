# Layout picture of an ECO revision (ECO names it): the whole top, and the
# region of the patch's own cells (ECO_cell_*, not the repair buffers) with a
# margin. Writes build/ECO/final.png and build/ECO/final_zoom.png. The patch
# cells are not highlighted: selection needs the GUI, which draws no cells
# offscreen, and placement blockages over them did not show either.

set eco $::env(ECO)
set level top
source flow/common/kit.tcl
source flow/top.cfg.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef [kit_macro_lef $macro]
}
foreach block $hard_blocks {
  read_lef [file join build abstract $block.lef]
}
read_def [file join build $eco final.def]
set block [ord::get_db_block]

# The patch's own cells among those that the ECO stage added, from its record
set added {}
set handle [open [file join build $eco final changes.txt]]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "added" && [string match "${eco}_*" [lindex $line 1]]} {
    lappend added [lindex $line 1]
  }
}
close $handle
if {![llength $added]} {
  error "eco_picture: build/$eco/final/changes.txt names no cell of the patch"
}

set x0 {} ; set y0 {} ; set x1 {} ; set y1 {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: $name is not in build/$eco/final.def"
  }
  set box [$inst getBBox]
  foreach {var value op} [list x0 [$box xMin] min y0 [$box yMin] min x1 [$box xMax] max y1 [$box yMax] max] {
    if {[set $var] eq {}} {
      set $var $value
    } else {
      set $var [expr "${op}([set $var], $value)"]
    }
  }
}
puts "eco_picture: [llength $added] cells of the patch within ([ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]) ([ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]) um"

set options {}
foreach layer $picture_hidden_layers {
  lappend options -display_option [list "Layers/$layer" false]
}
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image {*}$options -width 1600 [file normalize [file join build $eco final.png]]

# The added cells' region with a margin of 10 um
set margin 10.0
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
  [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
save_image {*}$options -area $area -width 1600 [file normalize [file join build $eco final_zoom.png]]
