source [file join [file dirname [info script]] .. .. flow kit.tcl]

set stage $::env(IR_STAGE)
set out $::env(IR_OUT)
set saif $::env(IR_SAIF)
set scale 1.25
set limit_pct 2.0
file mkdir $out

read_db $::env(BUILD_DIR)/$stage/$design.odb

# every corner; the supply of each is its cell library's
set corners {slow typ fast}
set supply_volts {slow 1.08 typ 1.2 fast 1.32}
define_corners {*}$corners
foreach {corner cells pads memory} [list \
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C ${sram_master}_slow_1p08V_125C \
    typ sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C ${sram_master}_typ_1p20V_25C \
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C ${sram_master}_fast_1p32V_m55C] {
  read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/$cells.lib
  read_liberty -corner $corner $kit_ref/sg13g2_io/lib/$pads.lib
  read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/$memory.lib
}

read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# wires: the stage's own extraction, else extracted here once the design is routed, else estimated
set spef $::env(BUILD_DIR)/$stage/$design.spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "read from $spef"
} elseif { $routed } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# activity of the shift simulation
# The simulator writes the activity of nets only, so every pin of a net takes the net's toggles and duty.
set period [get_property [get_clocks test_clk] period]
set file [open $saif]
set text [read $file]
close $file
if { ![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $text -> tick unit] } {
  error "ir_shift: $saif has no duration or time scale"
}
set ns_per_tick [expr { $tick * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit] }]
set duration_ns [expr { $duration * $ns_per_tick }]
set nets_read 0
set nets_found 0
foreach {all name t0 t1 toggles} [regexp -all -inline {\n\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $text] {
  incr nets_read
  set name [string map {\\ {}} $name]
  set net [get_nets -quiet $name]
  if { $net eq "" } {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] == 0 } {
    continue
  }
  incr nets_found
  set duty [expr { ($t0 + $t1) > 0 ? double($t1) / ($t0 + $t1) : 0.5 }]
  set activity [expr { $toggles * $period / $duration_ns }]
  set_power_activity -pins $pins -activity $activity -duty $duty -clock test_clk
}
report_activity_annotation

# every signal net of the layout must have its activity
set design_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 0 } {
    incr design_nets
  }
}
puts "activity: $nets_found of $design_nets signal nets of the layout, over [format %.1f [expr {$duration_ns / 1000.0}]] us"
if { $nets_found < 0.95 * $design_nets } {
  error "ir_shift: the simulation gives the activity of $nets_found of $design_nets nets, under 95%"
}

# The pads' own current flows in the pad ring, not in the core grid, so it is left out.
set pad_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*"]]
set_power_activity -pins $pad_pins -activity 0 -duty 0 -clock test_clk

set powers {}
foreach corner $corners {
  set power_file $out/power_$corner.txt
  report_power -corner $corner > $power_file
  set file [open $power_file]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $file] -> total_w
  close $file
  dict set powers $corner $total_w
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# cells whose supply pins reach no net draw no current in the analysis
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unsupplied [$inst getName]
      break
    }
  }
}
set supply_note "cells with an unconnected supply pin, left out: [llength $unsupplied]"
if { [llength $unsupplied] } {
  append supply_note " ([join [lrange $unsupplied 0 5] {, }])"
}

# feed points: the core ring opposite each supply pad, over the pad's width
proc ring_wires { net } {
  set wires {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getWireShapeType] eq "RING" } {
        lappend wires $wire
      }
    }
  }
  return $wires
}

set feeds {}
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set rings [ring_wires [$block findNet $net_name]]
  if { [llength $rings] == 0 } {
    error "ir_shift: $net_name has no core ring"
  }
  set units [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $pad_master } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set side [expr { [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] }]
    set width [expr { $side ? [$box dy] : [$box dx] }]

    # the ring segment nearest to the pad, upright on the west and east edges
    set best ""
    foreach wire $rings {
      set upright [expr { [$wire getDX] < [$wire getDY] }]
      if { $upright != $side } {
        continue
      }
      set position [expr { $upright ? ([$wire xMin] + [$wire xMax]) / 2.0 : ([$wire yMin] + [$wire yMax]) / 2.0 }]
      set distance [expr { abs($position - ($upright ? $x : $y)) }]
      if { $best eq "" || $distance < [lindex $best 1] } {
        set best [list $position $distance]
      }
    }
    if { $side } {
      set x [lindex $best 0]
    } else {
      set y [lindex $best 0]
    }
    lappend points [list [expr {$x / $units}] [expr {$y / $units}] [expr {$width / $units}]]
    puts [format "feed point of %s: %.1f %.1f um, %.0f um wide" [$inst getName] {*}[lindex $points end]]
  }
  if { [llength $points] != 4 } {
    error "ir_shift: [llength $points] $pad_master pads, four expected"
  }
  dict set feeds $net_name $points
}

# static drop of each rail at each corner
set results {}
set faults {}
set worst_pct 0.0
foreach corner $corners {
  set volts [dict get $supply_volts $corner]
  foreach net_name {VDD VSS} {
    set level [expr { $net_name eq "VDD" ? $volts : 0.0 }]
    set sources $out/[string tolower $net_name]_$corner.vsrc
    set file [open $sources w]
    foreach point [dict get $feeds $net_name] {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$point $level]
    }
    close $file

    set voltages $out/[string tolower $net_name]_$corner.voltage.csv
    analyze_power_grid -net $net_name -corner $corner -vsrc $sources -voltage_file $voltages
    set file [open $voltages]
    gets $file
    set worst 0.0
    set place ""
    while { [gets $file line] >= 0 } {
      set fields [split $line ,]
      set drop [expr { abs([lindex $fields end] - $level) }]
      if { $drop > $worst } {
        set worst $drop
        set place [lrange $fields 0 1]
      }
    }
    close $file
    set drop_pct [expr { 100.0 * $worst / $volts }]
    set scaled_pct [expr { $scale * $drop_pct }]
    set worst_pct [expr { max($worst_pct, $scaled_pct) }]
    lappend results [format "%-4s %-4s %6.2f mW  drop %6.2f mV  %.3f%%  at %.2f times: %.3f%%  worst at %s" $corner \
      $net_name [expr {1000.0 * [dict get $powers $corner]}] [expr {1000.0 * $worst}] $drop_pct $scale $scaled_pct \
      [join [string map {\\ {}} $place] /]]
    if { $scaled_pct > $limit_pct } {
      lappend faults "$corner $net_name drops [format %.3f $scaled_pct]% at $scale times shift power, over $limit_pct%"
    }
  }
}

# The functional drop is judged by the sign-off command's ir check, which runs beside this one, so
# its figure is left to the sign-off report.
set functional "functional mode: judged by the sign-off command's ir check at the workload's power\
  (limit 1.6%, 2% at 1.25 times), which this check neither runs nor reads"

set file [open $out/ir_shift.txt w]
set lines [list "stage $stage, wires $parasitics" \
  "activity of $nets_found nets from $saif, pads left out" $supply_note \
  "feed points on the core ring opposite the four VDD and four VSS pads" \
  "static drop is linear in the currents, so the drop at $scale times shift power is $scale times the drop at shift power" \
  "corner rail power  drop at shift power  at $scale times shift power (limit $limit_pct%)" \
  {*}$results [format "worst %.3f%% at %.2f times shift power" $worst_pct $scale] $functional]
foreach line $lines {
  puts $line
  puts $file $line
}
foreach fault $faults {
  puts "FAIL $fault"
  puts $file "FAIL $fault"
}
close $file
if { [llength $faults] } {
  error "ir_shift: [llength $faults] rail drops over the limit"
}
puts "IR PASS"
