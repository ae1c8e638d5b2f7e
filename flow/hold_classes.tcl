source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
set output $::env(HOLD_CLASSES)

read_timing_views
read_db $layout_dir/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# cells that hold repair inserted
set hold_cells {}
set other_delay_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    if {[string match sg13g2_dlygate* $master]} {
      dict set kind_of $name delay
    } elseif {[string match sg13g2_buf_* $master]} {
      dict set kind_of $name buffer
    } else {
      error "hold classes: hold cell $name is a $master, neither a buffer nor a delay cell"
    }
    lappend hold_cells $name
  } elseif {[string match sg13g2_dlygate* $master]} {
    regexp {^[a-z_]+} $name prefix
    dict incr other_delay_cells $prefix
  }
}
# spares for metal-only fixes, and hold cells on their nets, which none should have since every spare input is tied
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
set on_spares {}
foreach name $hold_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match spare_* [[$other getInst] getName]]} {
        lappend on_spares $name
      }
    }
  }
}
set on_spares [lsort -unique $on_spares]

if {![llength $hold_cells]} {
  error "hold classes: $layout_dir/final.odb holds no cell of hold repair (hold<N>)"
}

# functional mode at both corners and shift mode at the fast one, on the parasitics that the final
# report extracted and scaled, as the repair after routing loads them
set_mode func
set_mode shift
foreach corner {slow fast} {
  set parasitics $layout_dir/final_$corner.spef
  if {![file readable $parasitics]} {
    error "hold classes: no parasitics for the $corner corner ($parasitics)"
  }
  read_spef -corner $corner $parasitics
}
read_spef -name shift_fast $layout_dir/final_fast.spef
define_scene shift_fast -mode shift -liberty [dict get $corner_libraries fast] -spef shift_fast
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
read_layout_settings

# a SPEF of another layout leaves nets on estimates, so it is refused
lassign [parasitic_misses] missing partial
if {[llength $missing] || [llength $partial]} {
  error "hold classes: the parasitics do not match final.odb: [llength $missing] drivers without them, [llength $partial] in part"
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
}

proc drives_clock {name} {
  set net [[[$::block findInst $name] findITerm X] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# the class of the worst hold path through a cell at the fast corner of the scenes given, its
# slack, the cell's own delay on it, and the path's ends
proc classify {name scenes} {
  set paths {}
  foreach scene $scenes {
    lappend paths {*}[find_timing_paths -path_delay min -scene $scene -through [get_pins $name/X] -group_path_count 1]
  }
  if {![llength $paths]} {
    if {[drives_clock $name]} {
      return [list padding "" "" "" ""]
    }
    return [list none "" "" "" ""]
  }
  set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin eq "$name/X"} {
      set delay [expr {[get_property $point arrival] - $input}]
    }
  }
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  if {$end_inst ne "" && [string match */SCD [get_full_name $end]]} {
    set class scan
  } elseif {($start_inst ne "" && [[$start_inst getMaster] isBlock]) || ($end_inst ne "" && [[$end_inst getMaster] isBlock])} {
    set class sram
  } elseif {$start_inst eq ""} {
    set class input
  } elseif {$end_inst eq ""} {
    set class output
  } else {
    set class register
  }
  return [list $class [get_property $path slack] $delay [get_full_name $start] [get_full_name $end]]
}

set class_names {
  scan "scan shift, into SCD"
  register "register to register"
  input "port input"
  output "port output"
  sram "into or out of an SRAM"
  padding "clock padding"
  none "no hold path"
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return ""
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc table_row {columns} {
  return [format "%-24s %6s %12s %15s %7s" {*}$columns]
}
set border [table_row {======================== ====== ============ =============== =======}]

proc names_of {rows key} {
  return [expr {[dict exists $rows $key] ? [dict get $rows $key] : {}}]
}

# count, summed own delay, median slack without the cell and the count still needed, of a group
proc figures {names details} {
  set total 0.0
  set withouts {}
  set needed 0
  foreach name $names {
    if {[dict exists $details $name]} {
      lassign [dict get $details $name] delay without
      set total [expr {$total + $delay}]
      lappend withouts $without
      if {$without < 0} {
        incr needed
      }
    }
  }
  if {![llength $withouts]} {
    return [list [llength $names] n/a n/a n/a]
  }
  return [list [llength $names] [format "%.1f ns" $total] [format "%+.3f ns" [median $withouts]] $needed]
}

# a cell is still needed when the worst hold path through it, less the cell's own delay on that
# path, fails; the bypassed cell's wire is kept, as the nets it joined would carry about as much
proc classify_mode {mode scenes title} {
  set rows {}
  set details {}
  set missing {}
  foreach name $::hold_cells {
    lassign [classify $name $scenes] class slack delay start end
    set kind [dict get $::kind_of $name]
    dict lappend rows $class/$kind $name
    if {$class eq "none"} {
      lappend missing $name
    }
    if {$slack ne ""} {
      set without [expr {$slack - $delay}]
      dict set details $name [list $delay $without]
      puts $::tsv [join [list $mode $name $kind $class [format %.4f $delay] [format %.4f $slack] [format %.4f $without] $start $end] \t]
    } else {
      puts $::tsv [join [list $mode $name $kind $class "" "" "" "" ""] \t]
    }
  }

  puts $::text "$title\n"
  puts $::text $::border
  puts $::text [table_row {Class Cells "Delay, fast" "Median without" Needed}]
  puts $::text $::border
  set every {buffer {} delay {}}
  foreach {class label} [concat $::class_names {every "every class"}] {
    if {$class eq "every"} {
      lassign [dict values $every] buffers delays
    } else {
      set buffers [names_of $rows $class/buffer]
      set delays [names_of $rows $class/delay]
      dict lappend every buffer {*}$buffers
      dict lappend every delay {*}$delays
    }
    puts $::text [table_row [concat [list $label] [figures [concat $buffers $delays] $details]]]
    puts $::text [table_row [concat [list "  buffers"] [figures $buffers $details]]]
    puts $::text [table_row [concat [list "  delay cells"] [figures $delays $details]]]
  }
  puts $::text "$::border\n"
  return $missing
}

set text [open $output.new w]
set tsv [open [file rootname $output].tsv.new w]
puts $tsv [join {mode cell kind class delay slack slack_without startpoint endpoint} \t]
set buffers [llength [lsearch -all [dict values $kind_of] buffer]]
puts $text "Hold cells of $layout_dir/final.odb: [llength $hold_cells] ($buffers buffers,\
  [expr {[llength $hold_cells] - $buffers}] delay cells), by the worst hold path through each at the fast corner.\n"

# functional mode as the constraints set it, then the test inputs free and shift mode, as the
# repairs took them
classify_mode functional fast "Functional mode (scan_en and test_mode at 0)"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set repaired_missing [classify_mode repaired {fast shift_fast} "Test inputs free and shift mode, as hold repair saw them"]

puts $text "Spare cells, ties included: $spare_cells, with [llength $on_spares] hold cells on their nets[expr {[llength $on_spares] ? " ([join [lrange $on_spares 0 4] {, }])" : ""}]"
puts $text "Delay cells that hold repair did not insert: [expr {[dict size $other_delay_cells] ? [join [lmap {prefix count} $other_delay_cells {list $prefix* $count}] {, }] : "none"}]"
close $text
close $tsv

# in the modes that the repairs saw every hold cell lies on a timed path
if {[llength $repaired_missing]} {
  file delete $output.new [file rootname $output].tsv.new
  error "hold classes: [llength $repaired_missing] hold cells fit no class, such as [lrange $repaired_missing 0 4]"
}
file rename -force $output.new $output
file rename -force [file rootname $output].tsv.new [file rootname $output].tsv
puts "hold classes: [llength $hold_cells] cells, $buffers buffers, written to $output"
