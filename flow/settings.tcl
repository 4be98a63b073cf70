# DESIGN
set design bermuda_l1d
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/bermuda_l1d.v"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file constraints/func.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# PLATFORM
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set data_macro fakeram_256x128
set tag_macro fakeram7_64x21
set macro_lefs [lmap macro [list $data_macro $tag_macro] { string cat $platform_dir/lef/$macro.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$data_macro.lib $platform_dir/lib/NLDM/$tag_macro.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}  ;# the platform gives these layers none; values of the extraction rules
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* *_SL}   ;# SLVT is capped, so repair leaves it alone

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 56         ;# cells and macros of the first synthesis over the core
set die_aspect 1.5              ;# die height over width, long edges west and east
set core_margin 2.16            ;# die edge to core, in um

# MACROS
set data_channel 20.0           ;# pin channel shared by a face-to-face pair
set data_north_orient {R180 MX R180 MX}   ;# ways 0 to 3, west to east
set data_south_orient {MY R0 MY R0}       ;# ways 4 to 7, west to east
set tag_west_ways {0 1 4 5}
set tag_east_ways {2 3 6 7}
set tag_west_orient {R0 MY}     ;# outer and inner column
set tag_east_orient {R0 MY}     ;# inner and outer column
set tag_offset 5.4              ;# core centre line to the inner edge of each tag group
set macro_halo 1.08             ;# rows kept clear around every macro

# PINS
set pin_sides {
  left   {ld0_* ld1_* ld_wake_* st_*}
  right  {l2_*}
  top    {tlb_* rp_* scan_* test_mode clk rst_n}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 4.0

# POWER GRID
set supply_pin_layer M9
set rail_width 0.018
set straps {
  M5 {width 0.12  spacing 0.072 pitch 2.16  offset 1.08}
  M6 {width 0.288 spacing 0.096 pitch 4.32  offset 1.08}
  M7 {width 0.544 spacing 0.128 pitch 10.8  offset 2.16}
  M8 {width 1.6   spacing 1.0   pitch 10.8  offset 4.32}
  M9 {width 1.6   spacing 1.0   pitch 10.8  offset 4.32}
}
# Over the data macros M6, the only horizontal signal layer that crosses a macro row, has straps
# at twice the core's pitch; the core's M6 straps stop at the macros (doc/plan.rst, Power grid).
# The 900 MHz grade lays them at four times the core's pitch (DATA_M6_PITCH).
set data_m6_pitch [expr {[info exists ::env(DATA_M6_PITCH)] ? $::env(DATA_M6_PITCH) : 8.64}]
# DATA_M6_ALIGN = 1 puts them on the core's M6 strap rows (flow/grid.tcl).
set data_m6_align [expr {[info exists ::env(DATA_M6_ALIGN)] && $::env(DATA_M6_ALIGN) eq "1"}]
set macro_straps [subst {
  M5 {width 0.12  spacing 0.072 pitch 2.16 offset 0.54}
  M6 {width 0.288 spacing 0.096 pitch $data_m6_pitch offset 2.16}
}]
# The tag macros sit in the busiest part of the band. With two thin straps each they dropped
# 3.4% at the first sign-off, so they get wider straps at half the pitch.
set tag_macro_straps {M5 {width 0.216 spacing 0.096 pitch 1.08 offset 0.27}}
set macro_grid_halo 0.27        ;# less than the row cut, so the rails beside a macro still meet a strap
set via_cut_pitch {M6 0.078 M8 0.114}   ;# lower layer of the pair, on the deck's via spacing

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# BLOCKAGES
set mouth_depth 8.0             ;# soft blockage into each pin channel
set mouth_reach 6.0             ;# and out into the central band
set strip_mouth_reach 12.0      ;# west strips: into the band below and above the first macros

# SPARES
# Groups spread over the core by the logic that a first placement puts there, one for each
# spare_logic_per_group of cell area, each at the centre of that logic (doc/plan.rst, Spare cells).
# The gates are LVT, because a metal-only change can't swap thresholds later.
set spare_bin 15.0                  ;# um
set spare_logic_per_group 80.0      ;# um2 of logic cell area
set spare_gates {
  INVx1_ASAP7_75t_L 4  NAND2x1_ASAP7_75t_L 2  NOR2x1_ASAP7_75t_L 3  AOI21x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 3  AOI22x1_ASAP7_75t_L 2  XOR2x1_ASAP7_75t_L 1  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_group 1
set tie_low TIELOx1_ASAP7_75t_R

# SCAN
set scan_chains 16
set scan_rp_chain 15            ;# holds every rp_clk flop
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}   ;# threshold flavour kept
set scan_inverter INVx1              ;# restores Q where a flop had Q and its scan twin has QN
set scan_lockup DLLx1_ASAP7_75t_R
set async_inputs {rst_n rp_rst_n}   ;# ports that no clock times, so a flop they feed is a synchronizer stage

# PLACEMENT
set place_density 0.64

# SPEED GRADES
# Both grades keep layout G's die and pins (PIN_DEF, flow/bermuda_l1d_pins.def for the 850 MHz grade
# and its routed DEF for the 900 MHz one), and take four corrections that are not tied to the period:
# M6 over the data macros on the core's strap rows (DATA_M6_ALIGN = 1, above), the global-route
# stage's last routes as an update of the nets that the macro clock buffers touch
# (GRT_FINAL_UPDATE = 1, flow/route.tcl), port hold repaired against each corner's reference
# register (HOLD_PORT_REFERENCE = 1, flow/corners.tcl), and a setup miss on the extracted wires
# repaired by threshold swaps (ROUTED_SETUP_SWAP = 1, flow/hold_eco.tcl). flow/flow.mk sets them.
# The 900 MHz grade's own are CORE_PERIOD_PS = 1111, which the constraints read, its macro clock
# lead (MACRO_LEAD_PS = 88, flow/macro_clock.tcl), because its M stage needs the tag macros' read
# data earlier; M6 at 17.28 um over the data macros (DATA_M6_PITCH), for the routes that the larger
# repair takes; and the global-route stage's threshold swaps made before its route session
# (GRT_SWAP_FIRST = 1, flow/route.tcl), because at 1111 ps the repair swaps thousands of cells,
# whose nets a session would route again. flow/flow.mk puts those set into each stage's command,
# so that a stage runs again when one changes.
set pin_def [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : ""}]
set grt_swap_first [expr {[info exists ::env(GRT_SWAP_FIRST)] && $::env(GRT_SWAP_FIRST) eq "1"}]
set grt_final_update [expr {[info exists ::env(GRT_FINAL_UPDATE)] && $::env(GRT_FINAL_UPDATE) eq "1"}]

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set power_only_layers {M8 M9}
