source [file dirname [info script]]/load.tcl
load_stage 6_1_spares
source $flow_dir/plan.tcl

# units in their strips: the link FIFOs and merge beside the link pins, the drain and the
# control slave beside theirs; other cells stay out of the fences
set block [ord::get_db_block]
foreach {name boxes units} $fenced_units {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set location [$inst getLocation]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[lindex $location 0] >= $x0 * $dbu && [lindex $location 0] < $x1 * $dbu
            && [lindex $location 1] >= $y0 * $dbu && [lindex $location 1] < $y1 * $dbu} {
          $group addInst $inst
          incr members
          break
        }
      }
      continue
    }
    foreach pattern $units {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "fence $name: $members cells"
}

set_routing_layers -signal $signal_layers -clock $signal_layers
global_placement -timing_driven -routability_driven -density 0.6

save_stage 7_global_place
