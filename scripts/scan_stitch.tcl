source flow/settings.tcl
source flow/load.tcl
open_stage 9_global_place

set db [ord::get_db]
set block [ord::get_db_block]

source scripts/scan_lib.tcl

# SCAN FLOPS
# A flop whose SI is already connected (a spare) stays out of the chains.
set flops [scan_flops 0]

# CHAINS
# Chain 15 holds the rp_clk flops. The clk flops are cut into columns of equal count from west to
# east, one column a chain, in the order of the scan pins along the north edge.
set core_flops {}
set register_flops {}
dict for {inst root} $flops {
  if {$root eq "rp_clk"} {
    lappend register_flops $inst
  } elseif {$root eq "clk"} {
    lappend core_flops $inst
  } else {
    error "[$inst getName] is clocked from $root, which has no chain"
  }
}
set columns [expr {$scan_chains - 1}]
set core_flops [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 0] }]] { lindex $entry 0 }]
set chains {}
set start 0
for {set chain 0} {$chain < $columns} {incr chain} {
  set size [expr {[llength $core_flops] / $columns + ($chain < [llength $core_flops] % $columns)}]
  dict set chains $chain [serpentine [lrange $core_flops $start [expr {$start + $size - 1}]]]
  incr start $size
}
dict set chains $scan_rp_chain [serpentine $register_flops]

# A latch clocked by the launching flop holds the bit for half a cycle where the next flop is on
# another clock.
proc lockup {from chain index} {
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_lockup] scan_lockup_${chain}_$index]
  set net [odb::dbNet_create $::block scan_lockup_${chain}_$index]
  [$latch findITerm D] connect [scan_output $from]
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  lassign [centre $from] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# The scan output keeps a buffer of its own, so that the port's load and wire stay off the last flop.
proc drive_scan_output {chain net} {
  set port_net [[$::block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $port_net]
  if {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] == 1} {
      set old [[lindex $inputs 0] getNet]
      [lindex $inputs 0] connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
      return
    }
    [lindex $driver 1] disconnect
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# STITCH
dict for {chain members} $chains {
  set last [lindex $members end]
  for {set i [expr {[llength $members] - 1}]} {$i > 0 && [first_stage $last]} {incr i -1} {
    set members [lreplace $members $i-1 $i [lindex $members $i] [lindex $members $i-1]]
    set last [lindex $members end]
  }
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  set lockups 0
  foreach inst $members {
    if {$previous ne "" && [dict get $flops $previous] ne [dict get $flops $inst]} {
      set net [lockup $previous $chain $lockups]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [scan_output $inst]
    set previous $inst
  }
  drive_scan_output $chain $net
  puts "scan chain $chain: [llength $members] flops on [dict get $flops [lindex $members 0]], $lockups lockup latches"
}

connect_supplies
save_stage 10_scan_stitch
