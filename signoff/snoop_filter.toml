include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter.common.toml"]

# The routed top to judge: base (the flow) or eco (signoff run ... -D variant=eco)
[vars]
revision = "a"
variant = "base"
build = "build/snoop_filter"
slice_build = "build/filter_slice"
slice_signoff = "build/signoff/filter_slice"
