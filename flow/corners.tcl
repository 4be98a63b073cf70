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
