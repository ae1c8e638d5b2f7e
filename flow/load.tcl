set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# memories come from the kit's own folder: the platform's copy of the 512x64 Liberty
# gives A_DOUT a capacitance limit in farads, which no driver can meet
proc sram_view {master kind {corner ""}} {
  if {$kind eq "lef"} {
    set path $::sram_dir/lef/$master.lef
  } else {
    set path [lindex [glob -nocomplain $::sram_dir/lib/${master}_${corner}_*.lib] 0]
  }
  if {$path eq "" || ![file exists $path]} {
    error "no $kind view of $master"
  }
  return $path
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef [sram_view $master lef]
  }
}

# slow corner for setup, fast corner for hold
proc read_timing_views {} {
  define_corners slow fast
  set ::corner_libraries [dict create \
    slow [list $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    fast [list $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
  foreach master $::sram_masters {
    dict lappend ::corner_libraries slow [sram_view $master lib slow_1p08V]
    dict lappend ::corner_libraries fast [sram_view $master lib fast_1p32V]
  }
  dict for {corner files} $::corner_libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# messages of the constraints are kept, so that a later check can fail on a name that matches nothing
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC)} problem]
  set ::sdc_messages [utl::redirectStringEnd]
  puts -nonewline $::sdc_messages
  if {$failed} {
    error $problem
  }
  read_layout_settings
}

# cut resistances as the technology LEF states them
proc cut_resistances {} {
  set file [open $::platform_dir/lef/sg13g2_tech.lef]
  set cuts {}
  set layer ""
  set type ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { lassign [list [lindex $words 1] ""] layer type }
      TYPE { set type [lindex $words 1] }
      RESISTANCE {
        if {$layer ne "" && $type eq "CUT"} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $file
  if {[dict size $cuts] == 0} {
    error "no cut resistance in the technology LEF"
  }
  return $cuts
}

proc read_layout_settings {} {
  source $::platform_dir/setRC.tcl
  # the platform's settings give the cuts a tenth of the LEF's resistance, and the database keeps
  # that for extraction too; sign-off extracts with the LEF's, so estimates and extraction take them
  dict for {layer ohms} [cut_resistances] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  # settings that only the place-and-route tool has, such as wire estimates from the extraction rules
  # and the options of its hold repair
  set ::hold_repair_options {}
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    foreach hook $::env(LAYOUT_HOOKS) {
      source $hook
    }
  }
  # plain flops are barred so that repair never undoes the scan swap
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*}
}

# once the memory clock net exists the trees are built: port budgets then count from the
# registers' mean clock arrival, which the constraints read when clock_tree_built is set
# a stage that times routed or extracted wires reads the constraints itself once their parasitics
# are in, because each budget's reference register is picked by its arrival when they are read
proc load_stage {name {constraints 1}} {
  read_timing_views
  read_db $::layout_dir/$name.odb
  # the memories' own clock nets exist once the trees are built (one net in release 1.5, three since)
  set block [ord::get_db_block]
  set ::clock_tree_built [expr {[$block findNet clk_core_sram] ne "NULL" || [$block findNet clk_core_image_sram] ne "NULL"}]
  if {$constraints} {
    read_timed_constraints
  } else {
    read_layout_settings
  }
}

proc read_timed_constraints {} {
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}
