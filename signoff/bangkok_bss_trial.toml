# bangkok_bss sign-off of the ECO stage's trial, 115.2 MHz grade
# Run with --only (make signoff-trial); the goals are the layout of record's.
include = ["signoff/bangkok_bss.limits.toml", "signoff/bangkok_bss.common.toml", "signoff/bangkok_bss.trial.toml"]
name = "bangkok_bss-trial"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
