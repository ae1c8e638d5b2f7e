lassign $argv file_list sdc out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# cells
# scan flops and lockup latches are put in by the layout after the floorplan, so synthesis maps to plain flops only
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers
# every register of the source keeps its name and polarity, so that the netlist pairs with the source in sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set list [open $file_list]
set files [split [string trim [read $list]] \n]
close $list
read_rtl -top dap_projector {*}$files
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the registers' mean clock arrival once the tree is built, so ports are timed against
# an ideal clock here rather than against the clock port less an estimated tree
set_clock_latency 0 [all_clocks]

# clock gates
# gates that the source instantiates stay as placed, also one whose enable is always on
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# build
# a further 5% on paths between registers leaves room for what placement and the clock tree add
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 1000 -format end > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/dap_projector.v

# cells by unit
set usage [open $out_dir/cells.txt]
set module ""
foreach line [split [read $usage] \n] {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {[string match "* *" $name] ? "" : $name}]
    lassign {0 0.0 {} 0} own_cells($module) own_area($module) children($module) listing
    continue
  }
  if {$module eq ""} continue
  if {[regexp {^\s+([0-9]+)\s+([0-9.]+) cells$} $line -> count area]} {
    lassign [list $count $area] own_cells($module) own_area($module)
  } elseif {[regexp {^\s+[0-9]+\s+-\s+submodules$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> count child]} {
    lappend children($module) $child $count
  } else {
    set listing 0
  }
}
close $usage

proc add_instances {module count} {
  global own_cells own_area children unit_instances unit_cells unit_area
  regsub {(\$v?[0-9]+|__[0-9a-f]+)$} $module {} unit
  if {![info exists unit_cells($unit)]} { lassign {0 0 0.0} unit_instances($unit) unit_cells($unit) unit_area($unit) }
  incr unit_instances($unit) $count
  incr unit_cells($unit) [expr {$count * $own_cells($module)}]
  set unit_area($unit) [expr {$unit_area($unit) + $count * $own_area($module)}]
  foreach {child each} $children($module) { add_instances $child [expr {$count * $each}] }
}
add_instances dap_projector 1

set table [open $out_dir/units.txt w]
puts $table [format "%-24s %9s %9s %12s" unit instances cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
  puts $table [format "%-24s %9d %9d %12.1f" $unit $unit_instances($unit) $unit_cells($unit) $unit_area($unit)]
  incr total_cells $unit_cells($unit)
  set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $table [format "%-24s %9s %9d %12.1f" total "" $total_cells $total_area]
close $table
