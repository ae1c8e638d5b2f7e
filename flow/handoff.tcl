source [file dirname [info script]]/load.tcl

# one corner a session, because a model written with several corners loaded takes the slow delays
set corner $::env(HANDOFF_CORNER)
set parasitics $::env(HANDOFF_SPEF)
set handoff_dir $::env(HANDOFF_DIR)

read_physical_views
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
read_db $layout_dir/final.odb

# the constraints lack set_driving_cell, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name dap_projector_$corner $handoff_dir/dap_projector_$corner.lib
if {$corner eq "typ_1p20V_25C"} {
  write_verilog $handoff_dir/dap_projector.v

  # each layer in use is blocked whole, so that both revisions give the same abstract; the blockages
  # are cut to the L and taken off TopMetal2 afterwards, since they cover the notch and every layer
  write_abstract_lef -bloat_occupied_layers $handoff_dir/abstract_raw.lef
}
