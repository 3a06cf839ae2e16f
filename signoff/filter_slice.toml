include = ["signoff/filter_slice.limits.toml", "signoff/filter_slice.common.toml"]

[vars]
revision = "a"
build = "build/filter_slice"
