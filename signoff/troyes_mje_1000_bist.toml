# Power and drop of the 1,000 MHz grade during memory BIST, on the same
# layout and limits as its sign-off
include = ["signoff/troyes_mje_1000.limits.toml", "signoff/die.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# BIST workload
# The main testbench's mbist run loads a job before the BIST and runs two
# after it, so the window keeps edges 1,221 to 3,783 alone, from the
# controller's start to done. Edge N lies at N - 0.5 periods. The run
# prints no time of its own and the power check takes no run of the extra
# testbenches, so the window is given in ns. scripts/bist_power.py fails
# make bist-power when a March C- operation falls outside it.
[power]
workload = "test=mbist,stuck_macro=payload_bank_5_,stuck_bit=17,stuck_value=1"
mode = "mbist"
from_ns = 1220.5
to_ns = 3782.5
