# the whole configuration of tbc_chip with the kit's extra DRC rules, run once on a release GDS with
# --only drc and its own --out. The extra rules run flat on one core; on the GDS of a705263 they had not
# ended after 180 minutes, the time-out that the sign-off gave them, so this configuration allows eight
# times each tool's time-out.
name = "tbc_chip-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip.two_port.toml"]
design = "design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "build/synth/tbc_chip.v"
def = "$build/finish/tbc_chip.def"
gds = "$build/finish/tbc_chip.gds"
