# drivers that the parasitics miss, in full and in part, as lists of pins; the open outputs of spare
# cells have no net and so nothing to annotate, and are counted apart
proc parasitic_misses {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set lists {unannotated {} partially {}}
  set counts {}
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $line -> count kind]} {
      set current [lindex $kind 0]
      dict set counts $current $count
    } elseif {[regexp {^ +(\S+)$} $line -> pin] && $current ne ""} {
      dict lappend lists $current $pin
    } elseif {[string trim $line] ne ""} {
      error "parasitic annotation: line not understood: $line"
    }
  }
  foreach kind {unannotated partially} {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $lists $kind]]} {
      error "parasitic annotation: the report does not list its $kind drivers"
    }
  }
  set missing {}
  set open 0
  set block [ord::get_db_block]
  foreach pin [dict get $lists unannotated] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && [string match spare_* [$inst getName]]} {
      incr open
    } else {
      lappend missing $pin
    }
  }
  return [list $missing [dict get $lists partially] $open]
}
