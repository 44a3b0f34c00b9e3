source [file join [file dirname [info script]] kit.tcl]
read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# group clock of a flop: follow its clock pin back through buffers, inverters and
# clock gates to a group clock mux, whose name gives the group and the domain.
# Flops of the scan clock generator trace back to the test_clk pad, through the
# dividers that make the phases.
proc trace_clock {iterm} {
  set net [$iterm getNet]
  set inversions 0
  set generated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list error "open clock pin"]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list error "clock net [$net getName] has no cell driver"]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      if {$generated} {
        return [list error "clock divided by a flop below group clock mux $name"]
      }
      if {[regexp {(adc_clk|ring_clk|clk)_g([0-3])} $name -> domain group]
          || [regexp {(adc_clk|ring_clk|clk)_g([0-3])} [$net getName] -> domain group]} {
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        return [list ok $group $domain $edge]
      }
      return [list error "clock mux $name is no group clock mux"]
    }
    if {[string match sg13g2_IOPad* $master]} {
      return [list pad $name]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_dfrbp* $master]} {
      set generated 1
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list error "clock passes $master $name"]
    }
  }
  return [list error "clock path deeper than 64 cells"]
}

# scan enable from the core side of its pad
set scan_en_pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en [[$scan_en_pad findITerm p2c] getNet]

# test clock pad: its flops make the group clocks and stay out of scan
set test_clk_pad [[lindex [[[$block findBTerm test_clk] getNet] getITerms] 0] getInst]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# classify every flop
set swaps {}
set kept 0
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set clock [trace_clock [$inst findITerm CLK]]
  switch [lindex $clock 0] {
    ok {
      lappend swaps [list $inst {*}[lrange $clock 1 end]]
    }
    pad {
      if {[lindex $clock 1] ne [$test_clk_pad getName]} {
        lappend faults "[$inst getName]: clocked straight from pad [lindex $clock 1]"
      }
      incr kept
    }
    default {
      lappend faults "[$inst getName]: [lindex $clock 1]"
    }
  }
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "scan_swap: $fault"
  }
  error "scan_swap: [llength $faults] flops have no group clock"
}

# swap each flop for its scan twin in place
# The database cannot swap masters whose pin lists differ, so the twin is a new
# instance of the same name; group, domain and edge ride along as properties.
set falling {}
foreach swap $swaps {
  lassign $swap inst group domain edge
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SCE] connect $scan_en

  # until stitching, each flop's scan input holds its own output
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]

  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  odb::dbIntProperty_create $inst scan_group $group
  odb::dbStringProperty_create $inst scan_domain $domain
  odb::dbStringProperty_create $inst scan_edge $edge
  if {$edge eq "fall"} {
    lappend falling $inst
  }
}

# scan enable of falling-edge flops
# A falling-edge flop shifts on the fall of its group clock, and the last fall of a load comes in the
# drain, after the tester has lowered scan_en. Its scan enable therefore follows the generator's mode
# register, which changes only at the end of the drain: high while test_mode is high and capture_mode low.
if {[llength $falling] > 0} {
  set mode_mux [$block findInst u_core.u_test_control.u_scan_clk3_mux.u_mux]
  set test_mux [$block findInst u_core.u_test_control.u_clk_g3_mux.u_mux]
  if {$mode_mux eq "NULL" || $test_mux eq "NULL"} {
    error "scan_swap: the scan clock generator's muxes are missing"
  }
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] scan_fall_enable_gate]
  set fall_enable [odb::dbNet_create $block scan_fall_enable]
  [$gate findITerm A] connect [[$mode_mux findITerm S] getNet]
  [$gate findITerm B_N] connect [[$test_mux findITerm S] getNet]
  [$gate findITerm Y] connect $fall_enable
  foreach inst $falling {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $fall_enable
  }
  puts "scan_swap: [llength $falling] falling-edge flops take their scan enable from the generator's mode"
}

puts "scan_swap: [llength $swaps] flops swapped, $kept on the test clock kept"
write_stage scan_swap
