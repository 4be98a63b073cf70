source flow/settings.tcl
source flow/load.tcl
# The constraints name flops that are replaced here, so they are read again by the next stage.
open_stage 7_spares 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each plain flop becomes the scan flop of the same drive. The scan flops have QN only, so a flop
# that had Q gets an inverter on D and keeps its output's sense. SI is left open for the stitch.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)(_ASAP7_75t_.+)$} [[$inst getMaster] getName] -> base flavour]} continue
  if {![dict exists $scan_swap $base]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $base]$flavour] $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_enable
  if {[dict exists $nets QN] || ![dict exists $nets Q]} {
    [$flop findITerm D] connect [dict get $nets D]
    if {[dict exists $nets QN]} {
      [$flop findITerm QN] connect [dict get $nets QN]
    }
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter$flavour] ${name}_d_inverted]
    set inverted_net [odb::dbNet_create $block ${name}_d_inverted]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    [$flop findITerm QN] connect [dict get $nets Q]
    incr inverted
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an inverter on D"

connect_supplies
save_stage 8_scan_swap
