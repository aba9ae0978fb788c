Release 1.4 closing run
=======================

The whole build and sign-off from a clean checkout of commit fafd27a into an
empty build folder, with the current locked limits and the three locked
testbenches (``make signoff SIGNOFF_FLAGS=--record``, 1,159 s on
this machine, the layout stages on 8 threads and the sign-off command on all
15 cores). The sign-off command gave SIGNOFF PASS with ``lock``, ``rebuilt``
and all six goals judged, the die area among them, and renewed the record in
``runs/signoff.csv``. Every own check and every views check passed, the new
spare and pin checks among them. The command's release run on the same
build (``signoff run --release``, 915 s) gave SIGNOFF PASS and
judged ``record`` against the renewed file, 21 of 21 figures within their
tolerance. A release counts the main testbench alone, so its mutant check
read 28 of 30 and 19 of 20, within the release bars. The survivors are the
stall counter's reset value (bit 5), which the stall testbench catches,
and the two bank-queue bypass mutants, which the extra testbench's
``latency`` run catches. The full run caught 30 of 30 and 20 of 20.

.. image:: closing_1_4_floorplan.png

The respun layout in Release 1.3's outline of 273.24 x 150.12 um, units in
colour as in the earlier records, and each of the 608 spare cells ringed in
magenta. The 38 groups stand in two rows along the band, in a column in the
west field between the staging memories, in two columns in the east field
and one in each channel. The routed layout is in ``closing_1_4.png``.

What changed since Release 1.3
------------------------------

* The probe stall counter is in the RTL (54,532 logic cells, as ECO 1's
  patched netlist), and the stall testbench is an extra bench of the
  block's sign-off.
* A stage places 38 groups of spare cells before global placement (design
  plan, section Spare cells).
* The floorplan places every signal pin from Release 1.3's list instead of
  from the ranges.
* A stage after routing repairs hold on sign-off's extraction of the routed
  layout.

Everything else, from the outline and walls to the repair margins (10 ps
of setup at the clock tree, 60 ps on global routes, 15 ps of hold, -30 ps
minimum output delay), is as in Release 1.2, which Release 1.3 kept.

Spare cells as built
--------------------

================================  ====================  ======  ======
field                             size (um)             grid    groups
================================  ====================  ======  ======
west field                        32.92 x 82.92         1 x 4   4
band                              198.56 x 66.12        8 x 2   16
east field                        41.76 x 150.12        2 x 4   8
channels of map and payload       16.20 x 42.00         1 x 1   8
channels of the staging memories  16.20 x 33.60         1 x 1   2
================================  ====================  ======  ======

Each group holds the same 16 cells, so the block has 76 each of INVx2,
AND2x2 and SDFHx1 and 38 each of BUFx4, HB4xp67, NAND2x1, NOR2x1, AND3x1,
OR2x2, AO21x1, AO22x1, OA21x2 and TIELOx1: 570 spares and 38 ties, 73.7 um2.
The spare check of the final DEF found every one with its planned master,
fixed, its inputs on its tie net and its outputs open. It measured every
register's distance to the nearest spare of each kind (``build/checks/spares.tsv``,
12,861 registers):

==========  ======  ==========  =========  ==============================================
kind        found   worst (um)  mean (um)  worst register
==========  ======  ==========  =========  ==============================================
INVx2       76/76   29.51       14.11      ``u_lookup.u_output.result_data[483]``
BUFx4       38/38   29.38       14.23      ``u_lookup.u_output.result_data[486]``
HB4xp67     38/38   29.11       14.22      ``u_lookup.u_output.result_data[483]``
NAND2x1     38/38   28.97       14.21      ``u_lookup.u_rob.row[15].lane[1].stored_data[13]``
NOR2x1      38/38   28.86       14.21      ``u_lookup.u_rob.row[5].lane[0].stored_data[0]``
AND3x1      38/38   28.92       14.20      ``u_lookup.u_rob.row[5].lane[0].stored_data[0]``
AND2x2      76/76   28.81       14.06      ``u_lookup.u_rob.row[2].lane[1].stored_data[13]``
OR2x2       38/38   28.81       14.19      ``u_lookup.u_rob.row[2].lane[1].stored_data[13]``
AO21x1      38/38   28.81       14.19      ``u_config.u_input.skid_data[17]``
AO22x1      38/38   29.05       14.19      ``u_lookup.u_rob.row[9].lane[0].stored_data[5]``
OA21x2      38/38   28.94       14.19      ``u_lookup.u_rob.row[9].lane[0].stored_data[5]``
SDFHx1      76/76   29.05       14.07      ``u_lookup.u_rob.row[2].lane[1].stored_data[30]``
==========  ======  ==========  =========  ==============================================

Every register is within 29.6 um of each kind, against the bound of 33 um.
The worst are in the east field, between its rows of groups. The 76 spare
flops joined 39 clock leaves, one of which holds only 3 spare flops, and
the 16 chains hold 808 or 809 flops (12,937 in all). No leaf has more than
31 sinks.

Hold after routing
------------------

At Release 1.3, timing of the final database at FF with sign-off's
extraction found 390 endpoints under 15 ps, all but four of them scan
links, the worst at +12.0 ps (``u_lookup.payload_bank[3].u_queue.slot[0].stored_data[6]``
SI, from a reorder buffer flop). With the flow's own extraction of the same
database there were 125, the worst at +12.7 ps. The remaining gap to the
15 ps that the flow repaired on global routes was the routes themselves:
short scan links route lighter than their estimates. Loading one corner or
both made no difference. Extracting the same DEF with the router's own
extraction and with OpenROAD's gave 121.5 and 111.1 pF of net capacitance and 28.19 and 28.70 MOhm of
resistance, and OpenROAD's SPEF is identical to sign-off's, so the last
0.8 to 1.1 ps is the router's extraction.

The new fix stage reads OpenROAD's extraction of the routed DEF. On the
respun layout it found 469 ends under 15 ps (worst +10.5 ps), gave them 525
delay cells and routed 1,052 nets again. Sign-off then read +14.8 ps, on
one scan link in the build side's fetch unit
(``u_merge.u_build_fetch.current_chunk2[3]`` to ``current_chunk2[37]``,
one leaf, no delay cell). It met 15 ps on the extraction that the stage
read, and lost 0.2 ps when the stage routed the new cells' nets beside it.
Every other endpoint is at +15.0 ps or more.

Trials
------

Each layout trial ran the whole flow, about a minute and a half, on 8
threads. Sign-off slack (``--only parasitics,slack,electrical``) ran where
the table gives it.

=====  ========================================================  =============  ===========  ========================
trial  change                                                    fix cells      utilization  hold FF
=====  ========================================================  =============  ===========  ========================
a      spares with one free site between cells                   stopped        stopped      padding check failed on
                                                                                             532 spares (R7-4)
b      two sites; fix stage with cut resistances times 1,000     42,170         65.7%        -6.4 ns, wrong
                                                                                             parasitics (R7-1)
c      scaling removed, fix stage on the router's extraction     2,505          55.96%       +14.6 ps sign-off
d      scan links reaching 3.0 fF instead of 2.2                 2,466          55.9%        +15.9 ps router
e      global-route hold margin 10 ps, fix at 15 ps              2,618          55.95%       +15.3 ps router
f      group with delay cell and OA21; fix on OpenROAD's         2,817          56.03%       +15.1 ps router
       extraction
g      fix stage delays only the ends that miss                  525            55.7%        +14.8 ps sign-off
h      as g, the ends aimed 1 ps past the margin                 525            55.7%        as g
B      as g, and every hold repair delays only the ends that     514            55.7%        +12.8 ps router,
       miss                                                                                  setup +113.5 ps router
=====  ========================================================  =============  ===========  ========================

Trial d took few cells out, because most of the fix stage's cells went to
links that already had their reach, and cost 15 ps of setup on the router's
extraction. Trial e moved the work from global routes to the fix stage
and took more cells in all. Trial f ran over the 56% of the utilization
check because the router's hold repair also pads ends that meet the margin
narrowly. Trial h gave the same 525 cells as g, so the option it tried was
dropped. Trial B did not save cells before routing (the clock tree stage
still needed 4,052), and lost 21 ps of setup, so only the fix stage
delays the ends that miss alone. Trial g is the layout of the release.

Margins
-------

Every class that the report judges, at Release 1.3 and at Release 1.4,
both from the closing runs. The mbist mode gave the same figures as func.

====================================  ======================  ======================  =========
class                                 Release 1.3             Release 1.4             limit
====================================  ======================  ======================  =========
setup, func and mbist, SS             +121.4 ps               +132.0 ps               0
setup, shift, SS                      +5,514.9 ps             +5,506.3 ps             0
output setup, func, SS                +336.6 ps               +349.6 ps               0
hold, every mode, FF                  +12.0 ps                +14.8 ps                0
hold, every mode, SS                  +21.1 ps                +37.2 ps                0
output hold, FF (-30 ps delay)        +27.1 ps                +33.5 ps                0
macro minimum period, SS              +1,093 ps               +1,093 ps               0
port skew, func, SS / TT / FF         18.1 / 12.1 / 9.9 ps    26.5 / 19.6 / 15.6 ps   62.5 ps
clock slew at the registers, TT       34.6 ps                 30.4 ps                 60 ps
slew, SS                              263 ps                  210 ps                  320 ps
capacitance, FF                       15.1 fF                 15.6 fF                 23.04 fF
fanout                                32                      32                      32
static drop, VDD                      1.17%                   1.17%                   3%
static drop, VSS                      1.38%                   1.39%                   3%
DRC markers in judged rules           0                       0                       0
cells, buffers and ties aside         54,532                  54,532                  81,000
integration test hold at FF           +22.4 ps                +30.0 ps                20 ps
utilization without spares            55.7%                   55.7%                   56%
utilization with spares                                       55.9%
SLVT share (own check)                5.0%                    3.4%                    28%
====================================  ======================  ======================  =========

What moved and why
------------------

Setup at SS rose by 10.6 ps, on a path from ``bdict_valid`` into the build
side's entry count, which is now the worst. The layout was placed afresh,
and the bank queue paths of Release 1.3 came out shorter. Hold at FF rose
by 2.8 ps because of the fix stage. Hold at SS rose by 16.1 ps. Release
1.3's worst was the first link of chain 5, from ``scan_in[5]`` to a
reorder buffer flop behind a row's clock gate at x = 233.7 um. The chains
were stitched afresh, and chain 5 now starts at a collar flop of the
staging memories at x = 20.9 um, so the worst at SS is a probe input
register's data path (+37.2 ps). The output hold and the integration test's hold at a chip
register (+30.0 ps at ``result_data[30]``) rose for the same reason.
The port skew grew from 18.1 to 26.5 ps at SS, on the reorder buffer's row
count, whose late clock now sits further from the mean of the port
registers. The SLVT share fell from 5.0 to 3.4%. Synthesis chose 3,332 SLVT
cells, as for Release 1.3, and the layout's repair left 2,304 of them,
swapping the others to LVT where setup allowed; why it kept fewer than in
Release 1.3 was not traced.

Power at TT is 142.85 mW (142.78 at Release 1.3). The clock tree took
0.12 mW more (3.55 mW): the spare flops added 76 sinks at 38 places away
from other free-running registers, and the tree builder made 255
free-running leaves where Release 1.2 had 148. The 570 spares themselves
switch nothing. The wire fell from 668,132 to 642,999 um.

===============================================  ==========================
clock tree figure                                Release 1.4
===============================================  ==========================
insertion delay, registers, SS / FF              282.1 / 176.9 ps
skew, registers, SS / FF                         45.7 / 26.6 ps
BUFx4 / BUFx8 / BUFx12 / BUFx12f (macro taps)    400 / 470 / 300 / 10
leaves, free-running / behind gates              255 / 686
wire length, routed                              37,230 um
capacitance, wire / pins at SS                   5,998 / 8,194 fF
clock power                                      3.55 mW
===============================================  ==========================

Report excerpts
---------------

From the closing run's sign-off log::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 211 s
  PASS  slack        54 of 54 items passed, 222 s
  PASS  rtl          6 of 6 items passed, 238 s
  PASS  lvs          7 of 7 items passed, 259 s
  PASS  drc          3 of 3 items passed, 606 s
  PASS  mutants      2 of 2 items passed, 626 s
  PASS  ir           2 of 2 items passed, 679 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS troyes_mje: 29 passed; not applicable: frozen, antenna, levels, faults, record

From the own checks::

  spares: PASS, 608 spare cells in 38 groups, every register within 33 um of each kind (worst INVx2 at 29.5 um from u_lookup.u_output.result_data[483]$_DFF_P_)
  pins: PASS, 959 pins as in Release 1.3 (commit 324a44a)
  utilization: 55.70% without the 608 spare cells (55.88% with them) against the target of 56%, -0.3 points
  chains (16 chains of 808 to 809, limit 1250)
  scan-sim: PASS, 16 chains shift as the map states

Not checked
-----------

* No metal-only fix has been tried on this layout under ``frozen`` with
  ``base_layers`` kept, so the plan's claim that a small fix fits the
  spares rests on the group's contents and the distance table.
* The spare flops shift in the scan simulation, but their D is tied low,
  so a capture test can only see a stuck-at-1 at D.
* The model check's interpolation bound at SS rose from 2.68 to 3.09 ps,
  and with the zero-load difference of 1.15 ps it sums to 4.24 ps, over
  the 4 ps tolerance. The largest difference found is 0.88 ps. A tighter
  tolerance than the bound can only fail a right model, not pass a wrong
  one, so it stays, and the integration notes say so.
