lassign $argv top netlist stages sdc_file
set sources [lrange $argv 4 end]
set out_dir [file dirname $netlist]

set_thread_count 4

# LIBRARIES
# Slow corner only. The first cell library sets the units (ps, fF). The SRAM views are in ns,
# so they are read last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flavours {RVT LVT}

foreach vt $flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x21.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x21.lef

# CELLS
# The platform bars the sub-unit drive strengths. Flip-flops are limited to those with a scan
# twin (DFFHQNx1 to x3 become SDFHx1 to x3), because the layout swaps in scan flops by cell name.
# No falling-edge, set/reset or latch cells are wanted, and scan flops come only with scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# DESIGN
read_rtl -top $top {*}$sources

# Registers keep their names and their polarity, so that sign-off can pair them with the RTL
# and the scan swap finds them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# An always-open gate would otherwise be folded into its clock.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $netlist
write_reference -findings $out_dir/ref.findings $out_dir/ref.v
