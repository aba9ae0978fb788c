# Group 11's AO21 takes the enable on A1 in place of A2, so A2 is left
# open and A1 sits on two nets.
# expect: spares: FAIL
# expect: spare_g11_AO21x1_0 A2 is on no net, not on net2143 as the ECO's table says
/^    - net2143 /,/;$/s/( spare_g11_AO21x1_0 A2 )/( spare_g11_AO21x1_0 A1 )/
