# Input C of an AND3 in group 03 leaves the tie net and floats.
# expect: spares: FAIL, spare_g03_AND3x1_0 C is on no net, not on the tie net
s/( spare_g03_AND3x1_0 C ) *//
