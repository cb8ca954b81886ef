# the modes of the reset path ECO revisions: the SDC at the standard speed
# grade, hrst_n at the AHB budget
[[mode]]
name = "func"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "ahb" }

[[mode]]
name = "shift"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "ahb" }
