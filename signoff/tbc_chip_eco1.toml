# Release 1.1: the metal-only change of release 1.0's finished layout, made with its spare gates. It is
# judged on the patched copy of the design that make eco1-source writes, against the resynthesised
# patched netlist, and the [frozen] table holds it to release 1.0's database.
name = "tbc_chip-eco1"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml"]
design = "build/eco1/design.json"

[decks]
extra_rules = false

[files]
synth = "build/eco1/synth/tbc_chip.v"
def = "$build/eco1/layout/tbc_chip.def"
gds = "$build/eco1/layout/tbc_chip.gds"

[frozen]
start = "$build/finish/tbc_chip.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change: only the spare gates take new connections, on Metal1 to Metal5 and their vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The routes of the change's 37 nets, and five neighbours that the router moved by a few segments each
# to make way (runs record, Release 1.1 layout change).
[[goal]]
figure = "nets_rerouted"
max = 42

# the directed tests of release 1.1, beside the twelve runs of the design's bench
[[extra_bench]]
top = "tbc_tb"
files = ["build/eco1/src/tb/tbc_tb.sv"]
plusargs = ["+test=restart +cases=build/eco1/src/tests/cases", "+test=edit525 +cases=build/eco1/src/tests/cases"]
timescale = "1ns/1ps"
