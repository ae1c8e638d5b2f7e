source [file dirname [info script]]/load.tcl
load_stage 2_floorplan
source $flow_dir/plan.tcl

# find each memory by its master and the unit in its name
set block [ord::get_db_block]
set unit_pattern {(?:^|[./])u_(cal|last|matrix|image)(?:\\?\[|_)?([0-9]*)\\?\]?(?=[./]|$)}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {![regexp $unit_pattern [$inst getName] -> unit index]} {
    error "memory [$inst getName] belongs to no known unit"
  }
  if {[info exists memory($unit$index)]} {
    error "memories [$inst getName] and [$memory($unit$index) getName] both map to $unit$index"
  }
  set memory($unit$index) $inst
}

foreach slot $macro_slots {
  lassign $slot unit index x y orientation
  if {![info exists memory($unit$index)]} {
    error "no memory found for u_$unit$index"
  }
  set inst $memory($unit$index)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  unset memory($unit$index)
}
if {[array size memory] > 0} {
  error "memories without a slot: [array names memory]"
}

cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

save_stage 3_macros
