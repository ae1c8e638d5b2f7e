source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

set views $::env(HANDOFF_DIR)
set block_name $::env(HANDOFF_BLOCK)
set part $::env(HANDOFF_CHECK)
set corner $part
if {$part eq "abstract"} {
  set corner typ_1p20V_25C
}
regexp {^grade_\d+_(\w+)$} $part -> corner

set failures 0
proc verdict {ok item text} {
  if {$ok} {
    puts [format "ok    %-10s %s" $item $text]
  } else {
    puts [format "FAIL  %-10s %s" $item $text]
    incr ::failures
  }
}

proc finish {} {
  puts "views check $::part: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# runs a read and keeps what it printed, so that a warning fails the check like an error
proc quiet_read {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} problem]
  set text [utl::redirectStringEnd]
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $text]
  if {$failed} {
    lappend complaints $problem
  }
  return $complaints
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc sample {lines {count 3}} {
  return [join [lrange $lines 0 [expr {$count - 1}]] "; "]
}

proc bus_widths {names} {
  set widths {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend widths $base $index
    }
  }
  dict map {base indices} $widths {
    set indices [lsort -integer -unique $indices]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
      format "%d bits with gaps" [llength $indices]
    } else {
      llength $indices
    }
  }
}

# the final netlist, linked with the corner's cells
read_physical_views
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
set netlist $views/$block_name.v
set complaints [quiet_read {read_verilog $netlist; link_design $block_name}]
verdict [expr {![llength $complaints]}] netlist "$netlist links as $block_name[expr {[llength $complaints] ? ": [sample $complaints]" : ""}]"
if {[llength $complaints]} {
  finish
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
set netlist_buses [bus_widths [dict keys $ports]]
puts "netlist: [dict size $ports] ports, [dict size $netlist_buses] buses"

# constraints of one speed grade at one corner and the grade's sign-off report, against the periods of that
# grade's limits
if {[regexp {^grade_(\d+)_\w+$} $part -> grade]} {
  set configs [string map {: " "} $::env(HANDOFF_GRADES)]
  if {![dict exists $configs $grade]} {
    verdict 0 sdc "no sign-off configuration of the $grade MHz grade among $::env(HANDOFF_GRADES)"
    finish
  }
  set config [dict get $configs $grade]
  set periods {}
  foreach table [split [string map {"\[\[" \x01} [read_text signoff/$config.limits.toml]] \x01] {
    if {[regexp {^timing\.clock\]\]} $table] && [regexp {modes\s*=\s*\[[^\]]*"func"} $table]
        && [regexp -line {^name\s*=\s*"([^"]+)"} $table -> name] && [regexp -line {^period_ns\s*=\s*([0-9.]+)} $table -> period]} {
      dict set periods $name $period
    }
  }
  if {![dict exists $periods clk_core] || ![dict exists $periods clk_bus]} {
    verdict 0 sdc "signoff/$config.limits.toml gives no functional period of clk_core and clk_bus"
    finish
  }

  # a chip reads the copy without the project's files, the sign-off helper or the flow's variables
  unset -nocomplain ::env(CORE_PERIOD)
  set constraints $views/func_${grade}_$corner.sdc
  set text [expr {[file exists $constraints] ? [read_text $constraints] : ""}]
  set commands [regsub -all -line {^\s*#.*$} [regsub -all {\[get_pins \{[^\{\}]*\}\]} $text ""] ""]
  set found [lsort -unique [regexp -all -inline {\$|\{\*\}|::env|\msource\M|\mproc\M|at_mean_arrival|\[expr} $commands]]
  set references [llength [regexp -all -inline -- {-reference_pin \[get_pins} $text]]
  set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $text]]
  verdict [expr {$text ne "" && ![llength $found]}] sdc \
    "[file tail $constraints] [expr {$text eq "" ? "is missing or empty" : [llength $found] ? "holds [join $found ", "]" : "is plain SDC"}]"
  verdict [expr {$delays > 0 && $references == $delays}] sdc \
    "[file tail $constraints]: $references of $delays port delays count from a reference register"
  set ::clock_tree_built 1
  set complaints [quiet_read {read_sdc $constraints}]
  verdict [expr {![llength $complaints]}] sdc \
    "[file tail $constraints] reads on the netlist without CORE_PERIOD set[expr {[llength $complaints] ? ": [sample $complaints]" : ""}]"
  set found {}
  set faults 0
  dict for {clock period} $periods {
    set object [get_clocks -quiet $clock]
    set actual [expr {[llength $object] ? [get_property $object period] : "none"}]
    if {![string is double -strict $actual] || abs($actual - $period) > 1e-4} {
      incr faults
    }
    lappend found "$clock $actual ns ([format %.0f [expr {1000.0 / $period}]] MHz in the limits)"
  }
  verdict [expr {!$faults}] sdc "[file tail $constraints] clocks: [join $found ", "]"

  # the grade's own sign-off report, of the expected run and on the final DEF of the layout handed off; the
  # timer's Tcl has no JSON reader, so Python reads it
  set runs [string map {: " "} $::env(HANDOFF_RUNS)]
  set run [expr {[dict exists $runs $grade] ? [dict get $runs $grade] : "none"}]
  set layout_def $layout_dir/final.def
  set report $views/signoff_$grade.json
  set reader {import hashlib, json, sys; report = json.load(open(sys.argv[1]))
signed = report.get("inputs", {}).get(sys.argv[2])
digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest()
print(report.get("name", "none"), report.get("verdict", "none"), report.get("figures", {}).get("period_clk_core_ns", "none"),
      "same" if signed == digest else "other" if signed else "absent")}
  if {[catch {exec python3 -c $reader $report $layout_def} content] || [llength $content] != 4} {
    verdict 0 report "[file tail $report] does not read as a sign-off report: [lindex [split $content \n] end]"
    finish
  }
  lassign $content name outcome period signed
  set ok [expr {$name eq $run && $signed eq "same" && [string is double -strict $period] && abs($period - [dict get $periods clk_core]) < 1e-4}]
  set layout_text [dict get {same "as it signed off" other "changed since it signed off" absent "not among its inputs"} $signed]
  verdict $ok report "[file tail $report]: run of $name ($run expected), $layout_def $layout_text, clk_core period $period ns, verdict $outcome"
  finish
}

if {$part eq "abstract"} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]

  # outline of the revision's layout
  set outline_def $layout_dir/final.def
  set file [open $outline_def]
  set head [read $file 20000]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> def_units] || ![regexp {DIEAREA ([^;]*);} $head -> points]} {
    verdict 0 outline "no DIEAREA in the head of $outline_def"
    finish
  }
  set outline {}
  foreach {x y} [regexp -all -inline {\-?\d+} $points] {
    lappend outline [expr {$x * $dbu / $def_units}] [expr {$y * $dbu / $def_units}]
  }
  set xs [lmap {x y} $outline {set x}]
  set ys [lmap {x y} $outline {set y}]
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    die_x0 die_y0 die_x1 die_y1
  set inner {}
  foreach {x y} $outline {
    if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} {
      lappend inner $x $y
    }
  }
  lassign $inner notch_x notch_y
  set notched [expr {[llength $outline] == 12 && [llength $inner] == 2 \
    && "$notch_x $die_y1" in [lmap {x y} $outline {list $x $y}] && "$die_x1 $notch_y" in [lmap {x y} $outline {list $x $y}]}]
  verdict $notched outline [format "die %.2f x %.2f um, notch corner at (%.2f, %.2f) um, from %s" \
    [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] $outline_def]
  if {!$notched} {
    finish
  }

  # abstract, read with the kit's technology
  set abstract $views/$block_name.lef
  set complaints [quiet_read {read_lef $abstract}]
  set master [[ord::get_db] findMaster $block_name]
  if {$master ne "NULL" && [[$master getLib] getName] ne [file rootname [file tail $abstract]]} {
    set master NULL
  }
  verdict [expr {![llength $complaints] && $master ne "NULL"}] lef \
    "$abstract [expr {$master eq "NULL" ? "holds no macro $block_name" : "reads"}][expr {[llength $complaints] ? ": [sample $complaints]" : ""}]"
  if {$master eq "NULL"} {
    finish
  }
  verdict [expr {[$master getWidth] == $die_x1 - $die_x0 && [$master getHeight] == $die_y1 - $die_y0}] size \
    [format "SIZE %.3f BY %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

  # one PIN statement a port
  set text [read_text $abstract]
  set statements {}
  foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {
    dict incr statements $name
  }
  set repeated [dict keys [dict filter $statements script {name count} {expr {$count > 1}}]]
  verdict [expr {![llength $repeated]}] lef "[dict size $statements] PIN statements[expr {[llength $repeated] ? ", repeated: [sample $repeated 5]" : ", none repeated"}]"

  # planned edge and layer of each interface
  set pin_plan {
    west  Metal3 {link*}
    notch Metal3 {pos_*}
    east  Metal3 {drain_* axil_*}
    south Metal4 {clk_core clk_bus rst_core_n rst_bus_n scan_en test_mode scan_in* scan_out*}
  }
  proc on_edge {edge x0 y0 x1 y1} {
    switch $edge {
      west  { expr {$x0 == $::die_x0} }
      notch { expr {$x1 == $::notch_x && $y0 >= $::notch_y && $y1 <= $::die_y1} }
      east  { expr {$x1 == $::die_x1 && $y1 <= $::notch_y} }
      south { expr {$y0 == $::die_y0} }
    }
  }
  proc in_outline {x0 y0 x1 y1} {
    expr {$x0 >= $::die_x0 && $y0 >= $::die_y0 && $x1 <= $::die_x1 && $y1 <= $::die_y1
      && !($x1 > $::notch_x && $y1 > $::notch_y)}
  }

  set terms {}
  foreach mterm [$master getMTerms] {
    dict set terms [$mterm getName] $mterm
  }
  set counts {}
  set misplaced {}
  foreach {edge layer patterns} $pin_plan {
    dict set counts $edge 0
  }
  dict for {name direction} $ports {
    set edge ""
    foreach {plan_edge plan_layer patterns} $pin_plan {
      foreach pattern $patterns {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge $plan_edge
          set layer $plan_layer
        }
      }
    }
    if {$edge eq ""} {
      lappend misplaced "$name has no planned edge"
      continue
    }
    if {![dict exists $terms $name]} {
      lappend misplaced "$name is missing"
      continue
    }
    set faults [llength $misplaced]
    set mterm [dict get $terms $name]
    if {[string tolower [$mterm getIoType]] ne $direction || [$mterm getSigType] ne "SIGNAL"} {
      lappend misplaced "$name is [string tolower [$mterm getIoType]] [$mterm getSigType], not $direction SIGNAL"
    }
    set shapes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
    if {![llength $shapes]} {
      lappend misplaced "$name has no shape"
    }
    foreach box $shapes {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set shape_layer [[$box getTechLayer] getName]
      if {$shape_layer ne $layer || ![on_edge $edge {*}$corners] || ![in_outline {*}$corners]} {
        lappend misplaced [format "%s on %s at (%.2f %.2f %.2f %.2f), planned %s edge on %s" $name $shape_layer \
          {*}[lmap value $corners {expr {$value / double($dbu)}}] $edge $layer]
      }
    }
    if {[llength $misplaced] == $faults} {
      dict incr counts $edge
    }
  }
  verdict [expr {![llength $misplaced]}] pins \
    "[join [lmap {edge count} $counts {list $count $edge}] ", "] ports on their planned edge and layer[expr {[llength $misplaced] ? ", [llength $misplaced] not: [sample $misplaced]" : ""}]"

  # supply pins and pins of no port
  set extra {}
  set supplies {VDD "" VSS ""}
  set supply_faults {}
  foreach {name mterm} $terms {
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
      set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
      if {![llength $boxes]} {
        lappend supply_faults "$name has no shape"
      }
      foreach box $boxes {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] ne "TopMetal1" || ![in_outline {*}$corners]} {
          lappend supply_faults "$name on [[$box getTechLayer] getName] at ([join [lmap value $corners {expr {$value / double($dbu)}}]])"
        }
      }
      dict set supplies $name $use
    } elseif {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  verdict [expr {![llength $extra]}] pins "[llength $extra] pins of no netlist port[expr {[llength $extra] ? ": [sample $extra 5]" : ""}]"
  verdict [expr {[dict get $supplies VDD] eq "POWER" && [dict get $supplies VSS] eq "GROUND" && ![llength $supply_faults]}] supply \
    "[join [dict keys [dict filter $supplies value ?*]]] on TopMetal1 within the outline[expr {[llength $supply_faults] ? ", faults: [sample $supply_faults]" : ""}]"

  # the chip routes and straps over the block on TopMetal2
  set covered {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "TopMetal2" && ([$box xMin] < $notch_x || [$box yMin] < $notch_y)} {
      lappend covered [format "(%.2f %.2f %.2f %.2f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
  }
  verdict [expr {![llength $covered]}] obstruct "[llength $covered] TopMetal2 obstructions over the block[expr {[llength $covered] ? ": [sample $covered]" : ""}]"

  # the chip places its encoder in the notch, so no obstruction reaches into it
  set intruding {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "OVERLAP" && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      lappend intruding "[[$box getTechLayer] getName] [format "(%.2f %.2f %.2f %.2f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]"
    }
  }
  verdict [expr {![llength $intruding]}] notch "[llength $intruding] obstructions in the notch[expr {[llength $intruding] ? ": [sample $intruding]" : ""}]"

  # shift constraints, as the layout used them; each grade's functional constraints are checked on their own
  set copy $views/shift.sdc
  set source $::env(SHIFT_SDC)
  set same [expr {[file exists $copy] && [file exists $source]}]
  if {$same} {
    set same [expr {[read_text $copy] eq [read_text $source]}]
  }
  verdict $same sdc "$copy [expr {$same ? "equals" : "differs from"} ] $source"
  set ::clock_tree_built 1
  set complaints [quiet_read {read_sdc $views/shift.sdc}]
  verdict [expr {![llength $complaints]}] sdc "shift.sdc reads on the netlist[expr {[llength $complaints] ? ": [sample $complaints]" : ""}]"
  finish
}

# timing model of the corner, against the netlist's ports
set model $views/${block_name}_$corner.lib
set complaints [quiet_read {read_liberty $model}]
set cells [get_lib_cells -quiet */$block_name]
verdict [expr {![llength $complaints] && [llength $cells] == 1}] liberty \
  "$model [expr {[llength $cells] == 1 ? "reads" : "holds [llength $cells] cells named $block_name"}][expr {[llength $complaints] ? ": [sample $complaints]" : ""}]"
if {[llength $cells] != 1} {
  finish
}
set cell [lindex $cells 0]
set pins {}
set clocks {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd] || [$port is_bus]} {
    continue
  }
  dict set pins [get_name $port] [get_property $port direction]
  if {[get_property $port is_clock]} {
    lappend clocks [get_name $port]
  }
}
$iterator finish
set differ {}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend differ "$name missing"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend differ "$name [dict get $pins $name], not $direction"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend differ "$name of no netlist port"
  }
}
verdict [expr {![llength $differ]}] liberty "[dict size $pins] pins against [dict size $ports] ports[expr {[llength $differ] ? ", [llength $differ] differ: [sample $differ]" : ", names and directions equal"}]"

# bus widths as the model declares them
set text [read_text $model]
set types {}
foreach {group name width} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)} $text] {
  dict set types $name $width
}
set declared {}
foreach {group name type} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?} $text] {
  dict set declared $name [expr {[dict exists $types $type] ? [dict get $types $type] : "no type $type"}]
}
set differ {}
dict for {name width} $netlist_buses {
  if {![dict exists $declared $name] || [dict get $declared $name] ne $width} {
    lappend differ "$name\[$width\] is [expr {[dict exists $declared $name] ? [dict get $declared $name] : "not a bus"}]"
  }
}
foreach name [dict keys $declared] {
  if {![dict exists $netlist_buses $name]} {
    lappend differ "bus $name of no netlist port"
  }
}
verdict [expr {![llength $differ]}] liberty "[dict size $declared] buses declared[expr {[llength $differ] ? ", [llength $differ] differ: [sample $differ]" : ", widths equal the netlist's"}]"
verdict [expr {[lsort $clocks] eq {clk_bus clk_core}}] liberty "clock pins: [lsort $clocks]"

# parasitics of the corner, against the final netlist
set parasitics $views/${block_name}_$corner.spef
set complaints [lmap line [quiet_read {read_spef $parasitics}] {string map [list "$parasitics: " ""] $line}]
verdict [expr {![llength $complaints]}] spef "$parasitics reads[expr {[llength $complaints] ? " with [llength $complaints] complaints: [sample $complaints 2]" : " without complaint"}]"
if {[catch {parasitic_misses} misses]} {
  verdict 0 spef $misses
} else {
  lassign $misses missing partial open
  verdict [expr {![llength $missing]}] spef "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ", such as [join [lrange $missing 0 2] ", "]" : ""}], $open open spare outputs"
  verdict [expr {![llength $partial]}] spef "[llength $partial] drivers with loads not joined to them"
}

finish
