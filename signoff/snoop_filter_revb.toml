# Rev B of the top: the same checks and locked limits on its narrower outline.
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter.common.toml"]

[vars]
revision = "b"
variant = "swap"
build = "build/snoop_filter_revb"
slice_build = "build/filter_slice_revb"
slice_signoff = "build/signoff/filter_slice_revb"

[[goal]]
figure = "die_area_um2"
max = 101370
