# Power and drop of Troyes-MJE 8K as the 1,000 MHz grade during memory BIST,
# on the same layout and limits as its sign-off
include = ["signoff/troyes_mje_8k_1000.limits.toml", "signoff/die_8k.toml", "signoff/power_sources_8k.toml"]
design = "designs/troyes_mje_8k_1000.json"
patience = 3

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# BIST workload
# The derivative testbench's mbist run loads all 4,096 payload pairs and
# runs a job before the BIST, and two jobs after it. The window keeps edges
# 17,114 to 19,676 alone, from the edge that takes the controller's
# bist_start to the edge at which its bist_done rises. We found both edges
# with a probe bound to u_core.u_mbist, in the run as sign-off simulates it
# (Verilator, seed 1). The probe also saw each 256-word macro clocked 2,560
# times between them, on edges 17,116 to 19,675, and each 128x64 port 640
# times, and it gives edges 1,221 to 3,783 on the main testbench. Edge N
# lies at N - 0.5 periods. The edges follow the testbench's random draws,
# so a change to the testbench can move them, and scripts/bist_power.py
# then fails make bist-power.
[power]
workload = "test=mbist,stuck_macro=wide_payload_bank_5_,stuck_bit=100,stuck_value=1"
mode = "mbist"
from_ns = 17113.5
to_ns = 19675.5
