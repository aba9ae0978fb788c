Release 2.1 closing run
=======================

The whole build and sign-off of Release 2.1 from a clean checkout of commit
b4b4a6b into an empty build folder, with the locked limits of both parts
and the three locked testbenches (``make signoff SIGNOFF_FLAGS=--record``,
5,795 s on this machine, the layout stages on 8 threads and the sign-off
command on all 15 cores; both release runs and a CI run shared the machine
in its last hour). The sign-off command gave SIGNOFF PASS for
``signoff/troyes_mje_1000.toml`` and for ``signoff/troyes_mje_800.toml``,
30 checks passed each with ``lock``, ``rebuilt``, ``faults`` and every goal
judged, and wrote both parts' figures to ``runs/signoff.csv``. Every own
check passed: floorplan and scan targets, equivalence of the final netlist,
scan shift through all 16 chains, the reset simulation of RTL and netlist,
SLVT share, utilization, spares and pins. Of the views checks the abstract
check and its cases passed, and the model check, its zero-load run and the
integration test failed on one arc of ``rst_n`` (section Views below), so
``make signoff`` ended with an error. The command's release run on the same
build gave SIGNOFF PASS for each part, each into a folder of its own
(1,422 s and 1,251 s).

.. image:: closing_2_1_floorplan.png

The layout in the outline of 273.24 x 150.12 um, units in colour as in the
earlier records. Floorplan, walls, pins, power grid and spare grid are
Release 2.0's. The routed layout is in ``closing_2_1.png`` and the memory
clock gates in ``closing_2_1_gates.png``.

What changed since Release 2.0
------------------------------

* Each memory clock pin has a clock gate in its SRAM wrapper, enabled by the
  macro's own enable after the collar's multiplexer, with no test enable
  (plan, section Power recovery). ``REVISION`` reads 0x0000_0201.
* The layout swaps the 24 gates to the SLVT ICGx4, places each beside its
  macro's clock pin, hangs each channel's gates on one tap, and puts the
  tap beside the driver of the tree net that feeds it.
* The same die is signed off as the 800 MHz part
  (``signoff/troyes_mje_800.toml``), with the constraints' period taken
  from one variable.
* A memory clock check is bound into both memory models, with two planted
  faults, and the revision testbench writes every unused address.
* The integration test's flat timing runs in sign-off's timer, and the
  model check's tolerance is each model's interpolation bound plus 2.5 ps.

Trials
------

Each trial ran the flow from synthesis to its final stage (about two and a
half minutes on 8 threads). Setup and hold are the flow's own figures on
the final extraction unless the sign-off command timed the trial. Skew is
the register clock pins' spread at FF in ``clock_final.txt``, logic the own
check's utilization without the spares, and overflow the global router's
tracks over its reserve after the repair on global routes.

=====  =================================================  ==============  =========  ======  ======  ========
trial  change                                             setup SS (ps)   hold FF    skew    logic   overflow
=====  =================================================  ==============  =========  ======  ======  ========
1      gates as synthesized (LVT ICGx2, test enable on    +59.3           +13.1      19.4    56.15%  32
       ``scan_en``), taps in the channels' mouths
2      gates swapped to the SLVT ICGx4                    (+20.5)         (+13.9)    not     not     not
                                                                                     read    read    read
3      test enable tied low                               (+36.0)         (+15.1)    58.8    56.38%  148
4      no tap: gates on the tree nets themselves          (-7.4)          (+15.1)    59.5    56.60%  165
6      tap beside the driver of its tree net              +67.3           +10.8      27.4    55.95%  159
=====  =================================================  ==============  =========  ======  ======  ========

Trial 1 (commit 05a35c3) met every target that it was timed against but
one. The sign-off command read +59.3 ps of setup and +13.1 ps of hold at
FF. The disk filled up late in that run, so its ``report.json`` was never
written and seven checks broke off. Those were run again apart with
``--only``: power (108.89 mW), DRC, drop, clocks and the constraint checks
passed; the mutants were not run again. The own utilization check
failed at 56.15%. The hold cells had grown by 83 um2 over Release 2.0, and
the route stage's log showed why: its setup repair chased ``scan_en`` into
the memory gates' test enables, which the layout mode times at 1.0 ns,
removed 1,822 buffers and inserted 1,625 hold cells back. With the ICGx2's
85 ps between tap and macro the taps had also climbed to the root.

Trial 2 gave the gates the faster cell, and the taps stayed lower, but the
repair still chased ``scan_en`` into the gates (worst endpoint the test
enable of payload bank 7's gate). The memories hold no scan state, so trial
3 tied the test enables low (commit 6b4792d). Its repair settled, but the
register skew at FF rose from 19 to 59 ps and the logic to 56.38%. Seven
taps hung on one trunk net, and their wires to the channels slowed the
branch that fed the staging taps by 35 ps, which the tree had balanced
without them. Trial 4 hung the gates on the tree nets with no tap, which
loaded those nets the same way, and missed setup in the flow.

Trial 6 (commit 44dd489) puts each tap beside the driver of its tree net,
so that the tree net gains a stub and a pin and the tap's own net carries
the wire. The skew came back to 27 ps and the logic to 55.95%. It is the
closing layout. A repeat of trial 3 gave the same DEF, and trial 6 laid out
again in the main build folder gave the same final DEF byte for byte. One
more run gave the global router 50 rounds for its overflow instead of its
own early end: it stopped at the same 167 tracks after six rounds, so the
count is where this router settles, and the setting was not kept.

Power before and after
----------------------

From the power checks of Release 2.0's closing run and of this run (TT,
the sustained workload, 21,875 ns at 1.0 ns and 27,344 ns at 1.25 ns),
split by ``scripts/power_split.py``. The fixed count is the
specification's 4 mW for each 256x64 and 3 mW for each 128x64, which the
power check adds whatever the design does.

==============================  ==============  ==============  ==============
group (mW)                      2.0, 1.0 ns     2.1, 1.0 ns     2.1, 1.25 ns
==============================  ==============  ==============  ==============
total                           159.29          108.85          102.85
memories, fixed count           76.00           76.00           76.00
memories, their Liberty         67.38           17.14           14.23
standard cells                  15.91           15.72           12.62
of which registers              6.84            6.79            5.44
of which clock network          4.59            4.38            3.51
of which logic                  4.47            4.55            3.67
leakage of everything           2.83            2.83            2.83
==============================  ==============  ==============  ==============

Registers, clock gates and memory wrappers keep their unit's name after
flat synthesis, so they are given by unit. The rest is sorted by what the
flow named it.

================================  ============  ============
standard cells by unit (mW)       2.0, 1.0 ns   2.1, 1.0 ns
================================  ============  ============
other logic and buffers           4.29          4.44
clock tree                        4.45          4.13
merge unit                        2.28          2.27
payload bank wrappers             1.22          1.25
code map bank wrappers            1.16          1.21
configuration decoder             0.90          0.90
reorder buffer                    0.66          0.67
lanes                             0.34          0.33
output stage                      0.32          0.31
hold cells                        0.28          0.20
================================  ============  ============

Each memory's own power, with its clock pin's rising edges for each edge of
``clk`` and the share of the workload with its enable high. At Release 2.0
every pin saw every edge.

=====================================  ===============  ===============  =====================
memories                               2.0 (mW each)    2.1 (mW each)    edges and enable
=====================================  ===============  ===============  =====================
code map banks, ``clk``                2.83             0.93 to 0.98     0.296 to 0.314
payload banks, ``clk``                 2.83             0.67 to 0.70     0.200 to 0.211
build staging, ``rclk`` and ``wclk``   5.53 to 5.54     0.75 to 0.76     0.130 and 0.100
probe staging, ``rclk`` and ``wclk``   5.53 to 5.54     1.21             0.198 and 0.200
=====================================  ===============  ===============  =====================

In every memory the clock pin's edges equal its enable's share to the
third decimal, which is what the gates are for. The gates themselves take
0.10 mW. The standard cells moved by 0.2 mW: the tree has 105 fewer
buffers, and the SLVT share fell from 15.6% to 14.0%.

Memory clock gates
------------------

.. image:: closing_2_1_gates.png

The 24 gates (red) stand beside their memories' clock pins at the
channels' mouths, and the 10 channel taps (blue) beside the drivers of the
tree nets that feed them, most on one net near the middle of the band and
the two staging taps on the root. The lines show each tap's own net to its
gates. Timed on the sign-off run's parasitics by ``make memory-gates``:

==========================================  ==============  ==============
figure                                      worst           range
==========================================  ==============  ==============
enable setup at SS                          +110.2 ps       to +299.4 ps
memory input setup at SS                    +98.2 ps        to +279.1 ps
enable hold at FF                           +162.9 ps
memory input hold at FF                     +35.7 ps
gate delay at SS                                            48.3 to 55.5 ps
gate delay at FF                                            23.9 to 28.5 ps
macro lead over its registers at FF         +33.2 ps        to +79.4 ps
==========================================  ==============  ==============

The worst enable is payload bank 3's and the worst memory input payload
bank 5's. Release 2.0's worst into the payload macros was +81.5 ps.

Sign-off
--------

::

  SIGNOFF PASS troyes_mje_1000: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... power_mw=108.85 period_ns=1 setup_slack_ns=0.067336 hold_slack_ns=0.010786 ...
  SIGNOFF PASS troyes_mje_800: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... power_mw=102.85 period_ns=1.25 setup_slack_ns=0.317336 hold_slack_ns=0.010786 ...
  PASS  goals        7 of 7 items passed, 0 s        (1,000 MHz: power_mw 108.85, at most 125)
  PASS  faults       2 of 2 items passed             (both open-gate cases caught by the bench)
  utilization: 55.95% without the 608 spare cells (56.13% with them) against the target of 56%
  vt share: PASS, SLVT is 14.0% of the cells (limit 28%)
  model-check ss func: 956 ports, largest difference -9.42 ps (rst_n setup), tolerance 5.33 ps: FAIL, 1 problems
  make signoff failed: views view-check-cases

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_1000: 31 passed; not applicable: frozen, antenna, levels
  release exit 0 in 1422 s

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_800: 31 passed; not applicable: frozen, antenna, levels
  release exit 0 in 1251 s

The release runs count the main testbench alone for mutants, which caught
28 of 30 and 19 of 20 within the release bars; the survivors (a bit of
``PROBE_STALL_COUNT``'s increment and one request bit of a queue's head
flag) are caught by the extra testbenches, and the full sign-off runs
above caught 30 of 30 and 20 of 20.

Views
~~~~~

The model check failed at every corner and mode on the setup of ``rst_n``
for falling data alone: -9.42 ps at SS against a tolerance of 5.33 ps. The
router's timer, which writes the model, puts 68.6 ps on the OA331x1 in
front of ``result_valid`` on that path, and sign-off's timer 59.1 ps, for
the same input slew and load. The zero-load run failed on the same arc and
on the hold of ``probe_valid`` at SS (4.73 ps against the 2.5 ps
allowance), and the integration test on the same arc (9.42 ps at SS,
6.40 ps at FF, against 6 ps), with every wrapper slack positive and
+34.6 ps of hold at a chip register at FF. The model is the more
pessimistic side at ``rst_n``, which keeps 151 ps of setup in sign-off. The
three items stand in ``signoff/pending``. The two model check cases then
failed too, because each expected exactly two problems where the clean
model already had one. Commit 4a19547 makes them expect their own
messages and a failure, and on the same layout (the working build, whose
final DEF equals the closing build's) both then failed as they must.

Closing figures
---------------

============================================  ===========================  ===========================  ===========================
figure                                        2.0, 1.0 ns                  2.1, 1.0 ns                  2.1, 1.25 ns
============================================  ===========================  ===========================  ===========================
setup at SS, func and mbist                   +55.7 ps                     +67.3 ps                     +317.3 ps
setup at TT and FF                            +129.1 and +168.2 ps         +134.5 and +172.0 ps         +384.5 and +422.0 ps
hold at FF and SS                             +14.8 and +32.8 ps           +10.8 and +33.2 ps           +10.8 and +33.2 ps
output hold at FF                             +31.8 ps                     +35.4 ps                     +35.4 ps
scan shift setup at SS                        +5.64 ns                     +5.65 ns                     +5.65 ns
clock mean arrival at SS, port skew           278.7 ps, 21.3 ps            270.7 ps, 15.6 ps            270.7 ps, 15.6 ps
register skew at FF (clock report)            20.4 ps                      27.4 ps                      27.4 ps
clock slew at TT                              28.7 ps                      31.3 ps                      31.3 ps
logic cells (synthesis)                       53,777                       53,641                       the same
utilization without and with spares           55.86%, 56.04%               55.95%, 56.13%               the same
SLVT share                                    15.6%                        14.0%                        the same
power at TT, workload                         159.3 mW                     108.9 mW                     102.9 mW
static drop, ``VDD`` and ``VSS``              1.34%, 1.58%                 0.84%, 0.74%                 0.72%, 0.71%
DRC markers in judged rules                   0                            0                            0
worst fanout                                  32                           32                           32
bench figures                                 6.794, 8, 8, 0.9993, 2,566   6.794, 8, 8, 0.9993, 2,566   6.794, 8, 8, 0.9993, 2,566
============================================  ===========================  ===========================  ===========================

The bench figures are sustained and peak codes a cycle, probe latency in
edges, merge entries a cycle and MBIST cycles, unchanged as the ports are.
Hold at FF lost 4 ps. Its worst path, ``probe_data[59]`` into the
configuration input's skid register, counts from the registers' mean
arrival, and the wider register skew puts that register 13 ps after the
register that sign-off takes for the mean.

Routing reserve
---------------

The global router plans with three quarters of each layer's tracks. Its
first route ended with 167 tracks over that capacity on 157 gcell edges,
all in the band east of the middle (x 140 to 254 um), and its repair's
incremental route with 159 on 151, when detailed routing started. Every
such edge still had free tracks of its full capacity, the tightest area
(225.7, 50.2 um) was at 106% of what detailed routing can fill, and 0.1% of
the die was above 100%. The detailed router used part of the reserve
there and ended with no violation, and sign-off's routing check found none.
Release 2.0 had 87 tracks on 83 edges after its first route and 80 on 79
after the repair.

What went unchecked
-------------------

* BIST power and drop were not run; the plan's arithmetic gives about
  140 mW and about Release 2.0's drop.
* Trial 1's sign-off run lost its ``report.json`` to a full disk. Its
  slack and power were read from its reports and its power table.
* Trials 2, 3 and 4 were judged on the flow's own figures, not by the
  sign-off command.
