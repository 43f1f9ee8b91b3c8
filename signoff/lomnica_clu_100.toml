# Sign-off of lomnica_clu at 100 MHz, the faster speed grade, on the same layouts: the frozen design (base) and
# its kit update (eco)
include = ["signoff/lomnica_clu_100.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
name = "lomnica_clu_100-$variant"

[vars]
variant = "base"
func = "func100"

# functional mode, clk at 10.0 ns, and scan shift
[[mode]]
name = "func100"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
