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

# The die of a DEF written by this flow, which starts at the origin, as width and height in
# database units.
proc def_die_area {def} {
  set file [open $def]
  set text [read $file 100000]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] ||
      ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} {
    error "no die area from the origin in $def"
  }
  if {$units != [[ord::get_db_block] getDbUnitsPerMicron]} {
    error "$def has $units units per um"
  }
  list $width $height
}

# PINS OF ANOTHER BUILD
# Every signal pin takes the layer, shape and place that it has in a DEF written by this flow (one
# rectangle, north orientation), so that another build keeps the outline's pins.
proc copy_pins {def} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set text [read [set file [open $def]]]
  close $file
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "no PINS section in $def"
  }
  set count 0
  foreach entry [lrange [split [string range $text $start $end] ";"] 1 end-1] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s*- (\S+) } $entry -> name]} {
      error "unread pin entry in $def: [string range $entry 0 80]"
    }
    if {[regexp -all {\+ LAYER} $entry] != 1 ||
        ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> status x y]} {
      error "pin $name of $def is not one north-facing rectangle"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def is not a port of this design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr count
  }
  set signal 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal
    }
  }
  if {$count != $signal} {
    error "$def places $count pins, and the design has $signal signal ports"
  }
  puts "pins: $count copied from $def"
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

# PORT NETS
# Signal ports other than the clocks. Unread inputs and tied outputs have nothing to buffer.
proc signal_port_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]] == 0} continue
    lappend nets $bterm $net
  }
  return $nets
}

# buffer_ports takes an input whose loads are all buffers as buffered, and timing-driven placement
# leaves its own buffers on some inputs. Such an input gets a buffer of its own beside its pin.
proc buffer_remaining_inputs {cell} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {bterm net} [signal_port_nets] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set terms [$net getITerms]
    set master [[[lindex $terms 0] getInst] getMaster]
    if {[llength $terms] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location -buffer_name port_buffer -net_name port_buffer_net
    puts "input [$bterm getName] had [llength $terms] loads and gets a buffer of its own"
  }
}

proc protect_port_nets {} {
  foreach {bterm net} [signal_port_nets] {
    $net setDoNotTouch 1
  }
}

# Each signal port must meet exactly one buffer or inverter and nothing else.
proc check_port_buffers {} {
  set bare {}
  foreach {bterm net} [signal_port_nets] {
    set terms [$net getITerms]
    set cell [[lindex $terms 0] getInst]
    set function [[$cell getMaster] getName]
    if {[llength $terms] != 1 || ![regexp {^(BUF|INV|HB)} $function]} {
      lappend bare [$bterm getName]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] ports meet logic without a buffer: [lrange $bare 0 9]"
  }
  puts "port buffers: every signal port meets one buffer"
}

# The platform reserves a quarter of every layer. M4 to M7 have wider pitches and few pin
# accesses, so they keep a tenth, which took the overflow at the tag macros' edges from 353 tracks
# to a few. Placement reads the same figures when it judges congestion.
proc routing_layers {} {
  set_routing_layers -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-$::max_routing_layer 0.1
}
