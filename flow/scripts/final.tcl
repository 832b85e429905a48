# Final database, its DEF and the GDS streamed with the kit's cell layouts
source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT)

set final [file join $::env(BUILD_DIR) final]
save_checkpoint
write_db $final.odb
write_def $final.def
write_verilog $final.v

set lyt $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS)]
set gds [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
exec klayout -zz -rd design_name=$::env(TOP) -rd in_def=$final.def -rd tech_file=$lyt \
  -rd lef_files=$lefs -rd gds_files=$gds -rd out_file=$final.gds \
  -r $::env(STREAM_SCRIPT_FILES) >@ stdout 2>@ stderr
