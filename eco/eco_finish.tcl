source flow/settings.tcl
source flow/load.tcl
source flow/corners.tcl
open_corners [expr {[info exists ::env(ECO_LAST_STAGE)] ? $::env(ECO_LAST_STAGE) : "17_eco_repair"}] 1
check_port_buffers

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# GDS
# Merged as the base's, with the fakeram macros left as empty cells.
set cell_gds [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd def_file=$flow_dir/final.def -rd out=$flow_dir/final.gds \
  -rd tech=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs -rd cells=$cell_gds \
  -rd allow_empty=fakeram.* -r flow/gds_merge.py >@ stdout 2>@ stderr

# EXTRACTED TIMING
read_extraction $flow_dir/final.spef
report_stage extracted
report_check_types -max_slew -max_capacitance -max_fanout
