Release 2.0 closing run
=======================

The whole build and sign-off of the 1,000 MHz grade from a clean checkout
of commit a68b09f into an empty build folder, with the grade's locked
limits and the three locked testbenches (``make signoff
SIGNOFF_FLAGS=--record``, 1,519 s on this machine, the layout stages on 8
threads and the sign-off command on all 15 cores). The sign-off command
gave SIGNOFF PASS for ``signoff/troyes_mje_1000.toml`` with ``lock``,
``rebuilt`` and all six goals judged, and wrote the grade's first 19
figures to ``runs/signoff.csv``. Every own check and every views check
passed. The command's release run on the same build (``signoff run
--release``, 1,070 s) gave SIGNOFF PASS and judged ``record`` against the
renewed file, 21 of 21 figures within their tolerance. A release counts the
main testbench alone, so its mutant check read 28 of 30 and 19 of 20,
within the release bars. With the extra, stall and revision testbenches
as well, CI's function run on the same RTL and testbenches caught 30 of 30
and 20 of 20.

::

  PASS  slack        54 of 54 items passed, 302 s
  PASS  clocks       15 of 15 items passed, 1098 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=159.29 period_ns=1 setup_slack_ns=0.055706 hold_slack_ns=0.01482 ...
  SIGNOFF PASS troyes_mje_1000: 29 passed; not applicable: frozen, antenna, levels, faults, record
  make signoff exit 0 in 1519 s

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_1000: 30 passed; not applicable: frozen, antenna, levels, faults
  release exit 0 in 1070 s

.. image:: closing_2_0_floorplan.png

The grade's layout in the outline of 273.24 x 150.12 um, units in colour as
in the earlier records and each spare cell ringed in magenta. The
floorplan, the walls and the spare grid are Release 1.4's; every cell was
placed again. The routed layout is in ``closing_2_0.png``.

What changed since Release 1.5
------------------------------

* The period of the functional and BIST modes is 1.0 ns, under a
  configuration of its own (``signoff/troyes_mje_1000.toml``) and the
  grade's locked limits. Scan shift stays at 10 ns.
* ``REVISION`` is in the RTL, reading 0x0000_0200, and the revision
  testbench is an extra bench of the block's sign-off.
* Synthesis runs at 1.0 ns. The layout's setup repair aims at 0 ps after
  the tree and 30 ps on global routes (10 and 60 ps before).
* Each spare group holds two AO21x1 and one AND2x2 (one and two before).
* ``rst_n`` and the scan ports keep 500 ps at speed and 4 ns in shift.

The floorplan, pins, power grid, clock tree settings, hold margins and
fix stage are Release 1.4's, which Release 1.5 kept.

Release 1.5 at 1.0 ns
---------------------

The first run of record timed Release 1.5's final layout at the grade's
period. Release 1.5 was built by ``make eco2-layout`` from a clean checkout
of its tree (commit f19dd2e, whose layout files are afd0208's) into an empty
folder, and the sign-off command's slack check ran on its final DEF with
the grade's constraints (``signoff run signoff/troyes_mje_1000.toml --only
slack -D flow_dir=FOLDER``). The constraints then gave ``rst_n`` and the
scan ports 40% of the period, 400 ps; no failing path started there.

::

  FAIL  slack        52 of 54 items passed, 214 s
        fail setup/func/SS: -0.11922 ns (at least 0), bdict_valid to u_merge.u_build_input.remaining[12]$_SDFF_PP0_/D; 2011 of 27588 endpoints miss, by 59.93 ns in all
        fail setup/mbist/SS: -0.11922 ns (at least 0), bdict_valid to u_merge.u_build_input.remaining[12]$_SDFF_PP0_/D; 1941 of 27586 endpoints miss, by 56.18 ns in all
  figures: period_ns=1 setup_slack_ns=-0.11922 hold_slack_ns=0.014766

``make timing-classes`` (``scripts/timing_classes.tcl``) then sorted the
2,011 failing endpoints of func by the units of their start and end
points, on the same layout, parasitics and libraries. The worst path of
each class was read from its full report. Delays are in ps at SS: the
launch clock's arrival, the clock-to-output (or the input delay), the data
path's cells and wire, and the skew of the capture clock against the
launch clock.

==================================================  =========  ==========  =====  =====  =====  ======
class (start to end)                                endpoints  worst (ps)  gates  cells  wire   skew
==================================================  =========  ==========  =====  =====  =====  ======
map buffers to payload queues (crossbar 2)          928        -75.6       32     868    27     -53
map buffers to their own entries                    250        -66.5       30     882    25     -46
reorder buffer head to map buffers (credits)        223        -63.1       27     894    29     -29
map buffers to payload macros and their gates       125        -77.1       31     847    24     -76
reorder buffer head to output register              123        -71.6       31     894    28     -42
lane stage to map queues (crossbar 1)               108        -92.8       25     917    3      -45
configuration input to lane stage                   68         -63.4       24     870    14     -51
reorder buffer head to payload queues               53         -50.5       29     901    21     -19
``bdict_valid`` to build side's entry count         7          -119.2      17     520    15     -32
``pdict_valid`` to probe side's entry count         6          -95.5       16     489    16     -33
``result_ready`` to reorder buffer                  6          -81.5       10     359    28     -15
18 smaller classes (merge fetch, counters)          114        -80.0
==================================================  =========  ==========  =====  =====  =====  ======

The worst path, from ``bdict_valid``, runs through the port buffer, one
repair buffer and 14 AND, NAND, NOR, OR and XOR gates of the transfer term
and the decrement, x1 to x4 LVT at 21 to 50 ps each, to an AO32 before
``remaining[12]``. In every class
the cells take over 95% of the data path: the logic was mapped for 1.25 ns,
and synthesis then reported about 250 ps that a build for speed would have
left. The cause, the fix and the budgets by class are in the plan, section
1,000 MHz grade.

Trials
------

Each trial changed one input of the layout and ran the flow to its final
stage (about three minutes on 8 threads). Trials 1, 2, 4 and 5 were then
timed by the sign-off command's slack check on their final DEF. Logic is
the own check's utilization without the spares, and overflow is the global
router's final count of tracks over its reserve.

=====  ==========================================  ==============  ==========  ======  =====  ========
trial  change                                      setup SS (ps)   hold FF     logic   SLVT   overflow
=====  ==========================================  ==============  ==========  ======  =====  ========
1      synthesis at 1.0 ns, flow of Release 1.5    +63.9           +14.9       56.10%  21.7%  110
2      repair on global routes at 30 ps, not 60    +39.3           +14.9       55.89%  14.1%  110
3      two AO21 and one AND2 in a spare group      (+52.7 flow)    (+15.1)     56.02%  16.6%  69
4      repair after the tree at 0 ps, not 10       +47.4           +14.7       55.95%  14.2%  72
5      ``rst_n`` and scan budgets kept at 500 ps   +55.7           +14.8       55.86%  15.6%  87
=====  ==========================================  ==============  ==========  ======  =====  ========

Trial 1 closed every class, which showed that logic depth alone had set
them. Its repair on global routes, still aiming at the 60 ps that Release
1.0's target had set, inserted 757 buffers and swapped 4,485 cells' Vt,
and put the logic 0.1 points over 56%. At 30 ps (trial 2) that repair
added no buffer, and the logic and SLVT share fell. Trial 3 moved every
cell, since the spare groups changed, and came out 0.02 points over. The
repair after the tree, on placement estimates, had sized up 5,263 cells at
10 ps that the later repair kept, and trial 4 dropped it to 0 ps. The
plan's review then found that the reset and scan budgets had shrunk with
the period (R9-2), and trial 5 keeps them at 500 ps. Trial 3's setup and
hold are the flow's own estimate on extracted wires. No trial failed a
check that it ran, and no trial reached detailed routing with timing off.

Trial 5's layout was laid out again on another set of cores and gave the
same final DEF and netlist, byte for byte. The closing run reproduced it
from a clean checkout, with the same checksum (``9b4fd98a``).

Closing figures
---------------

============================================  ===========================  ===========================
figure                                        Release 1.5, 1.25 ns         Release 2.0, 1.0 ns
============================================  ===========================  ===========================
setup at SS, func and mbist                   +130.8 ps                    +55.7 ps
setup at TT and FF                            not read                     +129.1 and +168.2 ps
hold at FF and SS                             +14.8 and +36.0 ps           +14.8 and +32.8 ps
output hold at FF                             +32.7 ps                     +31.8 ps
scan shift setup at SS                        +5.51 ns                     +5.64 ns
clock mean arrival at SS, port skew           not read here                278.7 ps, 21.3 ps (limit 50)
clock slew at TT                              not read here                28.7 ps (limit 60)
logic cells (synthesis)                       54,532                       53,777
utilization without and with spares           55.7%, 55.9%                 55.86%, 56.04%
SLVT share                                    3.4%                         15.6%
power at TT, workload                         142.8 mW                     159.3 mW
static drop, ``VDD`` and ``VSS``              1.17%, 1.39%                 1.34%, 1.58%
DRC markers in judged rules                   0                            0
worst fanout                                  32                           32
bench figures                                 6.794, 8, 8, 0.9993, 2,566   6.794, 8, 8, 0.9993, 2,566
============================================  ===========================  ===========================

Release 1.5's figures are those of its own record (run ``eco2``). The
bench figures are sustained and peak codes a cycle, probe latency in
edges, merge entries a cycle and MBIST cycles, unchanged as the ports are.

Margins by class
~~~~~~~~~~~~~~~~

The worst setup slack at SS of each class of the measurement, in ps, from
``make timing-classes`` on Release 1.5's layout at 1.0 ns and on the
closing run's layout (with a bound of 150 ps, so that classes with more
slack do not show). Release 1.5 at 1.25 ns is the same layout 250 ps
looser, since every port budget keeps its value in ps.

==================================================  =============  ============  ============
class (start to end)                                1.5, 1.25 ns   1.5, 1.0 ns   2.0, 1.0 ns
==================================================  =============  ============  ============
map buffers to payload queues (crossbar 2)          +174.4         -75.6         +63.6
map buffers to their own entries                    +183.5         -66.5         +92.2
reorder buffer head to map buffers (credits)        +186.9         -63.1         +102.5
map buffers to payload macros and their gates       +172.9         -77.1         +81.5
reorder buffer head to output register              +178.4         -71.6         +80.3
lane stage to map queues (crossbar 1)               +157.2         -92.8         +86.5
configuration input to lane stage                   +186.6         -63.4         +99.1
reorder buffer head to payload queues               +199.5         -50.5         +94.9
``bdict_valid`` to build side's entry count         +130.8         -119.2        +57.2
``pdict_valid`` to probe side's entry count         +154.5         -95.5         +83.3
``result_ready`` to reorder buffer                  +168.5         -81.5         +55.7
probe stream to configuration input                 +246.8         -3.2          +66.6
==================================================  =============  ============  ============

Every class gained 120 to 190 ps on the same RTL, and the worst paths show
where. Crossbar 2's worst path into a payload queue slot went from 28
gates and 882 ps of cells to 29 gates and 747 ps, the same depth in faster
and wider cells. The path from ``bdict_valid`` went from 17 gates and
520 ps to 15 gates and 340 ps, with its AND gates in SLVT. Wire stayed
under 30 ps on every worst path, and the skews moved by a few ps. In the grade the port
paths are the tightest: ``result_ready`` into the reorder buffer's head
(+55.7 ps), ``bdict_valid`` into the build side's ready register (+57.2 ps)
and the probe stream into the configuration input (+66.6 ps). Of the 51
endpoints under 80 ps, 48 are behind these ports. The inner classes keep
64 ps or more.

SLVT share
~~~~~~~~~~

``scripts/cell_kinds.py`` on the two final DEFs, SLVT cells by kind:

=====================  ==========  ===========
kind                   1.5         2.0
=====================  ==========  ===========
logic gates            863         5,702
inverters              240         2,624
clock tree buffers     1,180       1,317
buffers                10          826
scan flops             11          167
hold delay cells       0           0
spare cells            0           0
total, of all cells    2,304       10,636
=====================  ==========  ===========

Synthesis gave 13.1% of its cells in SLVT, and the layout's repair took the
share to 15.6% of the standard cells, against the limit of 28%. The clock
tree is SLVT in both, by its buffer list. The rest is logic, inverters,
repair buffers and 167 scan flops. Flat synthesis leaves the gates no unit
name, so the share is given by kind only.

Hold at FF
~~~~~~~~~~

The hold repair took 4,155 delay cells after the tree, 659 on global
routes and 541 in the fix stage (Release 1.5: 4,175, 705 and 525). After
routing, sign-off's extraction read +10.4 ps at FF, and the fix stage
repaired it to 15.0 ps on the same extraction. Sign-off then read +14.8 ps
on a scan link inside a map bank's queue, 0.2 ps under, as in Release 1.4.
The macro taps lead their registers by 30.1 to 62.3 ps at FF, and the
integration test read +31.6 ps of hold at a chip register behind
``result_data[193]`` at FF.

Power at TT
~~~~~~~~~~~

Sign-off's power check on the workload run (21,875 ns at 1.0 ns) gave
159.3 mW: 143.4 mW in the macros as their Liberty states them, 6.84 mW in
the registers, 4.47 mW in the logic and 4.59 mW in the clock network
(sign-off's leakage figure is 2.83 mW). Release 1.5 had 142.8 mW, 130.4 mW of it in the macros
and 3.55 mW in the clock. The cells' share grew by about 28% and the
macros' by 10%, less than the clock's 25%, since part of their power does
not scale with it. The plan had estimated 178 mW by scaling the whole.

Spare reach
~~~~~~~~~~~

All 570 spares and 38 ties stand in their 38 groups, fixed and unused, and
every register lies within 29.3 um of a spare of each kind (worst INVx2),
within 28.6 um of an AO21. With two AO21 in each group, a change that uses
one AO21 in any group leaves every register within about the same
distance of the other.

What failed or went unchecked
-----------------------------

* Trial 3 was not timed by sign-off, only by the flow's own extraction.
* The release run wrote into the same sign-off folder as the closing run
  and emptied it first, so the closing run's reports are known from its
  console output (quoted above) and the release run's reports, on the same
  build, gave the figures of this record.
* The first class table of the closing layout misread the make-up of the
  port paths, whose reference register sits behind a clock gate. The
  script now follows a launch clock through clock gates, and both class
  tables were made again with it. Their worst slacks did not change.
* The integration test's block hold at ``result_data[193]`` at FF (+19.7 ps)
  and sign-off's output hold there (+31.8 ps) differ, as Release 1.4's did;
  not traced.
* The model check's tolerance (4 ps) is 0.02 ps under the sum of the
  interpolation bound and the zero-load difference at SS (3.40 and
  0.62 ps), which can only fail a right model.
