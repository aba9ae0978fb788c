# Timing model settings of laypnr's own, read before write_timing_model
# By default laypnr times the inputs of one gate that carry the same signal as
# switching together, which sign-off's timer does not. rst_n reaches A1, A2
# and A3 of one OA331x1 ahead of result_valid, and that gate then read 8.8 ps
# slower than in sign-off (68.8 against 59.6 ps at SS).
set_joint_inputs 0
