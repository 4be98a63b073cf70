source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/reports/clock_$stage.rpt"}]
open_corners $stage 1

# PARASITICS
if {$stage in {final 14_route}} {
  read_extraction [file rootname $report].spef
} elseif {$stage eq "13_grt"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival_at {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set lines {}
lappend lines "stage $stage"

# INSERTION DELAY AND SKEW
# Flops only: macros and clock gates are left out, as the port budgets leave them out.
set flop_arrival {}
foreach clock {clk rp_clk} {
  foreach corner {slow fast} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      set arrival [arrival_at [get_full_name $pin] $clock $corner]
      if {$arrival eq ""} continue
      lappend values $arrival
      dict set flop_arrival $corner [get_full_name $cell] $arrival
      dict set flop_clock [get_full_name $cell] $clock
    }
    lassign [summary $values] low mean high
    lappend lines [format "%-7s %-5s flops %6d  insertion min %6.1f mean %6.1f max %6.1f  spread %5.1f ps" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
with_output_to_variable skew { report_clock_skew -digits 1 }
foreach line [split $skew \n] {
  if {[string trim $line] ne ""} {
    lappend lines "skew report: [string trim $line]"
  }
}

# MACRO CLOCK AGAINST ITS DRIVING FLOPS
# Lead is the mean arrival at the flops that drive the macro's inputs less the arrival at its clock pin.
foreach corner {slow fast} {
  set leads {}
  foreach master [list $data_macro $tag_macro] {
    foreach inst [masters_named $master] {
      set name [$inst getName]
      set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set drivers {}
      foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set start_name [get_full_name $start]
        if {$start_name ne $name && [dict exists $flop_arrival $corner $start_name]} {
          lappend drivers [dict get $flop_arrival $corner $start_name]
        }
      }
      set macro_arrival [arrival_at $name/clk clk $corner]
      if {![llength $drivers] || $macro_arrival eq ""} {
        lappend lines "macro $name $corner: no arrival"
        continue
      }
      lassign [summary $drivers] low mean high
      set lead [expr {$mean - $macro_arrival}]
      lappend leads $lead
      lappend lines [format "macro %-26s %-4s clock %6.1f  driving flops %4d mean %6.1f (%6.1f to %6.1f)  lead %5.1f ps" \
        $name $corner $macro_arrival [llength $drivers] $mean $low $high $lead]
    }
  }
  lassign [summary $leads] low mean high
  lappend lines [format "macro lead %-4s min %5.1f mean %5.1f max %5.1f ps" $corner $low $mean $high]
}

# GATED AND FREE BRANCHES
# A clk flop is gated when a clock gate lies between it and the port. rp_clk has no gate.
proc behind_gate {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}
set gated_nets {}
foreach corner {slow fast} {
  set gated {}
  set free {}
  dict for {name arrival} [dict get $flop_arrival $corner] {
    if {[dict get $flop_clock $name] ne "clk"} continue
    set inst [[ord::get_db_block] findInst $name]
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {![dict exists $gated_nets [$net getName]]} {
      dict set gated_nets [$net getName] [behind_gate $net]
    }
    if {[dict get $gated_nets [$net getName]]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  lassign [summary $gated] gated_low gated_mean gated_high
  lassign [summary $free] free_low free_mean free_high
  lappend lines [format "flops %-4s behind a clock gate %d of %d (%.1f%%), mean %.1f ps (%.1f to %.1f); free mean %.1f ps (%.1f to %.1f)" \
    $corner [llength $gated] [expr {[llength $gated] + [llength $free]}] \
    [expr {100.0 * [llength $gated] / ([llength $gated] + [llength $free])}] \
    $gated_mean $gated_low $gated_high $free_mean $free_low $free_high]
}

# HOLD BUFFERS BY CAUSE
# A hold buffer serves a scan link when the chain of hold buffers it starts ends on an SI pin.
set scan_link 0
set functional 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set current $inst
  set cause functional
  for {set depth 0} {$depth < 50} {incr depth} {
    set output [lindex [lmap term [$current getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} break
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} {
        set cause scan
      } elseif {[string match hold* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$cause eq "scan" || $next eq ""} break
    set current $next
  }
  if {$cause eq "scan"} {
    incr scan_link
  } else {
    incr functional
  }
}
lappend lines "hold buffers [expr {$scan_link + $functional}]: $scan_link on scan links, $functional on functional paths"

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
