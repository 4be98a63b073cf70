source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/final.def

# Straps and fill would hide the cells and wires at this scale, so they are dropped from this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}

# Signal wires would cover everything, so only the clock nets are drawn over the cells.
set die [$block getDieArea]
set width [expr {int(800.0 * [$die dx] / [$die dy])}]
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden doc/layout.png
