# Zillah-HBMC sign-off, 150 MHz grade

include = ["signoff/zillah_chip_150.limits.toml", "signoff/zillah_chip.common.toml"]
design = "design_150.json"

[[mode]]
name = "func"
sdc = ["constraints/zillah_chip.func.sdc"]
vars = { CORE_PERIOD = "6.667" }

# Shift keeps its 40 ns clocks, but crossings stay bound to the grade's period
[[mode]]
name = "shift"
sdc = ["constraints/zillah_chip.shift.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "capture"
sdc = ["constraints/zillah_chip.capture.sdc"]
vars = { CORE_PERIOD = "6.667" }
