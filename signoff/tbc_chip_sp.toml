# Release 2.0: the single-port derivative, release 1.1's function with twelve single-port line memories on a
# die of its own. It is judged on the derivative's copy of the design that make sp-source writes, against
# the joined netlist of its units.
name = "tbc_chip-sp"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip_sp.goals.toml"]
design = "build/sp/design.json"

[decks]
extra_rules = false

[files]
synth = "$build/sp/synth/tbc_chip.v"
def = "$build/sp/finish/tbc_chip.def"
gds = "$build/sp/finish/tbc_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the directed tests of release 1.1, beside the twelve runs of the design's bench
[[extra_bench]]
top = "tbc_tb"
files = ["build/sp/src/tb/tbc_tb.sv"]
plusargs = ["+test=restart +cases=build/sp/src/tests/cases", "+test=edit525 +cases=build/sp/src/tests/cases"]
timescale = "1ns/1ps"

# a stuck bit planted in the single-port model of macro 7, which the BIST must report as macro 7
[[extra_bench]]
top = "macro_fault_sp_tb"
files = ["build/sp/src/tb/tbc_tb.sv", "tests/compare/macro_fault_sp_tb.sv"]
plusargs = ["+test=bist +fault_macro=7 +cases=build/sp/src/tests/cases"]
timescale = "1ns/1ps"

# a reset in test mode, for the mutants of register_ring.locked and bist_stage.valid without their resets
[[extra_bench]]
top = "test_mode_reset_tb"
files = ["tests/mutants/test_mode_reset_tb.sv"]
plusargs = ["+test=locked +cases=build/sp/src/tests/cases", "+test=bist +cases=build/sp/src/tests/cases"]
timescale = "1ns/1ps"
