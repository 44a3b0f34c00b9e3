# Release 2.1: release 2.0 with its scan pins timed from the test_clk pin and its open items closed. It is
# judged on the copy of the design that make sp1-source writes (release 2.0's with release 2.1's patches),
# against the joined netlist of its units, with the shift and capture constraints of release 2.1.
name = "tbc_chip-sp1"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip_sp1.common.toml", "signoff/tbc_chip_sp1.goals.toml"]
design = "build/sp1/design.json"

[decks]
extra_rules = false

[files]
synth = "$build/sp1/synth/tbc_chip.v"
def = "$build/sp1/finish/tbc_chip.def"
gds = "$build/sp1/finish/tbc_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the directed tests of release 1.1, beside the twelve runs of the design's bench
[[extra_bench]]
top = "tbc_tb"
files = ["build/sp1/src/tb/tbc_tb.sv"]
plusargs = ["+test=restart +cases=build/sp1/src/tests/cases", "+test=edit525 +cases=build/sp1/src/tests/cases"]
timescale = "1ns/1ps"

# the tests of the repairs: the standard colour bars of both standards, the field of decks off speed,
# read_start changed while a line start is pending, and sync tips that tilt
[[extra_bench]]
top = "tbc_tb"
files = ["build/sp1/src/tb/tbc_tb.sv"]
plusargs = ["+test=fullbars625 +cases=build/sp1/src/tests/cases", "+test=fullbars525 +cases=build/sp1/src/tests/cases",
  "+test=field625 +cases=build/sp1/src/tests/cases", "+test=read_start_lower +cases=build/sp1/src/tests/cases",
  "+test=sync_tilt +cases=build/sp1/src/tests/cases"]
timescale = "1ns/1ps"

# a stuck bit planted in the single-port model of macro 7, which the BIST must report as macro 7
[[extra_bench]]
top = "macro_fault_sp_tb"
files = ["build/sp1/src/tb/tbc_tb.sv", "tests/compare/macro_fault_sp_tb.sv"]
plusargs = ["+test=bist +fault_macro=7 +cases=build/sp1/src/tests/cases"]
timescale = "1ns/1ps"

# a reset in test mode, for the mutants of register_ring.locked and bist_stage.valid without their resets
[[extra_bench]]
top = "test_mode_reset_tb"
files = ["tests/mutants/test_mode_reset_tb.sv"]
plusargs = ["+test=locked +cases=build/sp1/src/tests/cases", "+test=bist +cases=build/sp1/src/tests/cases"]
timescale = "1ns/1ps"

# the single-port wrapper alone, with random reads and writes against its reference model and the
# wrapper's assertions armed; the runs that must fire its assertions stay in make unit-sp-wrapper
[[extra_bench]]
top = "sp_wrapper_tb"
files = ["tests/unit/sp_wrapper/sp_wrapper_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2 +edges=20000"]
timescale = "1ns/1ps"
