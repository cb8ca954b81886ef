# the modes of the released levels: the SDC at the standard speed grade,
# hrst_n at 40% of the hclk period
[[mode]]
name = "func"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "hclk" }

[[mode]]
name = "shift"
sdc = ["constraints/bejar_cvk.sdc"]
vars = { HRST_BUDGET = "hclk" }
