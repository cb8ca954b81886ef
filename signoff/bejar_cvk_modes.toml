# the modes of the released levels: the SDC at the standard speed grade
[[mode]]
name = "func"
sdc = ["constraints/bejar_cvk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bejar_cvk.sdc"]
