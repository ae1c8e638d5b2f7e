source [file dirname [info script]]/load.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
} elseif {[info exists ::env(PICTURE_MARGIN)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set margin $::env(PICTURE_MARGIN)
  lappend options -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
}
if {[info exists ::env(PICTURE_OPTION)]} {
  lappend options -display_option $::env(PICTURE_OPTION)
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}] {*}$options $::env(PICTURE)
