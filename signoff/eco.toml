# Kit update: files of the ECO flow
# The ECO changes no function, so the final netlist is proved against the frozen design's own synthesis.
design = "design.json"

[files]
synth = "build/lomnica_clu/1_synth.v"
def = "build/lomnica_clu_eco/6_final.def"
gds = "build/lomnica_clu_eco/6_final.gds"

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

# what the ECO keeps of the frozen layout
[frozen]
start = "build/lomnica_clu/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold*", "rebuffer*"]
reason = "the frozen design's delay cells are dlygate and dlymetal instances, which the kit update bans and the ECO makes clkdlybuf4s25_1 or clkdlybuf4s50_1; these are up to one site wider than dlygate4sd1_1 and dlygate4sd2_1, so the legalizer moves those that have no free site beside them. Hold repair names its delay cells hold*, and setup repair names the delay cells that it keeps on a path rebuffer*; in run 038 52 and 1 of them moved (all 53 clkdlybuf4s25_1), and no input* or load_slew* delay cell moved, so those names are not listed (run 037 moved 84 hold*, 3 input* and 1 load_slew*, run 036 49 hold*, 5 input* and 2 rebuffer*). The ECO's repair holds every other frozen cell at its size and place. The ECO also takes out some of the frozen layout's decaps (decap_*), whose sites its new and moved cells took; this check does not compare decaps, as it does not compare fill, and refuses an entry that matches no change, so decap_* is not listed"
