proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc clock_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
}

# Scan flops and the clock port behind each. With stitched set, only flops whose SI is connected.
proc scan_flops {stitched} {
  set masters [dict values $::scan_swap]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.+)_ASAP7_75t_} [[$inst getMaster] getName] -> base] || $base ni $masters} continue
    if {([[$inst findITerm SI] getNet] ne "NULL") != $stitched} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "no clock port found behind [$inst getName]"
    }
    dict set flops $inst $root
  }
  return $flops
}

# A synchronizer's first stage samples an asynchronous port or a register of another clock. It
# must not end a chain, where it would drive a scan output.
# The D driver is followed back through buffers and inverters (and the delay and clock
# buffer kinds), as scripts/check_floorplan.py does.
proc first_stage {inst} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {[lindex $driver 0] eq "pin"} {
    set source [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$source getMaster] getName]]} break
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [driver_of [$input getNet]]
  }
  if {[lindex $driver 0] eq "port"} {
    return [expr {[lindex $driver 1] in $::async_inputs}]
  }
  if {$driver eq ""} {
    return 0
  }
  set source [[lindex $driver 1] getInst]
  return [expr {[dict exists $::flops $source] && [dict get $::flops $source] ne [dict get $::flops $inst]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Down the west half of a column from the north edge and back up the east half.
proc serpentine {insts} {
  set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $placed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $placed $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

