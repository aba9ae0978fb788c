# Troyes-MJE 8K, 800 MHz part: the specification's limits. The
# derivative of Troyes-MJE with 8,192 build codes, its payload banks 256x128
# macros of four entries a word. Flat block, ASAP7, one clock; ports, modes,
# port budgets and per-cycle figures are those of the released part. The
# outline was fixed at the RTL freeze of its die, which the 1,000 MHz grade
# shares.
kind = "block"
kit = "asap7"

# planned size: the released grade's 53,641 logic cells and about 3,000 to
# 4,000 more for the wider payload collars, the read-modify-write path, the
# 4:1 entry select and a 13-bit build code; the size check allows 1.5 times
# this
cells = 57000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every macro counted as active: 256x64 at 4 mW, 128x64 at 3 mW, and 256x128
# at 7 mW (twice the columns of a 256x64: bit lines, sense amplifiers and
# write drivers double, decoders and control do not)
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram_256x128 = 7.0
fakeregfile_128x64 = 3.0

# clock: 800 MHz at speed, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# dictionary streams from the column scan units, west edge
[[timing.port]]
name = ["bdict_*", "pdict_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# probe stream, west edge
[[timing.port]]
name = ["probe_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# result stream to the aggregator, east edge
[[timing.port]]
name = ["result_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# throughput and latency from the bench
[[goal]]
figure = "bench_sustained_codes_per_cycle"
min = 6.0

[[goal]]
figure = "bench_peak_codes_per_cycle"
min = 7.9

[[goal]]
figure = "bench_probe_latency_cycles"
max = 11

[[goal]]
figure = "bench_merge_entries_per_cycle"
min = 0.99

[[goal]]
figure = "bench_mbist_cycles"
max = 29999

# outline fixed at the RTL freeze (RTL of commit 8e6f112): the first full
# pass measured 11,206.9 um2 of standard cells, 218.9 um2 of taps and
# 17,977.3 um2 of macros, which at 56% utilization and about 1.8:1 gives 636
# rows of 5,663 sites, 305.802 x 171.72 um (52,512.3 um2). It never grows.
[[goal]]
figure = "die_area_um2"
max = 52513
