# Slow corner for setup, fast for hold. The SRAMs have one view, read into both.
set fast_libs [lmap lib $slow_libs { string map {_SS_nldm_ _FF_nldm_} $lib }]

proc open_corners {name} {
  set_thread_count $::threads
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::flow_dir/$name.odb
  read_sdc $::sdc_file
  set_parasitics
  set_dont_use $::dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}
