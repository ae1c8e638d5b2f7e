source [file dirname [info script]]/load.tcl
load_stage final 0
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/final_$corner.spef
}
read_timed_constraints

# worst setup at the slow corner and hold at the fast one through every net that the change rewired or
# the router laid again
set file [open $layout_dir/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
if {![llength $names]} {
  error "eco paths: $layout_dir/changed_nets.txt lists no net"
}
set worst [dict create max inf min inf]
foreach name $names {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "eco paths: no net $name in the timer"
  }
  set line [format "eco path %-32s" $name]
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      append line [format "  %s %7.3f ns (%s to %s)" [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
    } else {
      append line [format "  %s unconstrained" [expr {$delay eq "max" ? "setup" : "hold"}]]
    }
  }
  puts $line
}
puts [format "eco paths at %s ns: worst setup %.3f ns, worst hold %.3f ns" $::env(CORE_PERIOD) \
  [dict get $worst max] [dict get $worst min]]

foreach name $names {
  report_checks -through [get_nets $name] -path_delay max -corner slow -fields {capacitance slew} -digits 3
  report_checks -through [get_nets $name] -path_delay min -corner fast -digits 3
}
