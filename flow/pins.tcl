source [file dirname [info script]]/load.tcl
load_stage 3_macros
source $flow_dir/plan.tcl

# scan position on the notch's upright edge, just above the inner corner
set y [expr {$die_south_top + 20.16}]
foreach port [lsort -dictionary [lmap port [get_ports pos_*] {get_name $port}]] {
  place_pin -pin_name $port -layer $side_pin_layer -location [list [expr {$die_notch_x - 0.36}] $y] -pin_size {0.72 0.2}
  set y [expr {$y + 2.52}]
}

# event links along the whole west edge, beside the fenced strip of their FIFOs, link0 lowest
set west_begin 600.0
set west_span [expr {($die_y1 - 40 - $west_begin) / 4}]
foreach link {link0 link1 link2 link3} {
  set top [expr {$west_begin + $west_span}]
  set_io_pin_constraint -pin_names [get_ports ${link}_*] -region left:$west_begin-$top
  set west_begin $top
}

# drain stream and control bus on the east edge of the south arm
set_io_pin_constraint -pin_names [get_ports drain_*] -region right:*
set_io_pin_constraint -pin_names [get_ports drain_*] -group
set_io_pin_constraint -pin_names [get_ports axil_*] -region right:*
set_io_pin_constraint -pin_names [get_ports axil_*] -group

# clocks, resets and test on the south edge, below the gap between the image columns
set south_begin [expr {$image_west_x + $macro_width + $keep_out}]
set south_end [expr {$image_east_x - $keep_out}]
set south_ports [get_ports {clk_core clk_bus rst_core_n rst_bus_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_begin-$south_end

# every port must belong to one of the groups above
set known {link* drain_* axil_* pos_* clk_core clk_bus rst_core_n rst_bus_n scan_en test_mode scan_in* scan_out*}
foreach port [get_ports *] {
  set name [get_name $port]
  set matched 0
  foreach pattern $known {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    error "port $name has no edge in the plan"
  }
}

# every pin comes from the DEF named, when one is, since the pin placer follows the netlist and would
# move pins between revisions and releases
if {[info exists ::env(PIN_DEF)]} {
  set block [ord::get_db_block]
  set file [open $::env(PIN_DEF)]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units] || $units != $dbu} {
    error "$::env(PIN_DEF) is not in the database's units"
  }
  set pins [lindex [regexp -inline {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text] 1]
  set count 0
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} $pins] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N ;} \
      $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pin entry not understood in $::env(PIN_DEF): [string range $entry 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name of $::env(PIN_DEF) is not in the netlist"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr count
  }
  if {$count != [llength [$block getBTerms]]} {
    error "$::env(PIN_DEF) places $count pins for [llength [$block getBTerms]] ports"
  }
} else {
  place_pins -hor_layers $side_pin_layer -ver_layers $end_pin_layer -min_distance 2 -min_distance_in_tracks
}

save_stage 4_pins
