# Sign-off configuration of Troyes-MJE 8K as the 800 MHz part, on the same
# layout; the locked limits come from the first included file
include = ["signoff/troyes_mje_8k_800.limits.toml", "signoff/die_8k.toml", "signoff/power_sources_8k.toml"]
design = "designs/troyes_mje_8k_800.json"
patience = 3

# Timing modes
# Each mode file sets the mode and reads the shared constraints, which take
# the part's clock from clock_grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clock_grade = "800" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { clock_grade = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { clock_grade = "800" }
