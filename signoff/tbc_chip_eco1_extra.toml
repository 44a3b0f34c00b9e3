# release 1.1 with the kit's extra DRC rules, run once on its GDS with --only drc and its own --out, as
# tbc_chip_extra.toml does for release 1.0, with eight times each tool's time-out
name = "tbc_chip-eco1-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml"]
design = "build/eco1/design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "build/eco1/synth/tbc_chip.v"
def = "$build/eco1/layout/tbc_chip.def"
gds = "$build/eco1/layout/tbc_chip.gds"
