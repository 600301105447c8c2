include = ["signoff/dargaville_me_1188.limits.toml", "signoff/dargaville_me.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "842" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "842" }

# The workload runs at the grade's period, so that its activity for power and static drop is counted
# at 842 ps. The bench takes the first +period_ns it is given.
[power]
workload = "test=workload +period_ns=0.842"

# power outside the SRAMs at the workload, the base goal of 25.5 mW scaled to the 842 ps clock
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.5
