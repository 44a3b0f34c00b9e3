# Release 1.2: release 1.1's function laid out again for power, on the same die, pads, macros and power
# grid. It is judged on the patched copy of the design that make eco1-source writes, against the joined
# netlist of its units, whose clock gates synthesis put on their enables.
name = "tbc_chip-lp"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml", "signoff/tbc_chip_lp.goals.toml"]
design = "build/eco1/design.json"

[decks]
extra_rules = false

[files]
synth = "$build/lp/synth/tbc_chip.v"
def = "$build/lp/finish/tbc_chip.def"
gds = "$build/lp/finish/tbc_chip.gds"

# the directed tests of release 1.1, beside the twelve runs of the design's bench
[[extra_bench]]
top = "tbc_tb"
files = ["build/eco1/src/tb/tbc_tb.sv"]
plusargs = ["+test=restart +cases=build/eco1/src/tests/cases", "+test=edit525 +cases=build/eco1/src/tests/cases"]
timescale = "1ns/1ps"
