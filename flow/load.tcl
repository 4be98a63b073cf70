proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc open_stage {name {timing 1}} {
  set_thread_count $::threads
  read_libraries
  read_db $::flow_dir/$name.odb
  if {$timing} {
    read_sdc $::sdc_file
  }
  set_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Ports go to their edge by prefix; pins placed by hand stay where they are.
proc constrain_pins {} {
  foreach {side patterns} $::pin_sides {
    set names {}
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      set status [[[ord::get_db_block] findBTerm $name] getFirstPinPlacementStatus]
      if {$status ni {FIXED FIRM LOCKED}} {
        lappend names $name
      }
    }
    set_io_pin_constraint -region $side:* -pin_names $names
  }
}

proc masters_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Ways are numbered by the first integer in the instance name (u_data_bank_w3/u_ram, g_way[3].u_data_bank.u_ram).
proc by_way {insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp {(\d+)} [$inst getName] -> way]} {
      error "no way number in [$inst getName]"
    }
    lappend keyed [list $way [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { list [lindex $entry 0] [lindex $entry 2] }
}
