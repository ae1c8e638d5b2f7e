source [file dirname [info script]]/load.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

set options {}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_OPTION)]} {
  lappend options -display_option $::env(PICTURE_OPTION)
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}] {*}$options $::env(PICTURE)
