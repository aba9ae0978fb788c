# Power and drop of Troyes-MJE 8K as the 800 MHz part during memory BIST,
# on the same layout and limits as its sign-off
include = ["signoff/troyes_mje_8k_800.limits.toml", "signoff/die_8k.toml", "signoff/power_sources_8k.toml"]
design = "designs/troyes_mje_8k_800.json"
patience = 3

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { clock_grade = "800" }

# BIST workload
# Edges 17,114 to 19,676 of the mbist run, as for the 1,000 MHz grade, at
# 1.25 ns. The testbench counts edges, not time, and the probe found the
# same two edges at this period.
[power]
workload = "test=mbist,stuck_macro=wide_payload_bank_5_,stuck_bit=100,stuck_value=1"
mode = "mbist"
from_ns = 21391.875
to_ns = 24594.375
