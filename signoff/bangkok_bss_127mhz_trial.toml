# bangkok_bss sign-off of the ECO stage's trial, 126.72 MHz grade
# Run with --only (make signoff-trial); the goals are the layout of record's.
include = ["signoff/bangkok_bss_127mhz.limits.toml", "signoff/bangkok_bss.common.toml", "signoff/bangkok_bss.trial.toml"]
name = "bangkok_bss_127mhz-trial"

[[mode]]
name = "func"
sdc = ["flow/constraints/func_127mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
