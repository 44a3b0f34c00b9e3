# Release 1.3: release 1.2 with three repairs of the RTL (sync crossings that count on their eighth
# sample below the slice, the field threshold at N/4, a lowered read_start in force at once), laid out
# again on release 1.2's floorplan, pads, macros and power grid. It is judged on the copy of the design
# that make lp1-source writes (release 1.1's patched copy with release 1.3's patch), against the joined
# netlist of its units, with release 1.2's goals. Its layout is the stage divider, the finished layout with
# the yc_clk divider's clock delayed by two spare inverters (make lp1-divider).
name = "tbc_chip-lp1"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml", "signoff/tbc_chip_lp.goals.toml"]
design = "build/lp1/design/design.json"

[decks]
extra_rules = false

[files]
synth = "$build/lp1/synth/tbc_chip.v"
def = "$build/lp1/divider/tbc_chip.def"
gds = "$build/lp1/divider/tbc_chip.gds"

# the directed tests of release 1.1, beside the twelve runs of the design's bench
[[extra_bench]]
top = "tbc_tb"
files = ["build/lp1/design/src/tb/tbc_tb.sv"]
plusargs = ["+test=restart +cases=build/lp1/design/src/tests/cases", "+test=edit525 +cases=build/lp1/design/src/tests/cases"]
timescale = "1ns/1ps"

# the tests of the repairs: the standard colour bars of both standards, the field of decks off speed,
# read_start changed while a line start is pending, and sync tips that tilt
[[extra_bench]]
top = "tbc_tb"
files = ["build/lp1/design/src/tb/tbc_tb.sv"]
plusargs = ["+test=fullbars625 +cases=build/lp1/design/src/tests/cases", "+test=fullbars525 +cases=build/lp1/design/src/tests/cases",
  "+test=field625 +cases=build/lp1/design/src/tests/cases", "+test=read_start_lower +cases=build/lp1/design/src/tests/cases",
  "+test=sync_tilt +cases=build/lp1/design/src/tests/cases"]
timescale = "1ns/1ps"

# a reset in test mode, for the mutants of register_ring.locked and bist_stage.valid without their resets
[[extra_bench]]
top = "test_mode_reset_tb"
files = ["tests/mutants/test_mode_reset_tb.sv"]
plusargs = ["+test=locked +cases=build/lp1/design/src/tests/cases", "+test=bist +cases=build/lp1/design/src/tests/cases"]
timescale = "1ns/1ps"
