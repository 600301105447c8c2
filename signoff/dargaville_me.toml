include = ["signoff/dargaville_me.limits.toml", "signoff/dargaville_me.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "941" }

# power outside the SRAMs at the workload, 12% under release 1.0's 29.0 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 25.5
