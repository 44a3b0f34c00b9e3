# release 2.0 with the kit's extra DRC rules, run once on its GDS with --only drc and its own --out, as
# tbc_chip_extra.toml does for release 1.0, with eight times each tool's time-out
name = "tbc_chip-sp-extra"
include = ["signoff/tbc_chip.limits.toml", "signoff/tbc_chip.common.toml", "signoff/tbc_chip_sp.goals.toml"]
design = "build/sp/design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "$build/sp/synth/tbc_chip.v"
def = "$build/sp/finish/tbc_chip.def"
gds = "$build/sp/finish/tbc_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
