include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml"]
design = "design.json"

# The extra rules of the kit's deck take over an hour on a die of this size; a release leaves them
# out above 10,000 cells too. signoff/tbc_chip_extra.toml runs them.
[decks]
extra_rules = false

[files]
synth = "build/synth/tbc_chip.v"
def = "$build/finish/tbc_chip.def"
gds = "$build/finish/tbc_chip.gds"
