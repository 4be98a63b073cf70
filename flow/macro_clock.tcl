# MACRO CLOCK PROCEDURES
# Shared by the clock tree stage and the hold ECO on the routed database.
# Macro clock pins ahead of the flops that drive them, in ps. It trades the U stage into the macros
# against the M stage out of them, and a speed grade aims it for its own period (MACRO_LEAD_PS).
set macro_lead [expr {[info exists ::env(MACRO_LEAD_PS)] ? $::env(MACRO_LEAD_PS) : 60}]
set macro_clock_buffer BUFx4_ASAP7_75t_L
set wire_toll 0.2               ;# ps per um of clock wire to the macro's buffer
set tap_reach 60                ;# um, taps beyond it only if none is nearer

proc arrival_at {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Mean clock arrival at the flops that drive a macro's inputs. The lead is counted from it.
proc driving_flop_arrival {inst corner} {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set values {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    set start_name [get_full_name $start]
    if {$start_name eq $name || [string match fakeram* [get_property $start ref_name]]} continue
    set clock_pin [get_pins -quiet $start_name/CLK]
    if {$clock_pin eq ""} continue
    set arrival [arrival_at [get_full_name $clock_pin] $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "no driving flop with a clock arrival found for $name"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# A tap is the output of a buffer between the clk port and the clock gates. A net behind a clock
# gate would stop the macro with its gate.
proc on_free_tree {inst} {
  while {1} {
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

proc free_tree_taps {corner} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![on_free_tree $inst]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set arrival [arrival_at [$inst getName]/[[$term getMTerm] getName] $corner]
      if {$arrival eq ""} continue
      lappend taps [list [$term getNet] $arrival]
    }
  }
  return $taps
}

proc tap_distance {net x y {skip ""}} {
  set best 1e12
  foreach term [$net getITerms] {
    if {[$term getInst] eq $skip} continue
    lassign [[$term getInst] getLocation] tx ty
    set best [expr {min($best, abs($tx - $x) + abs($ty - $y))}]
  }
  expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Taps within reach of a point, each as {net arrival distance}; all taps if none is in reach.
proc taps_near {taps x y {skip ""}} {
  set near {}
  foreach tap $taps {
    lassign $tap net arrival
    set distance [tap_distance $net $x $y $skip]
    if {$distance <= $::tap_reach} {
      lappend near [list $net $arrival $distance]
    }
  }
  if {![llength $near]} {
    set near [lmap tap $taps { list [lindex $tap 0] [lindex $tap 1] [tap_distance [lindex $tap 0] $x $y $skip] }]
  }
  return $near
}

# The candidate whose arrival, with the buffer's own offset and the wire to it, lands nearest the target.
proc best_tap {near offset target} {
  set best ""
  set best_cost 1e9
  foreach candidate $near {
    lassign $candidate net arrival distance
    set cost [expr {abs($arrival + $offset + $::wire_toll * $distance - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# DELAY TRIM
# Taps come in steps of a tree level, so the cell in the buffer's place is chosen too, from the
# low- and regular-threshold buffers, whichever lands the clock pin nearest the target. The delay
# cells (HB1xp67 and up) add 150 ps or more at SS, too coarse to serve. The cell is then kept from
# repair, which would resize it for slew alone.
set trim_masters {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

proc trim_macro_buffer {inst target} {
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  $buffer setDoNotTouch 0
  set original [[$buffer getMaster] getName]
  set best $original
  set best_error 1e9
  foreach name $::trim_masters {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    set arrival [arrival_at [$inst getName]/clk slow]
    if {$arrival eq ""} continue
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $name
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  $buffer setDoNotTouch 1
  expr {$best ne $original}
}
