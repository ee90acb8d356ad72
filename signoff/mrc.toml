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

# Chain 7 ends on a synchronizer's second stage, which stitching by place
# picks in each grade's own layout.
[[crossing]]
scheme = "other"
from = ["u_cdc.u_sync_open.sync"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on this register, and its scan output carries nothing outside shift"
