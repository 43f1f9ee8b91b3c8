# Kit update: files of the ECO flow
# The ECO changes no function, so the final netlist is proved against the frozen design's own synthesis.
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
except = ["hold*", "input*", "decap_*"]
reason = "the frozen design's hold cells (hold*), and the port buffers of hit inputs that its hold repair turned into delay cells (input*, 20 in run 025), are dlygate and dlymetal instances, which become clkdlybuf4s25_1 or clkdlybuf4s50_1; these are up to one site wider than dlygate4sd1_1 and dlygate4sd2_1, so the legalizer moves those that have no free site beside them. The ECO's repair holds every other frozen cell at its size. The decaps (decap_*) fill the frozen layout's free sites; the ECO takes them out before each round of repair and puts each back in its own place where its sites are still free, so the 461 whose sites the ECO's new and moved cells took stay out (run 027)"
