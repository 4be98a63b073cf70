source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "11_placed"}]
read_def $flow_dir/$stage.def

# The straps would hide the cells at this scale, so they are dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1200 $flow_dir/$stage.png
