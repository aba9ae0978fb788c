Closing run in the frozen outline
=================================

The whole build and sign-off from a clean checkout of commit 8e50ed2 into
an empty build folder, with the current locked limits (``make signoff``,
1,220 s on this machine, the layout stages on 8 threads). The sign-off
command gave SIGNOFF PASS with ``lock``, ``rebuilt``, ``record`` and all six
goals judged, and every own check and every views check passed.

.. image:: closing_floorplan.png

Units in colour by their registers (merge unit blue, lanes, crossbars and
queues green, reorder buffer orange, compactor and output red, decoder,
BIST and reset purple, collars yellow, other logic grey), map banks light
blue, payload banks light green and staging memories dark grey, with the
stream pins on the west edge and the result pins on the east edge. The
routed layout is in ``closing.png``.

What changed
------------

Since the run `signoff_pass <signoff_pass.rst>`_ the locked limits hold
the die area to at most 45,292 um2 as a goal and plan 70,000 cells, the
configuration lists the chain and collar map under ``[[rebuilt]]``, the
testbench has the ``mbist_sweep`` run and a timed case of probe runs in
``merge_long``, and ``make signoff`` writes and checks the hand-off views.
The RTL and the layout scripts did not change, and the layout came out the
same. All 21 recorded figures equal those of ``runs/signoff.csv``, so that
file is not renewed.

The ``rebuilt`` check had nothing to judge in the earlier run because the
configuration then had no ``[[rebuilt]]`` entry. Here it compared the
committed map with the one the clock-tree stage wrote::

  PASS  rebuilt      1 of 1 items passed, 0 s
        views/troyes_mje.scan_chains.map | equals build/flow/scan_chains_final.map

======================================  ================  ======================
check                                   signoff_pass      this run
======================================  ================  ======================
lock                                    pass              pass (limits renewed)
goals                                   5 of 5            6 of 6 (die area)
rebuilt                                 not applicable    pass
record                                  not applicable    21 of 21 figures equal
bench runs                              11                12
mutants caught                          all but one       30 of 30, 20 of 20
line and branch coverage                99.7%, 98.9%      100%, 99.3%
gate-level runs                         22                24
======================================  ================  ======================

Report excerpt::

  PASS  slack        54 of 54 items passed, 305 s
  PASS  gatesim      24 of 24 items passed, 566 s
  PASS  mutants      2 of 2 items passed, 780 s
  PASS  drc          3 of 3 items passed, 784 s
  PASS  ir           2 of 2 items passed, 849 s
  PASS  clocks       15 of 15 items passed, 923 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje: 30 passed; not applicable: frozen, antenna, levels, faults

Margins
-------

Every class that the report judges, with its worst figure. The mbist mode
gave the same figures as func.

====================================  ==========================  =========  ============
class                                 worst figure                limit      margin
====================================  ==========================  =========  ============
setup, func and mbist, SS             +103.7 ps                   0          103.7 ps
setup, shift, SS                      +5,580.5 ps                 0          5.58 ns
output setup, func, SS                +405.6 ps                   0          405.6 ps
hold, every mode, FF                  +5.9 ps                     0          5.9 ps
hold, every mode, SS                  +19.5 ps                    0          19.5 ps
output hold, FF                       +38.0 ps                    0          38.0 ps
macro minimum period, SS              +1,093 ps                   0          1.09 ns
port skew, func, SS / TT / FF         26.2 / 20.9 / 18.4 ps       62.5 ps    36.3 ps
clock slew at the registers, TT       30.0 ps                     60 ps      30.0 ps
slew, SS                              214 ps                      320 ps     106 ps
capacitance, FF                       14.2 fF                     23.04 fF   8.8 fF
fanout                                not limited                 none       not judged
static drop, VDD                      1.64%                       3%         1.36 points
static drop, VSS                      1.47%                       3%         1.53 points
DRC markers in judged rules           0                           0          none
cells, buffers and ties aside         69,526                      105,000    35,474
sustained codes a cycle               6.797                       6.0        0.797
peak codes a cycle                    8.00                        7.9        0.10
probe latency                         9 cycles                    11         2 cycles
merge entries a cycle                 0.9993                      0.99       0.0093
MBIST cycles                          2,566                       29,999     27,433
die area                              45,291 um2                  45,292     1 um2
====================================  ==========================  =========  ============

The thinnest margin is hold at FF. The path is a scan link, from the
inverted output of ``u_merge.u_probe_fetch.chunk_select[0]`` straight into
the scan input of ``u_merge.u_map.group[5][6]``, and the same link is worst
in every mode because the scan inputs are timed with ``scan_en`` held low
too. A link has no logic, so its hold slack is whatever the repair gives
it. The flow repairs hold at SS and FF up to a margin of 5 ps
(``hold_margin`` in ``flow/settings.tcl``) and stops there, so the shortest
links end just above it, at +5.7 ps in the flow's own extraction and
+5.9 ps in sign-off. The figure is therefore set by that margin, not by the
layout. A larger margin would add delay cells to a core at 55.5%, close to
the 56% of our utilization check. Flat timing at the chip can read hold a
few ps worse than the block alone, which the integration notes point out.
The thinnest goal is the die area, whose limit is the frozen outline
itself.

Own checks
----------

::

  PASS chains (16 chains of 832 to 833, limit 1250)
  scan-sim: PASS, 16 chains shift as the map states
  reset-xcheck: PASS, build/flow/final.v: bdict_ready, pdict_ready, probe_ready, result_valid known from reset on
  vt share: PASS, SLVT is 3.0% of the cells (limit 28%)
  utilization: PASS, 55.5% is within the limit of 56%
  views: PASS
  abstract: PASS, build/views/troyes_mje.lef matches build/flow/final.def
  model-check ss func: 956 ports, largest difference -0.69 ps (scan_out[0] hold), tolerance 4.0 ps, ...: PASS
  integration ff func: ..., worst hold +5.6 ps at result_data[62] (block +25.8, unused budget -20.1): PASS
  lef_moved_pin: failed as expected: abstract: FAIL, 1 problem in build/flow/lef_moved_pin.lef
  model_setup_late: failed as expected: model-check ss func: ... -24.99 ps (bdict_valid setup) ...: FAIL, 2 problems

The floorplan and scan target check passed all 14 items, and the
equivalence check proved the final netlist equal to the RTL with
``scan_en`` held low (exit status 0). The model check passed at SS, TT and
FF in both modes, and the integration test at SS and FF in both modes.

Not checked
-----------

Fanout is not limited by the Liberty or the SDC, so no fanout check ran.
The DRC deck ran on 93 of the die's 464 windows, and 55,380 markers lie in
12 rules that stock blocks break too, which the command does not judge. The
kit has no antenna rules. The SRAM macros have typical timing views only
with a 10% derate and no layout, so every path at their pins is an estimate,
and the drop rests on the assumed bump array. No ``[[fault]]`` is listed,
and ``frozen`` and ``levels`` do not apply to a flat block that is not an
ECO. At this commit ``make signoff`` did not build the floorplan picture.
It was made afterwards from the same build with ``make
build/flow/floorplan.png``, which ``make signoff`` now builds. The routed
picture comes from ``scripts/layout_picture.tcl`` with
``LAYOUT_PIXELS=371``.
