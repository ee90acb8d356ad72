include = ["signoff/mrc.limits.toml", "signoff/mrc.feed.toml", "signoff/mrc.common.toml"]

[vars]
grade = "mrc"

[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]
vars = { MRC_GRADE = "mrc" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]
vars = { MRC_GRADE = "mrc" }

