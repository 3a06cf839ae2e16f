include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter.common.toml"]

# The routed top to judge: swap (the flow's routed top after its threshold swap), base (the flow's
# alone) or eco (signoff run ... -D variant=eco)
[vars]
revision = "a"
variant = "swap"
build = "build/snoop_filter"
slice_build = "build/filter_slice"
slice_signoff = "build/signoff/filter_slice"
