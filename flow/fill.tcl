source [file dirname [info script]]/load.tcl
load_stage 12_2_eco

# filler cells only: the kit's decap cells break the Metal1 spacing rule next to routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

save_stage 13_fill
