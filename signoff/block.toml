# Sign-off settings of the block's boundary that every die of Troyes-MJE
# keeps: fanout, port budgets, drivers and loads, and the scan ports

# Fanout
# The constraints limit every net to 32 loads, and sign-off must find that
# limit in them.
[timing]
max_fanout = 32

# Ports in shift mode
# The streams keep their budgets at the shift clock, where they bind nothing.
[[timing.port]]
name = ["bdict_*", "pdict_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["probe_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Reset and scan ports
# The specification gives them no budget. They keep the 800 MHz part's
# 500 ps at speed and 4 ns in shift, as the chip's reset and test control
# are registered near the block.
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
# A mid-size LVT buffer drives each input, and each output sees one buffer
# input and about 20 um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
