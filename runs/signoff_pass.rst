Sign-off in the frozen outline
==============================

The whole flow and the whole sign-off in the outline fixed at RTL freeze
(285.282 x 158.76 um), at commit a9cea8a (``make signoff``). The
sign-off command gave SIGNOFF PASS, and the project's own checks passed. It
decided the power grid and the scan order that the design keeps.

.. image:: signoff_pass.png

Power grid
----------

The first full pass left 401 DRC markers and a drop of 4.56% (VDD) and
7.90% (VSS). Every marker lay in the grid's via stacks from M5 to M8: their
M6 and M7 pads took the full 1.6 um height of the M8 straps, over the
0.64 um that M6 allows (M6.W.2), and some stacks had one more row of V7 cuts
than of V6, with no M7 around the extra row (V7.M7.EN.1). The stacks are now
held to 4 rows (M6 pads 0.288 um tall), and the pdn stage stops if a stack
ever has more V7 than V6 cuts.

The feed points had been hard-coded for the trial outline and no longer
matched its straps. They are now written from the routed layout by
``scripts/power_sources.py`` into ``signoff/power_sources.toml``, for an
assumed micro-bump array at 40 um pitch with 20 um pads, VDD and VSS in a
checkerboard, centred on the die. Holding every M9 strap at the supply
showed only about 1% of drop below M9, so the rest was the spreading of
current over M8 and M9 from the bumps to the west corners. M8 and M9 now run
at 5.4 um per net, the M6 straps moved between the M8 straps, and the
macros got M5 straps at 1.08 um pitch onto their M4 supply pins.

Scan order and hold cells
-------------------------

In the first pass 7,592 of the 13,300 chain links joined flops on
different clock-tree leaves, and every scan-in pin below the 5 ps hold
margin sat on such a link; the lowest same-leaf slack was +8.0 ps. The
cause was not the mean skew (0 ps between neighbours in the median) but the
5% derate on the unshared part of the two clock paths. The clock-tree stage
now re-orders each chain within its stripe so that flops of one leaf follow
each other, which cut links between leaves to 1,971, and hold repair may use
the HB delay cells. The chain and collar map is written again after the
tree, and the committed copy (``views/troyes_mje.scan_chains.map``) was
taken from this run's build. The sign-off configuration of this run had no
``[[rebuilt]]`` entry yet, since it was added with the committed map after
the run, so the report lists ``rebuilt`` as not applicable and this run
does not show that the map matches the layout. The closing run of the
frozen outline judges it.

Results
-------

====================================  ================  =================
figure                                first full pass   this run
====================================  ================  =================
outline                               273.942 x 152.28  285.282 x 158.76
utilization                           61.2%             55.5%
hold cells                            6,531             2,769
setup slack, SS (func, mbist)         +103.4 ps         +103.7 ps
hold slack, FF / TT / SS              +5.3 ps (FF)      +5.9 / +9.7 / +19.5 ps
register skew, sign-off               46 ps             57.6 ps
port skew                             19.4 ps           26.2 ps
clock slew at the registers           30 ps             30 ps
insertion delay, SS                   289 ps            300 ps
DRC markers                           401               0
static drop, worst rail               7.90%             1.64%
router violations                     0                 0
power, workload                       144 mW            144 mW
placed cells                          85,629            81,115
SLVT share                            2.0%              3.0%
====================================  ================  =================

Excerpt of the sign-off report::

  PASS  drc          3 of 3 items passed, 764 s
  PASS  ir           2 of 2 items passed, 799 s
  PASS  slack        54 of 54 items passed, 452 s
  PASS  clocks       15 of 15 items passed, 1092 s
  PASS  mutants      2 of 2 items passed, 853 s
  SIGNOFF PASS troyes_mje: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks under ``make signoff``::

  scan-sim: PASS, 16 chains shift as the map states
  reset-xcheck: PASS, build/flow/final.v: bdict_ready, pdict_ready, probe_ready, result_valid known from reset on
  vt share: PASS, SLVT is 3.0% of the cells (limit 28%)
  utilization: PASS, 55.5% is within the limit of 56%

The equivalence check proved the final netlist equal to the RTL with
scan_en held low, and the floorplan and scan check passed its 14 items.

Caveats
-------

The drop rests on the assumed bump array. Shifting it by half a pitch in x,
y or both gave 1.14% to 2.54% in the IR script's own runs (estimates, with
the instance powers of an earlier run). The macro timing views are typical
only and carry a 10% derate, so every figure at the macro pins is an
estimate. The kit's DRC deck as sign-off runs it reads a sample of the
layout's windows. The SDC sets no clock-path transition limit, so the
clock-path slew check of our own does not apply; sign-off's clock slew at
the registers is 30 ps against 60. The ``record`` check wrote
``runs/signoff.csv`` in this run and compared nothing; the next whole run
compares against it.
