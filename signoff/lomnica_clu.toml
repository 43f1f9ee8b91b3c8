# Sign-off of lomnica_clu at 80 MHz: the frozen design (base) and its kit update (eco)
include = ["signoff/lomnica_clu.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
name = "lomnica_clu-$variant"

[vars]
variant = "base"
func = "func"

# functional mode, clk at 12.5 ns, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
