source [file dirname [info script]]/load.tcl
load_stage 13_fill

# rules and antennas of the finished layout, fillers included
drt::check_drc -output_file $layout_dir/14_final_drc.rpt
check_antennas -report_file $layout_dir/14_final_antenna.rpt

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $layout_dir/final.v
