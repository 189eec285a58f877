# bangkok_bss sign-off configuration, 115.2 MHz grade (19.2 Mb/s)
include = ["signoff/bangkok_bss.limits.toml", "signoff/bangkok_bss.common.toml", "signoff/bangkok_bss.layout.toml"]

# Goals of release 1.2, against release 1.1's whole sign-off (29.81 mW at the
# workload, typical corner; 704,709 um2 of cells). The hold cells' goal, half
# of 1.1's 15,823 um2, is the hold-cell script's (make hold-buffers).
[[goal]]
figure = "power_mw"
max = 28.3

[[goal]]
figure = "cell_area_um2"
max = 704709

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

