# Rev B of the partition: the same checks and locked limits on its narrower outline.
include = ["signoff/filter_slice.limits.toml", "signoff/filter_slice.common.toml"]

[vars]
revision = "b"
build = "build/filter_slice_revb"

[[goal]]
figure = "die_area_um2"
max = 19240
