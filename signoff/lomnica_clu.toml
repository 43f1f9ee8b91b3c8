# Sign-off of lomnica_clu: the frozen design (base) and its kit update (eco)
include = ["signoff/lomnica_clu.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
name = "lomnica_clu-$variant"

[vars]
variant = "base"
