# Power and drop of the 800 MHz part during memory BIST, on the same layout
# and limits as its sign-off
include = ["signoff/troyes_mje_800.limits.toml", "signoff/die.toml", "signoff/power_sources.toml"]
design = "designs/troyes_mje_800.json"
patience = 3

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { clock_grade = "800" }

# BIST workload
# Edges 1,221 to 3,783 of the mbist run, as for the 1,000 MHz grade, at
# 1.25 ns.
[power]
workload = "test=mbist,stuck_macro=payload_bank_5_,stuck_bit=17,stuck_value=1"
mode = "mbist"
from_ns = 1525.625
to_ns = 4728.125
