Release 1.2 closing run
=======================

The whole build and sign-off from a clean checkout of commit 34b0cc0 into an
empty build folder, with the current locked limits, the main testbench held
as at Release 1.0 and the extra testbench as at Release 1.1 (``make signoff
SIGNOFF_FLAGS=--record``, 1,353 s on this machine, the layout stages on 8
threads). The sign-off command gave SIGNOFF PASS with ``lock``, ``rebuilt``
and all six goals judged, the die area among them, and wrote the figures into
``runs/signoff.csv``. Every own check and every views check passed. The
command's release run on the same build (``signoff run --release``,
1,045 s) gave SIGNOFF PASS as well, and judged ``record`` against the
renewed file.

.. image:: closing_1_2_floorplan.png

The derivative in its outline of 273.24 x 150.12 um (41,018.8 um2), units in
colour as in the earlier records. The walls are those of Release 1.1, the
band between them is 66.12 um high instead of 74.76, and the reorder buffer
(orange) now fills the room east of the walls from edge to edge. The routed
layout is in ``closing_1_2.png``.

What changed since Release 1.1
------------------------------

The RTL did not change. The netlist is that of Release 1.1 (54,279 logic
cells), and the layout changed in these ways:

* The outline is sized from the area of the Release 1.1 layout at 56%, with
  the pin ranges moved 1 um south on the west edge and ending 2 um lower on
  the east edge (design plan, section Derivative floorplan).
* The constraints limit every net to 32 loads, and sign-off judges the limit.
  Synthesis leaves it to the layout.
* Each scan link reaches as far as its launching flop needs for hold
  (section Area budget of the plan).
* The reorder buffer's row count has a clock buffer of its own behind its
  leaf, so that it captures later.
* Setup repair on global routes aims at 60 ps.

The hold repair margin (15 ps), the setup repair margin of the clock tree
stage (10 ps) and the minimum output delay of -30 ps are those of Release 1.1.

Trial runs
~~~~~~~~~~

The first placement in the new outline was read before anything was
routed: slack with placement parasitics (+80.3 ps), the global router's
congestion estimate (one congested gcell) and the picture by unit. The
route stage runs global routing, repair and detailed routing in one go and
starts the detailed router only within its slack tolerances, which every
trial met. Detailed routing took about 20 s, so each trial was routed, and
its global-route overflow was read from the stage's log afterwards. Each
trial changed what the one before showed. Slack is the
router's extraction and, where it ran, sign-off's (``--only
slack,electrical``). Cell area leaves out the 165.4 um2 of taps.

=====  ===========================================  ===========  ===========  ===========  ===============  =============
trial  change                                       hold cells   cell area    utilization  setup SS (ps)    hold FF (ps)
=====  ===========================================  ===========  ===========  ===========  ===============  =============
0      outline, pins, fanout limit (synthesis too)  placed only  placed only  placed only  +24.8 placed     not routed
1      synthesis without the limit                  8,045        10,467.3     56.05%       +94.8            +11.2
2      scan links reach to 1.5 fF                   7,156        10,434.1     55.97%       +98.5            +11.8
3      scan links reach to 2.2 fF                   4,527        10,290.0     55.62%       +90.7 / +100.6   +12.0 / +11.0
4      late clock on the row count                  4,503        10,239.8     55.50%       +91.8 / +98.5    +12.7 / +11.6
5      setup on global routes to 60 ps              4,512        10,265.0     55.56%       +108.8 / +120.7  +12.8 / +12.0
=====  ===========================================  ===========  ===========  ===========  ===============  =============

Trial 0 synthesized with the fanout limit, which split nets with pairs of
inverters (54,826 logic cells, 547 more), so synthesis no longer reads it.
Trial 1 failed the utilization check. Its worst path ran from
``result_ready`` at the east edge into the reorder buffer's row count,
which sits with the lane stage 130 um west, and the capturing flop hung on
one of the earliest leaves (270 ps at SS against a mean of 292 ps)::

  result_ready (in)                                      945.5
  _088326_/Y (OA21x2_ASAP7_75t_SL)      x = 257 um      1050.1
  _090686_/CON (FAx1_ASAP7_75t_L)       x = 128 um      1143.1
  u_lookup.u_rob.rows[4]$_SDFF_PP0_/D                   1360.1
  slack (MET)                                             94.8

Trials 2 and 3 set the scan link reach, and sign-off on trial 3 found the
row count's path at +100.6 ps. At 1.5 fF most links of flops with
one other load still fell short, and at 2.2 fF 2,500 delay cells went.
Trial 4 moved the row count off the worst list, and the next paths
(``bdict_valid`` into the build side's entry count, 98.5 ps in sign-off,
and the bank queues' occupancy) vary by 10 to 15 ps from one placement to
the next, so trial 5 repairs setup on global routes to 60 ps, for 25 um2.
Every trial routed without a violation. Global routing of trials 3 and 5
ended with 83 and 72 gcell edges over the adjusted capacity, all with free
tracks (Release 1.1: 47).

Report excerpt
--------------

::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  bench        15 of 15 items passed, 92 s
  PASS  electrical   28 of 28 items passed, 284 s
  PASS  slack        54 of 54 items passed, 291 s
  PASS  gatesim      24 of 24 items passed, 579 s
  PASS  drc          3 of 3 items passed, 750 s
  PASS  mutants      2 of 2 items passed, 758 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  clocks       15 of 15 items passed, 1061 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS troyes_mje: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals, among them the die area::

  pass die_area_um2 | 41019 (at most 41022)
  pass bench_sustained_codes_per_cycle | 6.794 (at least 6)
  pass bench_peak_codes_per_cycle | 8 (at least 7.9)
  pass bench_probe_latency_cycles | 8 (at most 11)
  pass bench_merge_entries_per_cycle | 0.9993 (at least 0.99)
  pass bench_mbist_cycles | 2566 (at most 29999)

and the fanout limit at every corner and mode, of which::

  pass fanout/func/SS | 0 pins over; worst _055985_/Y 32 (at most 32)

The release run on the same build::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 817 s
        note: survivor 29 (all): rtl/mje_xbar_queue.sv:158: u_lookup.map_bank[7].u_queue.request[2] stuck at 0 in '|request', ...
        note: survivor 111 (control): rtl/mje_xbar_queue.sv:158: '|request' stuck at 0 in 'stored | (push_enable & (|request))', ...
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra testbench does not count, so the two mutants of the
bank queues' bypass that only its ``latency`` run catches show as
survivors there, within the bars, as at Release 1.1.

Margins
-------

Every class that the report judges, with its worst figure at Release 1.1
(run `closing_1_1 <closing_1_1.rst>`_) and at Release 1.2. The mbist mode gave
the same figures as func.

====================================  ======================  ======================  =========
class                                 Release 1.1             Release 1.2             limit
====================================  ======================  ======================  =========
setup, func and mbist, SS             +110.6 ps               +120.7 ps               0
setup, shift, SS                      +5,481.9 ps             +5,522.6 ps             0
output setup, func, SS                +393.9 ps               +350.9 ps               0
hold, every mode, FF                  +13.6 ps                +12.0 ps                0
hold, every mode, SS                  +38.5 ps                +20.4 ps                0
output hold, FF (-30 ps delay)        +30.8 ps                +27.0 ps                0
macro minimum period, SS              +1,093 ps               +1,093 ps               0
port skew, func, SS / TT / FF         20.8 / 14.6 / 11.9 ps   20.9 / 15.7 / 12.8 ps   62.5 ps
clock slew at the registers, TT       30.4 ps                 30.1 ps                 60 ps
slew, SS                              200 ps                  199 ps                  320 ps
capacitance, FF                       16.1 fF                 15.1 fF                 23.04 fF
fanout                                not limited             32                      32
static drop, VDD                      1.64%                   1.17%                   3%
static drop, VSS                      1.46%                   1.38%                   3%
DRC markers in judged rules           0                       0                       0
cells, buffers and ties aside         54,279                  54,279                  81,000
die area                              45,291 um2              41,019 um2              41,022
====================================  ======================  ======================  =========

Setup at SS is 10.1 ps better than at Release 1.1 and 17.0 ps better than
at Release 1.0's +103.7 ps, now on a path from a map output buffer into a
payload queue's occupancy. Hold at FF is +12.0 ps on a scan link between
two clock leaves (``u_lookup.map_bank[2].u_buffer.read_tag[5]`` to a map
queue's slot), 3 ps under the repair margin because sign-off's extraction
and the router's differ there. Hold at SS fell from +38.5 to +20.4 ps, on the path from
the port ``scan_in[5]`` into the first flop of its chain, which we did not
trace further. The output hold at FF reads
+27.0 ps at ``scan_out[5]``. The fanout limit binds with no slack: one net
drives exactly 32 loads. The die meets the goal of 41,022 um2 with 3 um2 to
spare.

Clock tree
----------

The flow's clock report (``flow/report_clock.tcl``, build/flow/clock_final.txt)
on the final layouts, extracted, and the clock-tree group of the sign-off
power check at TT on the workload (``scripts/clock_power.py``, which sums
the group by cell and reproduces the check's figure). Insertion delay is the
mean arrival at the register clock pins, skew the spread of those arrivals.

===============================================  ==========================  ==========================
figure                                           Release 1.1                 Release 1.2
===============================================  ==========================  ==========================
insertion delay, registers, SS / FF              274.6 / 177.4 ps            292.2 / 184.2 ps
skew, registers, SS / FF                         50.2 / 31.3 ps              37.3 / 22.3 ps
insertion delay, macro pins, SS / FF             205.1 / 134.8 ps            213.9 / 134.6 ps
BUFx4 / BUFx8 / BUFx12 / BUFx12f (macro taps)    683 / 221 / 330 / 10        264 / 502 / 333 / 10
clock buffers                                    1,244                       1,109
clock gates (ICGx2)                              286                         286
leaves, free-running / behind gates              359 / 640                   148 / 737
wire length, routed                              35,123 um                   37,926 um
capacitance, wire / pins at SS                   5,558 / 8,122 fF            6,140 / 8,139 fF
clock power, internal / switching / leakage      1.543 / 2.129 / 0.043 mW    1.288 / 2.078 / 0.048 mW
clock power                                      3.715 mW                    3.414 mW
===============================================  ==========================  ==========================

The two BUFx4 behind the row count's leaves (its late clock) are among the
264. The insertion delay grew by 18 ps at SS although the die is smaller. The
tree builder made 148 free-running leaves of 27 registers on average, on
BUFx8, where Release 1.1 had 359 of 11 on BUFx4, and it kept every leaf
within the fanout limit of 32. Larger leaves drive longer leaf wires, and
the tree's wire grew by 8% and its wire capacitance by 10%, which fits the
later arrival. The larger leaves come with the fanout limit: the review's run
of the same outline and netlist without the limit (design review, R5-2)
built 254 free-running leaves, 567 BUFx4 and 293 BUFx8, against 146, 262
and 502 with it, so the tree builder fills its clusters up to the limit
once one is set. The skew fell from 50 to 37 ps at SS.

Release 1.1 had raised the clock tree's power by 0.13 mW over Release 1.0
with 487 fewer flops. We traced it with the same report on both releases.
The removed skid and retire registers (805 flops) sat behind clock gates,
while the payload result buffers, which have none, grew from 392 to 712
flops, so the registers on the free-running part of the tree, which
switches every cycle, went from 3,659 to 3,977. That part holds 82% of the
clock power, about 0.8 uW a register, against about 0.05 uW for a register
behind a gate. It added 0.272 mW and the gated part lost 0.138 mW. The
tree's wire (35,933 to 35,123 um) and its capacitance fell, so they were
not the cause. At Release 1.2 the same registers are free-running, but
their 148 larger leaves need 0.30 mW less than 359 small ones.

Power and drop
--------------

The workload run's power at TT, as the sign-off command splits it. The
macro powers are estimates from their Liberty and the locked limits.

===================  ===========  ===========
group                1.1 (mW)     1.2 (mW)
===================  ===========  ===========
macros               130.42       130.42
registers            5.32         5.37
combinational        3.45         3.50
clock tree           3.72         3.41
total                142.91       142.70
===================  ===========  ===========

The wire length is 649,619 um against 616,970 um at Release 1.1 (+5%),
most of it from the longer scan links. A flop's ``QN`` drives its scan link
in every mode, which may account for part of the small rise in register and
combinational power.

The static drop at the assumed bumps (40 um pitch, 17 VDD and 18 VSS bumps
over the die, as at Release 1.1, with 386 and 351 feed points against 448
and 440) is 1.17% on ``VDD`` (8.2 mV, at the probe side's first staging
memory) and 1.38% on ``VSS`` (9.7 mV, at the build side's first staging
memory). The plan expected about 1.7% on VSS from a drop run with the
macros' power alone. Both rails came out lower than at Release 1.1,
which fits the west column of bumps standing 16.6 um from the west edge
instead of 22.6 um, closer to the staging memories that set the drop.

Model check tolerance
---------------------

The model check compares every port of the timing model with flat timing at
20 ps of slew and 5 fF of load, and prints the interpolation bound of the
model's tables at that point. ``make model-zero`` runs the same check at
0 ps and 0.04 fF, where the bound is zero, so what it finds is the model's
own difference. On the Release 1.2 layout:

=======  ===========================  ======================  ======  ===================
corner   interpolation bound (ps)     zero-load difference    sum     largest difference
                                      (ps)                            at 20 ps, 5 fF (ps)
=======  ===========================  ======================  ======  ===================
SS       2.68                         1.13                    3.81    0.74
TT       1.80                         0.53                    2.33    0.47
FF       1.30                         0.48                    1.78    0.45
=======  ===========================  ======================  ======  ===================

The tolerance stays at 4 ps, the sum at SS rounded up. Both parts were
measured on this layout, and every ``make signoff`` now prints them.

Record
------

The release run judged 21 of 21 figures against ``runs/signoff.csv``,
which this run renewed. Against the file of Release 1.1 these figures moved:

=========================  =============  =============  ==========================================
figure                     Release 1.1    Release 1.2    why
=========================  =============  =============  ==========================================
die_area_um2               45,291.4       41,018.8       the derivative outline
core_area_um2              45,291.4       41,018.8       the derivative outline
cell_area_um2              10,427.3       10,265.0       2,500 fewer hold cells on scan links
wire_length_um             616,970        649,619        longer scan links
setup_slack_ns             0.110588       0.120651       late clock on the row count, repair to 60 ps
hold_slack_ns              0.013602       0.011988       other worst link, between two clock leaves
power_mw                   142.912        142.702        larger free-running clock leaves
=========================  =============  =============  ==========================================

The other figures (the cell and endpoint counts, period, exceptions, and
the bench figures) did not move, because the netlist is that of Release
1.1.

Own checks and views
--------------------

::

  PASS outline (273.24 x 150.12 um)
  PASS chains (16 chains of 801 to 802, limit 1250)
  14 passed, 0 failed
  scan-sim: PASS, 16 chains shift as the map states
  reset-xcheck: PASS, build/flow/final.v: bdict_ready, pdict_ready, probe_ready, result_valid known from reset on
  vt share: PASS, SLVT is 4.9% of the cells (limit 28%)
  utilization: build/flow/final.def: core 273.240 x 150.120 um (cells 25.0%, taps 0.4%, macros 30.1%)
  utilization: PASS, 55.6% is within the limit of 56%
  views: PASS
  abstract: PASS, build/views/troyes_mje.lef matches build/flow/final.def
  model-check ss func: 956 ports, largest difference -0.74 ps (probe_ready setup), tolerance 4.0 ps, interpolation bound 2.68 ps: PASS
  model-check ss func: 956 ports, largest difference -1.13 ps (probe_ready setup), tolerance 4.0 ps, interpolation bound 0.00 ps: PASS
  integration ff func: ..., worst hold +22.1 ps at scan_out[5] (block +9.5, unused budget 12.9): PASS
  lef_moved_pin: failed as expected: abstract: FAIL, 1 problem in build/flow/lef_moved_pin.lef
  model_setup_late: failed as expected: model-check ss func: ... -25.09 ps (bdict_valid setup) ...: FAIL, 2 problems

The floorplan and scan target check passed all 14 items, and the
equivalence check proved the final netlist equal to the RTL with
``scan_en`` held low. The model check passed at SS, TT and FF in both
modes, the zero-load run at all three corners, and the integration test at
SS and FF in both modes. Its worst hold at a chip register is +22.1 ps at
FF, at ``scan_out[5]``, against +25.5 ps at Release 1.1 and the +20 ps
asked of this release. The mutant check caught every mutant with the extra
testbench, and coverage was 100% of lines and 99.3% of branches.

The late clock's step stops the clock-tree stage when its pattern names no
register. A copy of the flow whose pattern matched nothing stopped there
(``FLOW ERROR: no register matches u_lookup.u_rob.no_such_register*``).

Not checked
-----------

The DRC deck ran on 90 of the die's 448 windows, and the markers in the 12
rules that stock blocks break too are not judged. The kit has no antenna
rules. The SRAM macros have typical timing views only with a 10% derate and
no layout, so every path at their pins is an estimate, and the drop rests on
the assumed bump array. No ``[[fault]]`` is listed, and ``frozen`` and
``levels`` had nothing to judge. The outline of the derivative was placed and
routed in the trials above and the closing run only; no other floorplan was
tried.
