# Troyes-MJE after its first functional ECO: the specification's limits,
# the same as for the design that the ECO starts from. Flat block, ASAP7, one clock.
kind = "block"
kit = "asap7"

# planned size: the specification's estimate of about 50,000 standard cells,
# corrected to the 54,279 logic cells of Release 1.1 at eight lanes;
# the size check allows 1.5 times this
cells = 54000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every macro counted as active: 256x64 at 4 mW, 128x64 at 3 mW
[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

# clock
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

# outline of the derivative: Release 1.1's final placed area (10,608 um2 of
# standard and tap cells, 12,359 um2 of macros) at 56% utilization gives
# about 41,014 um2, 271.7 x 150.9 um at 1.8:1; whole rows and sites may round
# it up by at most one column of sites (8 um2). Releases 1.0 and 1.1 were
# signed off at 45,292 um2. It never grows.
[[goal]]
figure = "die_area_um2"
max = 41022
