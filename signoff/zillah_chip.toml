# Zillah-HBMC sign-off, 133 MHz grade

include = ["signoff/zillah_chip.limits.toml", "signoff/zillah_chip.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/zillah_chip.func.sdc"]
vars = { CORE_PERIOD = "7.5" }

# Shift keeps its 40 ns clocks, but crossings stay bound to the grade's period
[[mode]]
name = "shift"
sdc = ["constraints/zillah_chip.shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "capture"
sdc = ["constraints/zillah_chip.capture.sdc"]
vars = { CORE_PERIOD = "7.5" }
