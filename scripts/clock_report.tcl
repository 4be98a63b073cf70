source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/reports/clock_$stage.rpt"}]
open_corners $stage 1

# PARASITICS
# CLOCK_SPEF names a SPEF already extracted from the same database, read in place of a new extraction.
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} elseif {$stage in {final 14_route}} {
  read_extraction [file rootname $report].spef
} elseif {$stage eq "13_grt"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival_at {pin clock corner {side mean}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  dict get [list early $early late $late mean [expr {($early + $late) / 2}]] $side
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
# Spare cells are never counted, whatever their names.
set scan_link 0
set functional {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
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
    lappend functional $inst
  }
}
lappend lines "hold buffers [expr {$scan_link + [llength $functional]}]: $scan_link on scan links,\
[llength $functional] on functional paths; $spares spare cells not counted"

# HOLD BUFFERS ON FUNCTIONAL PATHS
# Each buffer takes the group of worst_paths.tcl and the clock skew of the worst fast-corner hold
# path through its output pin. The arrivals are already propagated, so one query costs about 2 ms
# and no cone is walked. A buffer that no timed path crosses, or whose path fits no group or has
# no clock arrival at either end, is counted as unclassified and fails the report.
set macro_names {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  dict set macro_names [get_full_name $cell] 1
}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
}

# Port delays count from a reference register of each clock (constraints/func.sdc).
set reference_pin {}
foreach {clock setting} [list clk $::core rp_clk $::register_port] {
  set at [lsearch -exact $setting -reference_pin]
  if {$at >= 0} {
    dict set reference_pin $clock [get_full_name [lindex $setting $at+1]]
  }
}

set fast_arrival {}
proc fast_arrival_at {pin clock side} {
  if {![dict exists $::fast_arrival $pin $clock $side]} {
    dict set ::fast_arrival $pin $clock $side [arrival_at $pin $clock fast $side]
  }
  dict get $::fast_arrival $pin $clock $side
}

set hold_groups {"U stage into the macros" "M stage out of the macros" "input ports" "output ports" \
  "register to register" "crossings" unclassified}
set skew_bins {"< 0" "0-20" "20-40" "40-60" "> 60" unclassified}
set hold_count {}
set hold_skew {}
set hold_midway {}
set hold_ends {}
set port_count {}
set unclassified {}
foreach inst $functional {
  set name [$inst getName]
  set group unclassified
  set bin unclassified
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -corner fast -through $output -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path ne "" && ![catch {
    list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]
  } clocks]} {
    lassign $clocks start_clock end_clock
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    set start_cell [expr {$start_port ? "" : [get_full_name [$start instance]]}]
    set end_cell [expr {$end_port ? "" : [get_full_name [$end instance]]}]
    if {!$end_port && [dict exists $macro_names $end_cell]} {
      set group "U stage into the macros"
    } elseif {!$start_port && [dict exists $macro_names $start_cell]} {
      set group "M stage out of the macros"
    } elseif {$start_port} {
      set group "input ports"
    } elseif {$end_port} {
      set group "output ports"
    } elseif {$start_clock ne $end_clock} {
      set group "crossings"
    } elseif {[dict exists $clock_pin_of $start_cell] && [dict exists $clock_pin_of $end_cell]} {
      set group "register to register"
    }

    # Skew is taken as the hold check takes it: the late capture arrival less the early launch
    # arrival and the reconvergence credit. The midway skew leaves out the derates' spread.
    set launch_pin ""
    set capture_pin ""
    if {$start_port && [dict exists $reference_pin $start_clock]} {
      set launch_pin [dict get $reference_pin $start_clock]
    } elseif {[dict exists $clock_pin_of $start_cell]} {
      set launch_pin [dict get $clock_pin_of $start_cell]
    }
    if {$end_port && [dict exists $reference_pin $end_clock]} {
      set capture_pin [dict get $reference_pin $end_clock]
    } elseif {!$end_port} {
      set capture_pin [get_full_name [get_property $path endpoint_clock_pin]]
    }
    set launch ""
    set capture ""
    if {$launch_pin ne "" && $capture_pin ne ""} {
      set launch [fast_arrival_at $launch_pin $start_clock early]
      set capture [fast_arrival_at $capture_pin $end_clock late]
      set launch_mean [fast_arrival_at $launch_pin $start_clock mean]
      set capture_mean [fast_arrival_at $capture_pin $end_clock mean]
    }
    if {$group ne "unclassified" && $launch ne "" && $capture ne ""} {
      set skew [expr {$capture + [$path check_crpr] * 1e12 - $launch}]
      set bin [lindex $skew_bins [expr {$skew < 0 ? 0 : min(4, int($skew / 20.0) + 1)}]]
      dict lappend hold_skew $group $skew
      dict lappend hold_midway $group [expr {$capture_mean - $launch_mean}]
      dict set hold_ends $group [get_full_name $end] 1
      if {$group in {"input ports" "output ports"}} {
        set port [get_full_name [expr {$start_port ? $start : $end}]]
        dict incr port_count [lindex [split $port _] 0]
      }
    } else {
      set group unclassified
      set bin unclassified
    }
  }
  if {$group eq "unclassified"} {
    lappend unclassified $name
  }
  dict incr hold_count "$group,$bin"
  dict incr hold_count "$group,all"
  dict incr hold_count "all,$bin"
}

lappend lines "functional hold buffers by group and by the clock skew of their worst hold path at fast\
(late capture less early launch and reconvergence credit, ps; mean of it and of the midway skew)"
lappend lines [format "  %-27s %6s %6s %6s %6s %6s %6s %6s %6s %6s %7s" group {*}$skew_bins total paths mean midway]
foreach group [concat $hold_groups all] {
  set row {}
  foreach bin [concat $skew_bins all] {
    lappend row [expr {[dict exists $hold_count "$group,$bin"] ? [dict get $hold_count "$group,$bin"] : 0}]
  }
  if {$group eq "all"} {
    lset row end [llength $functional]
    set ends [tcl::mathop::+ {*}[lmap {key value} $hold_ends { dict size $value }]]
    set skews [concat {*}[dict values $hold_skew]]
    set midways [concat {*}[dict values $hold_midway]]
  } else {
    set ends [expr {[dict exists $hold_ends $group] ? [dict size [dict get $hold_ends $group]] : 0}]
    set skews [expr {[dict exists $hold_skew $group] ? [dict get $hold_skew $group] : {}}]
    set midways [expr {[dict exists $hold_midway $group] ? [dict get $hold_midway $group] : {}}]
  }
  set means [lmap values [list $skews $midways] {
    expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
  }]
  lappend lines [format "  %-27s %6d %6d %6d %6d %6d %6d %6d %6d %6s %7s" $group {*}$row $ends {*}$means]
}
lappend lines "functional hold buffers on port paths by port prefix:\
[join [lmap {prefix count} [lsort -stride 2 -index 0 $port_count] { string cat $prefix " " $count }] {, }]"
foreach name [lrange $unclassified 0 19] {
  lappend lines "unclassified hold buffer $name"
}

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $unclassified]} {
  error "[llength $unclassified] hold buffers on functional paths fit no group or have no clock arrival"
}
