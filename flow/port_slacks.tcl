set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set views $::env(HANDOFF_DIR)
set block_name $::env(HANDOFF_BLOCK)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(SLACK_SDC)

# the final netlist with the corner's cells and parasitics; OpenROAD links against the LEF masters as well,
# and the constraints' helper leaves the macros out of the mean only where it finds them there
if {[info commands read_lef] ne ""} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
# the memories' fast view is characterised at -55 C, so it is found by process and voltage
foreach master $sram_masters {
  set view [glob $sram_dir/lib/${master}_[join [lrange [split $corner _] 0 1] _]_*.lib]
  read_liberty [lindex $view 0]
}
read_verilog $views/$block_name.v
link_design $block_name
read_spef $views/${block_name}_$corner.spef

# a chip's timer has none of the project's files, so a plain copy may source nothing
if {[info exists ::env(SLACK_PLAIN)] && $::env(SLACK_PLAIN)} {
  rename source {}
  proc source {args} {
    error "[file tail $::constraints] sources [lindex $args end], which a chip's timer does not have"
  }
}

set ::clock_tree_built 1
read_sdc $constraints

# the register that each clock's budgets refer to, where the helper picked one
if {[info exists ::env(SLACK_PINS)]} {
  set file [open $::env(SLACK_PINS) w]
  foreach clock {clk_core clk_bus} {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "$clock has no reference register at $corner"
    }
    puts $file "$clock [get_full_name [lindex $words 3]]"
    puts "reference $clock: [get_full_name [lindex $words 3]]"
  }
  close $file
}

# worst setup and hold slack of every port that a path starts or ends at
proc worst {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  format %.6f [get_property [lindex $ends 0] slack]
}

set file [open $::env(SLACK_TABLE) w]
set timed 0
set ports {}
foreach object [get_ports *] {
  dict set ports [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $ports]] {
  set object [dict get $ports $port]
  set direction [get_property $object direction]
  set setup [worst $object $direction max]
  set hold [worst $object $direction min]
  if {$setup eq "none" && $hold eq "none"} {
    continue
  }
  puts $file "$port\t$direction\t$setup\t$hold"
  incr timed
}
close $file
puts "port slacks $corner: $timed ports timed with [file tail $constraints]"
