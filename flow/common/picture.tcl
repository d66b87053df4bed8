# Layout picture of a stage's DEF: LEVEL and STAGE name it

set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/common/kit.tcl
source flow/$level.cfg.tcl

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
read_def [file join build $level $stage.def]

# Cells and macros, with the supply layers that would hide them turned off
set options {}
foreach layer $picture_hidden_layers {
  lappend options -display_option [list "Layers/$layer" false]
}
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image {*}$options -resolution [expr {$die_width / $picture_width}] \
  [file normalize [file join build $level $stage.png]]
