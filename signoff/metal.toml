# Release 1.2: chip selects held off in test mode, by a metal-only ECO on the kit-update layout
# The reference is the RTL with the release's patch applied, and files.synth is that copy synthesised with
# the frozen design's script and settings.
include = ["signoff/lomnica_clu.limits.toml", "signoff/common.toml"]
name = "lomnica_clu-metal"
design = "eco/design_metal.json"

[files]
synth = "build/lomnica_clu_metal/1_synth.v"
def = "build/lomnica_clu_metal/6_final.def"
gds = "build/lomnica_clu_metal/6_final.gds"

# extraction rules of the kit update, 12% more capacitance per unit length on met1 to met4
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules.openrcx.sky130A.max.rcx"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules.openrcx.sky130A.nom.rcx"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules.openrcx.sky130A.min.rcx"

# what the metal-only change keeps of the kit-update layout
[frozen]
start = "build/lomnica_clu_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
