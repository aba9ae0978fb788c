# A NAND of group 12 is only PLACED, so a later legalization may move it.
# expect: spares: FAIL, spare_g12_NAND2x1_0 is PLACED, not FIXED
/^ *- spare_g12_NAND2x1_0 /s/+ FIXED (/+ PLACED (/
