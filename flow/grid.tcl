source [file dirname [info script]]/load.tcl
load_stage 5_scan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on Metal1, fed from upright TopMetal1 straps, which are the block's supply pins
set strap_width 3.2
set strap_pitch 100.8
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, close enough that both
# VDD! near the pins and VDDARRAY! over the array are crossed in either orientation
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_grid
