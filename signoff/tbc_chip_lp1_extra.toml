# release 1.3 with the kit's extra DRC rules, run once on its GDS with --only drc and its own --out, as
# tbc_chip_lp_extra.toml does for release 1.2, with eight times each tool's time-out
name = "tbc_chip-lp1-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml", "signoff/tbc_chip_lp.goals.toml"]
design = "build/lp1/design/design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "$build/lp1/synth/tbc_chip.v"
def = "$build/lp1/divider/tbc_chip.def"
gds = "$build/lp1/divider/tbc_chip.gds"
