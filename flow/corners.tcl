# Slow corner for setup, fast for hold. The SRAMs have one view, read into both.
set fast_libs [lmap lib $slow_libs { string map {_SS_nldm_ _FF_nldm_} $lib }]

# A stage behind the tree reads the SDC with the tree built, so port delays count from its mean arrival.
proc open_corners {name {tree_built 0}} {
  set_thread_count $::threads
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::flow_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    # Scan shift paths are repaired as well, so the enable is left free.
    unset_case_analysis [get_ports scan_en]
  }
  set_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Extracted wires reach the timer through a SPEF file, read for both corners.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_stage {label} {
  puts "STAGE $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    foreach delay {max min} {
      with_output_to_variable text { report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 }
      set worst ""
      foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      puts "corner $corner $delay worst slack $worst"
    }
  }
}

# PORT HOLD AGAINST EACH CORNER'S REFERENCE
# The constraints count the core ports' delays from the register whose clock arrival lies nearest
# the mean, and sign-off chooses that register at each corner on its own, while a session with
# several corners keeps the one register chosen once. With HOLD_PORT_REFERENCE = 1 the session's
# minimum port delays take the difference at the worst corner: an input's minimum delay falls by
# as much as its reference arrives later than the corner's mean, and an output's by as much as
# it arrives earlier, so that repair pads the ports for the register that sign-off will choose.
# Only hold is changed; the maximum delays stay as the constraints give them.
proc port_hold_reference {corners} {
  if {![info exists ::env(HOLD_PORT_REFERENCE)] || $::env(HOLD_PORT_REFERENCE) ne "1"} {
    return
  }
  if {[info procs arrival_at] eq ""} {
    error "port_hold_reference needs arrival_at from flow/macro_clock.tcl"
  }
  if {![info exists ::core] || [lsearch -exact $::core -reference_pin] < 0} {
    error "the constraints give the core ports no reference pin: '[expr {[info exists ::core] ? $::core : {}}]'"
  }
  set reference [get_full_name [lindex $::core [expr {[lsearch -exact $::core -reference_pin] + 1}]]]
  set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
  set input_offset 0.0
  set output_offset 0.0
  foreach corner $corners {
    set sum 0.0
    set count 0
    foreach pin $clock_pins {
      set arrival [arrival_at [get_full_name $pin] $corner]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "no clock arrival at the registers of clk at corner $corner"
    }
    set at_reference [arrival_at $reference $corner]
    if {$at_reference eq ""} {
      error "no clock arrival at the reference pin $reference at corner $corner"
    }
    set difference [expr {$sum / $count - $at_reference}]
    puts [format "port hold reference %s at %s: %.1f ps, the mean of %d registers %.1f ps" \
      $reference $corner $at_reference $count [expr {$sum / $count}]]
    set input_offset [expr {min($input_offset, $difference)}]
    set output_offset [expr {min($output_offset, -$difference)}]
  }
  # The core ports whose delays count from the reference, as the constraints list them.
  set inputs {}
  set outputs {}
  foreach group {load store l2 tlb scan_core} {
    foreach side {inputs outputs} {
      if {![info exists ::${group}_$side]} {
        error "the constraints list no ${group}_$side"
      }
      lappend $side {*}[set ::${group}_$side]
    }
  }
  set_input_delay {*}$::core -min [format %.1f $input_offset] $inputs
  set_output_delay {*}$::core -min [format %.1f $output_offset] $outputs
  puts [format "port hold reference: %d inputs at %.1f ps, %d outputs at %.1f ps" \
    [llength $inputs] $input_offset [llength $outputs] $output_offset]
}
