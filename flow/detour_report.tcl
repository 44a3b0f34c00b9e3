source [file dirname [info script]]/kit.tcl

read_kit_lef
read_def $::env(DETOUR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bound is the ECO stage's: a signal net over 500 um that runs more than two and a half times the
# span of its pins plus 100 um. Here it is applied to a route that no length bound has touched yet.
set floor [expr { [info exists ::env(DETOUR_FLOOR)] ? $::env(DETOUR_FLOOR) : 500 }]
set ratio_bound [expr { [info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 2.5 }]
set margin [expr { [info exists ::env(DETOUR_MARGIN)] ? $::env(DETOUR_MARGIN) : 100 }]
set allowed [expr { [info exists ::env(DETOUR_ALLOWED)] ? $::env(DETOUR_ALLOWED) : 0 }]

# routed length and span of every signal net
set routed 0
set measured {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  incr routed
  set length [expr { [[$net getWire] getLength] / double($dbu) }]
  set box [$net getTermBBox]
  set span [expr { ([$box dx] + [$box dy]) / double($dbu) }]
  lappend measured [list $net $length $span [expr { $length / max($span, 1.0) }]]
}
if { $routed == 0 } {
  error "$::env(DETOUR_DEF) holds no routed signal net"
}

proc describe { entry } {
  lassign $entry net length span ratio
  set driver -
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  return [format "%-48s %9.1f %9.1f %7.2f %6d  %s" [$net getName] $length $span $ratio $loads $driver]
}

set report [open $::env(DETOUR_REPORT) w]
puts $report "layout $::env(DETOUR_DEF)"
puts $report "bound: routed length over $floor um and over $ratio_bound x span + $margin um"
puts $report "routed signal nets: $routed"
puts $report ""
set columns [format "%-48s %9s %9s %7s %6s  %s" net routed_um span_um ratio loads driver]

# nets over the bound
puts $report $columns
set over 0
foreach entry [lsort -real -decreasing -index 3 $measured] {
  lassign $entry net length span
  if { $length > $floor && $length > $ratio_bound * $span + $margin } {
    puts $report "OVER  [describe $entry]"
    puts "OVER  [describe $entry]"
    incr over
  }
}
puts $report "nets over the detour bound: $over"
puts $report ""

# the five longest against their span among nets over the floor, for the margin to the bound
puts $report "highest ratios among nets over $floor um"
puts $report $columns
set shown 0
foreach entry [lsort -real -decreasing -index 3 $measured] {
  if { [lindex $entry 1] <= $floor } {
    continue
  }
  puts $report "      [describe $entry]"
  if { [incr shown] == 5 } {
    break
  }
}
close $report

puts "nets over the detour bound: $over of $routed routed signal nets"
if { $over > $allowed } {
  error "$over nets routed over the detour bound, $allowed allowed"
}
