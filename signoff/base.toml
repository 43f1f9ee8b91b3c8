# Frozen design: files of the main flow
design = "design.json"

[files]
synth = "build/lomnica_clu/1_synth.v"
def = "build/lomnica_clu/6_final.def"
gds = "build/lomnica_clu/6_final.gds"
