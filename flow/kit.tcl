set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design tbc_chip

# Level sp, the derivative of release 2.0, is built with single-port macros on a floorplan of its own.
set flow_level [expr { [info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "release" }]
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if { $flow_level eq "sp" } {
  set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Release 2.1 times its scan pins from the test_clk pin, with shift and capture constraints of its own in
# the folder that SCAN_SDC_DIR names; every other level reads those of the constraints folder.
set scan_sdc_dir [expr { [info exists ::env(SCAN_SDC_DIR)] ? $::env(SCAN_SDC_DIR) : "constraints" }]

foreach {name default} {BUILD_DIR build THREADS 4 SDC_FILE constraints/func.sdc} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $default
  }
}
set_thread_count $::env(THREADS)

# The sign-off checks read the flow platform's technology, cell and pad views, whose via rules and
# TopMetal1 pitch differ from the kit's; the layout is built on the same views so that they read it.
proc read_kit_lef {} {
  global kit_ref sram_master platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
}

# Levels lp and sp time with the platform's cell libraries and at the sign-off's RC corners. Release 1.0
# is built without it, so that it rebuilds unchanged.
set signoff_timing [expr { $flow_level in {lp sp} }]

# power measures of level lp, which FLOW_MEASURES names
proc lp_measure { name } {
  if { !$::signoff_timing || ![info exists ::env(FLOW_MEASURES)] } {
    return 0
  }
  return [expr { [lsearch -exact $::env(FLOW_MEASURES) $name] >= 0 }]
}

# slow and fast corners of cells, pads and SRAM
proc read_kit_liberty {} {
  global kit_ref sram_master platform signoff_timing
  set cells $kit_ref/sg13g2_stdcell/lib
  if { $signoff_timing } {
    set cells $platform/lib
  }
  define_corners slow fast
  read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
  read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib

  # Levels lp and sp also read the platform's pad libraries for a 1.35 V and a 1.65 V core after the
  # kit's, so that each pad cell is defined twice in a corner and the one read last times the pads: the
  # clk pad's falling delay is 0.46 ns instead of the 0.71 ns of the 1.08 V library at the slow corner.
  # Their layouts were made so, and this keeps them rebuilding unchanged. Sign-off and the own timing
  # checks read the pad library of each corner's own supply alone.
  if { $signoff_timing } {
    read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p35V_3p0V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p65V_3p6V_m40C.lib
  }
}

proc stage_dir { stage } {
  set dir $::env(BUILD_DIR)/$stage
  file mkdir $dir
  return $dir
}

proc read_stage { stage } {
  global design
  read_db $::env(BUILD_DIR)/$stage/$design.odb
  read_kit_liberty
}

proc write_stage { stage } {
  global design
  set dir [stage_dir $stage]
  write_db $dir/$design.odb
  write_def $dir/$design.def
}

# wire parasitics from the flow platform's correlated layer values
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  # Until the tree is built, clocks are ideal and the forwarded yc_clk would reach its pin with no
  # delay, although its falling-edge divider and 15 pF pad put it some 5 ns after clk. The same
  # estimate as in synthesis keeps repair from sizing the Y/C output paths against a clock edge that
  # comes too early.
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
    set_clock_latency -source 5.0 [get_clocks yc_clk]
  }
}

proc placement_settings {} {
  set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc floorplan_geometry {} {
  set file [open $::env(BUILD_DIR)/floorplan/floorplan.tcl]
  set geometry [read $file]
  close $file
  return $geometry
}

proc microns { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# unit patterns of the regions, the most specific first
proc unit_patterns { geometry } {
  set patterns {}
  foreach region [dict get $geometry regions] {
    foreach pattern [dict get $region patterns] {
      set expression {(^|[./])}
      append expression [string map {* .*} [join [split $pattern .] {[./]}]]
      lappend patterns [list $expression [dict get $region name] [regexp -all {[*.]} $pattern]]
    }
  }
  return [lsort -integer -decreasing -index 2 $patterns]
}

proc unit_of { inst patterns } {
  set name [string map {\\ {}} [$inst getName]]
  foreach entry $patterns {
    lassign $entry expression region
    if { [regexp $expression $name] } {
      return $region
    }
  }
  return ""
}

# Repair buffers can join the group of their driver wherever they are placed. Each movable cell takes
# the group of the region it stands in, or none outside the regions, so legalization moves it little.
proc fit_groups_to_placement {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [$inst isBlock] || [$inst isPad] } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
    set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    set home NULL
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        set home $group
        break
      }
    }
    set current [$inst getGroup]
    if { $current eq $home } {
      continue
    }
    if { $current ne "NULL" } {
      $current removeInst $inst
    }
    if { $home ne "NULL" } {
      $home addInst $inst
    }
    incr moved
  }
  puts "$moved cells moved to the group of the region they stand in"
}

# Every endpoint constrained, every register clocked, no loop and no broken generated clock. A port
# that is itself the source of a clock (the forwarded yc_clk) is the clock's pin, not an endpoint.
proc check_constraints { stage } {
  set report [stage_dir $stage]/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set open {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] } {
      continue
    }
    if { [lsearch -exact $sources $line] >= 0 } {
      continue
    }
    lappend open $line
  }
  close $file
  if { [llength $open] } {
    error "the constraints leave endpoints or clocks open: [join $open {; }]"
  }
}

# pin channels between the macros of a pair, found as gaps of over 100 um in each column, and the
# column gap, in database units
proc macro_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      dict lappend columns [[$inst getBBox] xMin] [$inst getBBox]
    }
  }
  set channels {}
  set edges {}
  foreach x [lsort -integer [dict keys $columns]] {
    set stack [lsort -integer -command {apply {{a b} { expr { [$a yMin] - [$b yMin] } }}} [dict get $columns $x]]
    lappend edges [[lindex $stack 0] xMin] [[lindex $stack 0] xMax]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      if { [$upper yMin] - [$lower yMax] > 100 * $dbu } {
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
      }
    }
  }
  return [list $channels [lrange $edges 1 2]]
}
