source [file dirname [info script]]/kit.tcl

read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

exec python3 [file dirname [info script]]/../scripts/floorplan.py \
  [stage_dir floorplan]/floorplan.json --rtl rtl --level [expr { $flow_level eq "sp" ? "sp" : "release" }]
set geometry [floorplan_geometry]

# die, core and rows
initialize_floorplan -site [dict get $geometry site] \
  -die_area [dict get $geometry die] -core_area [dict get $geometry core]

# tracks
set x_pitch [dict get $geometry tracks x_pitch]
set y_pitch [dict get $geometry tracks y_pitch]
foreach layer [dict get $geometry tracks layers] {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
set ring [dict get $geometry pad_ring]
set ring_start [expr { [dict get $ring offset] + [dict get $ring corner] }]
# the platform's pad views give the corner cell no site of its own
make_fake_io_site -name tbc_corner_site -width [dict get $ring corner] -height [dict get $ring corner]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site tbc_corner_site -offset [dict get $ring offset]

proc signal_pad { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    error "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

set supply_pads {}
foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  dict set supply_pads $master {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $supply_pads $master] } {
    dict lappend supply_pads $master [$inst getName]
  }
}
foreach master [dict keys $supply_pads] {
  dict set supply_pads $master [lsort [dict get $supply_pads $master]]
}

set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
foreach {edge row} $rows {
  foreach pad [dict get $ring edges $edge pads] {
    set name [dict get $pad name]
    set supply [dict get $pad supply]
    if { $supply ne "null" } {
      set queue [dict get $supply_pads $supply]
      if { $queue eq {} } {
        error "no $supply instance left for the $edge edge"
      }
      set initial [string index $edge 0]
      set choice [lsearch -regexp $queue "(^|\[._\])($edge|$initial)(\$|\[._\])"]
      if { $choice < 0 } {
        set choice 0
      }
      set inst [$block findInst [lindex $queue $choice]]
      dict set supply_pads $supply [lreplace $queue $choice $choice]
    } else {
      set inst [signal_pad $name]
    }
    place_pad -row $row -location [expr { $ring_start + [dict get $pad offset] }] [$inst getName]
  }
}
dict for {master left} $supply_pads {
  if { $left ne {} } {
    error "$master instances without a place in the pad ring: $left"
  }
}

# the pad ring's supply rails join the core and I/O supplies, not nets of their own
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach {edge row} $rows {
  place_io_fill -row $row {*}[dict get $ring fillers]
}
connect_by_abutment
global_connect
remove_io_rows

# bond pad terminals of the signal ports
foreach bterm [$block getBTerms] {
  set pad [signal_pad [$bterm getName]]
  place_io_terminals [$pad getName]/pad
}

# macro array
# line_memory builds macro 2p+s of its twelve as side s of pair p, and macro k serves channel k/3 as
# its macro k%3
proc macro_slot { name } {
  if { ![regexp {g_pair\\?\[([0-9]+)\\?\]\.g_macro\\?\[([0-9]+)\\?\]} $name match pair side] } {
    error "no pair and side in the macro name $name"
  }
  set index [expr { 2 * $pair + $side }]
  return [list [expr { $index / 3 }] [expr { $index % 3 }]]
}

set placed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  lassign [macro_slot [$inst getName]] channel index
  foreach macro [dict get $geometry macros] {
    if { [dict get $macro channel] == $channel && [dict get $macro index] == $index } {
      lassign [dict get $macro box] x0 y0
      place_macro -macro_name [$inst getName] -location [list $x0 $y0] \
        -orientation [dict get $macro orient] -exact
      $inst setPlacementStatus FIRM
      lappend placed "$channel $index"
    }
  }
}
if { [llength [lsort -unique $placed]] != [llength [dict get $geometry macros]] } {
  error "macros placed: [lsort $placed]"
}
set boxes {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![[$block getCoreArea] contains [$box getBox]] || [$box xMin] % 5 || [$box yMin] % 5 } {
    error "[$inst getName] lies outside the core or off the manufacturing grid"
  }
  foreach other $boxes {
    if { [$other overlaps [$box getBox]] } {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes [$box getBox]
}
set halo [dict get $geometry halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

# keep-outs
foreach keepout [dict get $geometry keepouts] {
  create_blockage -region [dict get $keepout box]
}

# placement regions
set patterns [unit_patterns $geometry]
set label {}
set open {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst isPad] } {
    continue
  }
  set region [unit_of $inst $patterns]
  if { $region ne "" } {
    dict set label $inst $region
  } else {
    lappend open $inst
  }
}

# Synthesis names only registers by their unit, so every other cell takes the unit of the cells that
# its outputs drive, pass by pass back from the registers; cells that drive no labelled cell then take
# the unit of most of their neighbours. Nets of high fanout (clocks, resets, scan enable) cast no vote.
proc unit_votes { inst label outputs_only } {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } {
      continue
    }
    if { $outputs_only && ![$iterm isOutputSignal] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [dict exists $label $neighbour] && (!$outputs_only || [$other isInputSignal]) } {
        dict incr votes [dict get $label $neighbour]
      }
    }
  }
  return $votes
}

foreach outputs_only {1 0} {
  for { set pass 0 } { $pass < 50 && $open ne {} } { incr pass } {
    set still_open {}
    set labelled {}
    foreach inst $open {
      set votes [unit_votes $inst $label $outputs_only]
      if { $votes eq {} } {
        lappend still_open $inst
      } else {
        lappend labelled $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if { $labelled eq {} } {
      break
    }
    foreach {inst region} $labelled {
      dict set label $inst $region
    }
    set open $still_open
  }
}
puts "cells without a unit: [llength $open]"

set groups {}
foreach region [dict get $geometry regions] {
  if { [dict get $region box] eq "null" } {
    continue
  }
  set name [dict get $region name]
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  lassign [dict get $region box] x0 y0 x1 y1
  odb::dbBox_create $db_region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  dict set groups $name [odb::dbGroup_create $db_region $name]
}
set members {}
dict for {inst region} $label {
  dict incr members $region
  if { [dict exists $groups $region] } {
    [dict get $groups $region] addInst $inst
  }
}
dict for {region count} $members {
  puts "region $region: $count cells"
}
dict for {region group} $groups {
  if { ![dict exists $members $region] } {
    error "region $region has no cells"
  }
}

write_stage floorplan
