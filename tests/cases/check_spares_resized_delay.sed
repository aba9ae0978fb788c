# The delay cell of the group in the channel between map banks 2 and 3 is
# sized down, so it no longer counts as an HB4xp67 spare and the registers of
# that channel are left beyond the bound.
# expect: spares: FAIL, spare_g30_HB4xp67_0 is HB1xp67_ASAP7_75t_L, not HB4xp67_ASAP7_75t_L
# expect: spares: FAIL, HB4xp67 is
/^ *- spare_g30_HB4xp67_0 /s/ HB4xp67_ASAP7_75t_L / HB1xp67_ASAP7_75t_L /
