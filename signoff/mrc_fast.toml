include = ["signoff/mrc_fast.limits.toml", "signoff/mrc.feed.toml", "signoff/mrc.common.toml"]

[vars]
grade = "mrc_fast"

[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]
vars = { MRC_GRADE = "mrc_fast" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]
vars = { MRC_GRADE = "mrc_fast" }

# The bench runs at the first clock's period of the design description, which
# is the 1.0625 GHz grade's. Power is taken from the workload at this grade's
# own period, which the bench reads from its first period argument.
[power]
workload = "+test=workload +seed=1 +period_ns=0.833"
