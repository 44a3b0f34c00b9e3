# release 2.1 with the kit's extra DRC rules, run once on its GDS with --only drc and its own --out, as
# tbc_chip_extra.toml does for release 1.0, with eight times each tool's time-out
name = "tbc_chip-sp1-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip_sp1.common.toml", "signoff/tbc_chip_sp1.goals.toml"]
design = "build/sp1/design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "$build/sp1/synth/tbc_chip.v"
def = "$build/sp1/finish/tbc_chip.def"
gds = "$build/sp1/finish/tbc_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
