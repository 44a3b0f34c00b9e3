# the whole configuration of tbc_chip with the kit's extra DRC rules, run once on a release GDS with
# --only drc and its own --out
name = "tbc_chip-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml"]

[decks]
extra_rules = true
