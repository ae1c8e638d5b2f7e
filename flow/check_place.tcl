source [file dirname [info script]]/load.tcl
read_physical_views
read_timing_views
read_def $::env(CHECK_DEF)
read_constraints

set failures {}

# constraints that match nothing, or the wrong kind of object
foreach line [split $::sdc_messages \n] {
  if {[regexp {not found|left out|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}

# every endpoint constrained; an input that the constraints bound by set_max_delay alone, as an
# asynchronous reset is, leaves its first register without a clocked path, which is allowed
set bounded {}
set sdc_file [open $::env(SDC)]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend bounded {*}$ports
  }
}
close $sdc_file

proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$other getInst] getMaster] getName]]} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

utl::redirectStringBegin
check_setup -verbose
set setup [utl::redirectStringEnd]
puts -nonewline $setup
set block [ord::get_db_block]
set listing 0
foreach line [split $setup \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)/(\S+)$} $line -> instance pin]} {
    set inst [$block findInst $instance]
    set port [expr {$inst eq "NULL" ? "" : [driving_port [$inst findITerm $pin]]}]
    set excused 0
    foreach pattern $bounded {
      if {$port ne "" && [string match $pattern $port]} {
        set excused 1
      }
    }
    if {$excused} {
      puts "note: $instance/$pin is bounded from $port by set_max_delay"
    } else {
      lappend failures "timing: $instance/$pin is unconstrained"
    }
  } elseif {![regexp {^\s} $line]} {
    set listing 0
  }
}

# legal placement, memories fixed inside the core on the manufacturing grid
if {[catch {check_placement -verbose} problem]} {
  lappend failures "placement: $problem"
}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "memory [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memory [$inst getName] lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "memory [$inst getName] is off the manufacturing grid"
  }
}

# every supply pin on its net, and each net one connected grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "supplies: $floating supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} problem]} {
    lappend failures "supplies: $net $problem"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "placement checks: FAIL, [llength $failures] items"
  exit 1
}
puts "placement checks: PASS"
