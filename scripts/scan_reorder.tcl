# SCAN ORDER BY CLOCK LEAF
# Sourced after the clock tree is built and before hold repair. The clk chains are cut again so
# that each link joins two flops on one leaf net of the tree wherever it can, since a link between
# a gated and a free branch needs hold buffers. Chain 15 (rp_clk) stays as it is.
source scripts/scan_lib.tcl

set block [ord::get_db_block]
set flops [scan_flops 1]
foreach inst [dict keys $flops] {
  if {[string match spare_* [$inst getName]]} {
    dict unset flops $inst
  }
}

proc single_input {inst} {
  set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc single_output {inst} {
  set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
  if {[llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return ""
}

# The flop that drives an SI pin, through buffers and inverters.
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set source [[lindex $driver 1] getInst]
    if {[dict exists $::flops $source]} {
      return $source
    }
    set input [single_input $source]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc leaf {inst} {
  [$inst findITerm CLK] getNet
}

proc links_between_leaves {} {
  set count 0
  dict for {inst root} $::flops {
    if {$root ne "clk"} continue
    set source [scan_source $inst]
    if {$source ne "" && [leaf $source] ne [leaf $inst]} {
      incr count
    }
  }
  return $count
}

proc link_length {} {
  set total 0
  dict for {inst root} $::flops {
    if {$root ne "clk"} continue
    set source [scan_source $inst]
    if {$source eq ""} continue
    lassign [centre $source] x1 y1
    lassign [centre $inst] x2 y2
    incr total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CHAIN ENDS
# The head is the net behind the scan_in port's buffers. The tail is the input pin of the buffer
# nearest the last flop on the way to the scan_out port whose input net serves that way alone.
# Repair can share a buffer between the last flop's functional loads and the port, and moving
# that buffer's input would hand those loads to another flop.
proc chain_head {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI" && [dict exists $::flops [$term getInst]]} {
        return $net
      }
    }
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1 || [set output [single_output [[lindex $loads 0] getInst]]] eq ""} {
      error "scan_in\[$chain\] reaches no scan input"
    }
    set net [$output getNet]
  }
  error "scan_in\[$chain\] reaches no scan input"
}

proc input_loads {net} {
  llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

proc chain_tail {chain} {
  set net [[$::block findBTerm scan_out\[$chain\]] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [[lindex $driver 1] getInst]
    set input [single_input $inst]
    if {$input eq ""} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a buffer"
    }
    set source [driver_of [$input getNet]]
    if {[lindex $source 0] ne "pin"} {
      error "scan_out\[$chain\] reaches no scan flop"
    }
    if {[dict exists $::flops [[lindex $source 1] getInst]] || [input_loads [$input getNet]] != 1} {
      return $input
    }
    set net [$input getNet]
  }
  error "scan_out\[$chain\] reaches no scan flop"
}

set heads {}
set tails {}
set columns [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $columns} {incr chain} {
  dict set heads $chain [chain_head $chain]
  dict set tails $chain [chain_tail $chain]
}
set links_before [links_between_leaves]
set length_before [link_length]

# UNSTITCH
# Buffers that setup repair put on a link are left without a load and are removed.
set core_flops {}
dict for {inst root} $flops {
  if {$root eq "clk"} {
    lappend core_flops $inst
    [$inst findITerm SI] disconnect
  }
}
for {set chain 0} {$chain < $columns} {incr chain} {
  [dict get $tails $chain] disconnect
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set output [single_output $inst]
    if {$output eq "" || [single_input $inst] eq "" || [dict exists $flops $inst]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $net in [dict values $heads]} continue
    if {[llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}

# GROUPS
# One group for each leaf net, placed at the mean of its flops, and again for each column.
set groups {}
foreach inst $core_flops {
  dict lappend groups [[leaf $inst] getName] $inst
}
set entries {}
dict for {name members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $members]
  lappend entries [list $name [expr {$x / $count}] [expr {$y / $count}] $members]
}

# COLUMNS
# Groups are taken west to east and cut into columns of equal flop count, one column a chain.
# A group on a cut is split, west part first, which costs one more link between leaves.
set order {}
foreach entry [lsort -integer -index 1 $entries] {
  set placed [lmap inst [lindex $entry 3] { list $inst {*}[centre $inst] }]
  lappend order {*}[lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }]
}
set column_groups {}
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set size [expr {[llength $order] / $columns + ($column < [llength $order] % $columns)}]
  set members [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size
  set parts {}
  foreach inst $members {
    dict lappend parts [[leaf $inst] getName] $inst
  }
  dict for {name part} $parts {
    set x 0
    set y 0
    foreach inst $part {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set count [llength $part]
    dict lappend column_groups $column [list $name [expr {$x / $count}] [expr {$y / $count}] $part]
  }
}

# ORDER
# Down the west half of a column by group and back up the east half. Inside a group each flop is
# followed by the nearest one left. Ordering a group by height alone zigzagged its links across
# the group's width, and those links crowded the band's west mouth and the wires over way 0.
proc walk {insts x y} {
  set left [lmap inst $insts { list $inst {*}[centre $inst] }]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc order_column {entries} {
  set sorted [lsort -integer -index 1 $entries]
  set half [expr {[llength $sorted] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $sorted $half end]]
  set first [lindex [concat $down $up] 0]
  set x [lindex $first 1]
  set y [[[ord::get_db_block] getCoreArea] yMax]
  if {![llength $down]} {
    set y [[[ord::get_db_block] getCoreArea] yMin]
  }
  set order {}
  foreach entry [concat $down $up] {
    set part [walk [lindex $entry 3] $x $y]
    lappend order {*}$part
    lassign [centre [lindex $part end]] x y
  }
  return $order
}


# STITCH
for {set chain 0} {$chain < $columns} {incr chain} {
  if {![dict exists $column_groups $chain]} {
    error "scan chain $chain has no flops"
  }
  set members [order_column [dict get $column_groups $chain]]
  set last [lindex $members end]
  for {set i [expr {[llength $members] - 1}]} {$i > 0 && [first_stage $last]} {incr i -1} {
    set members [lreplace $members $i-1 $i [lindex $members $i] [lindex $members $i-1]]
    set last [lindex $members end]
  }
  set net [dict get $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [scan_output $inst]
  }
  [dict get $tails $chain] connect $net
  puts "scan chain $chain: [llength $members] flops in [llength [dict get $column_groups $chain]] leaf groups"
}
set links_after [links_between_leaves]
puts [format "scan link length: %.0f um before the new order, %.0f um after" $length_before [link_length]]
puts "scan links between clock leaves: $links_before before the new order, $links_after after; $removed link buffers removed"
