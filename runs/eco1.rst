ECO 1: probe stall counter on Release 1.2
=========================================

Release 1.3 is Release 1.2 with ECO 1, which adds ``PROBE_STALL_COUNT``
(0x10) as a functional change of Release 1.2's routed database. The plan
is in ``doc/plan.rst``, section ECO 1, the review findings R6 in
``doc/design_review.rst``, and the files in ``eco/``.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
324a44a into an empty build folder, with the layout steps on 8 threads and
the sign-off command on all 15 cores, took 2,655 s. It built Release 1.2 and
signed it off (SIGNOFF PASS, 29 passed), ran the own checks and views on
it, then built ECO 1 from its final database and signed that off with
``signoff/troyes_mje_eco1.toml`` (SIGNOFF PASS, 30 passed, with ``lock``,
``frozen``, ``rebuilt`` and 12 goals judged), and ran the own checks and
views on the ECO's layout. Every own check and views check passed on both.
``runs/signoff.csv`` took the ECO's 19 figures under the name
``troyes_mje_eco1``; Release 1.2's rows came out unchanged. The sign-off
command keeps every configuration's record in that one file, by name.

::

  SIGNOFF PASS troyes_mje: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       11 of 11 items passed, 256 s
  PASS  goals        12 of 12 items passed, 0 s
  SIGNOFF PASS troyes_mje_eco1: 30 passed; not applicable: antenna, levels, faults, record

The release run, ``signoff run signoff/troyes_mje_eco1.toml --release`` on
that build, took 895 s and gave SIGNOFF PASS (31 passed), with the record
judged against the renewed file (21 of 21 figures within 2%) and the
frozen check passing again.

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_eco1: 31 passed; not applicable: antenna, levels, faults

Extra testbenches do not count at a release, so its mutant check judged
the main testbench alone: 28 of 30 and 19 of 20 caught, within the bars.
The survivors are the counter's reset value (bit 5), which the stall
testbench catches in the full run, and the bank-queue bypass mutants
(``'|request'`` stuck at 0) that the extra testbench catches since Release
1.1.

The patch and the cone
----------------------

The patch changes ``mje_pkg`` (the address) and ``mje_config`` (the counter
``probe_stall_count``, its read and the readable address), the reference
model and its tests, and adds ``tb/troyes_mje_tb_stall.sv``. The patched
copy synthesizes to 54,532 logic cells and 12,861 flops, against 54,279 and
12,829 for Release 1.2.

The changed registers are ``answer_data[31:0]``, ``errors[4]`` and
``refused_count[31:0]``; the counter's 32 flops are new. Their cones in the
patched netlist hold 517 gates and read 355 nets of the start. The cone
step removed 382 gates of the old cones, which drove nothing once the
changed registers took their new cones.

=============================  =====  =======
kind                           added  removed
=============================  =====  =======
cone: inverters                111    105
cone: buffers                  2      21
cone: AO and OA                193    152
cone: AOI and OAI              20     9
cone: AND, OR, NAND, NOR       188    94
cone: XOR2                     3      1
flops (``SDFHx1``)             32
isolation buffers (``BUFx2``)  355
hold delay cells               105
repair buffers (slew, fanout)  16
total                          1,025  382
=============================  =====  =======

.. image:: eco1_area.png

The band between the macro walls, with the new gates in red, the new flops
in green and the places of the removed gates framed in blue. The removed
gates were the old refusal decode at x = 120 um and the old answer
multiplexer beside ``answer_data`` at the east end. ``eco1_layout.png``
shows the whole die the same way, and ``eco1.png`` the routed layout.

Chains and clock leaves
-----------------------

Each new flop went onto the nearest free-running leaf with room, ahead of
the nearest flop of that leaf in its chain.

=======================  =====
clock leaf               flops
=======================  =====
``clknet_leaf_75_clk``   6
``clknet_leaf_180_clk``  6
``clknet_leaf_185_clk``  4
``clknet_leaf_178_clk``  3
``clknet_leaf_179_clk``  3
``clknet_leaf_170_clk``  2
``clknet_leaf_177_clk``  2
six more leaves          1 each
=======================  =====

No leaf holds more than 32 sinks afterwards (sign-off's fanout check reads
32 at worst, on a net of Release 1.2).

Chains 4 (+5), 5 (+2), 8 (+8), 9 (+8), 10 (+7) and 11 (+2) grew, to 801 to
810 flops in all; chains 4 and 10 now invert overall, as their lengths
became odd. The map is ``views/troyes_mje_eco1.scan_chains.map``, judged
by ``rebuilt``, and the scan shift check shifted all 16 chains as it says.

Nets routed again
-----------------

The reroute step took the wires off 1,468 nets whose pins differed from the
start's, and the fix round off 92 more (1,514 distinct). Sign-off's frozen
check counted 2,317 nets rerouted, as the router also moved neighbours to
make room.

==========================  ==========  =====
frozen check figure         value       goal
==========================  ==========  =====
``cells_added``             1,025       1,120
``cells_removed``           382         382
``cells_resized``           0
``cells_moved``             0           0
``nets_rerouted``           2,317       3,030
==========================  ==========  =====

The items ports, pins, pin order, outline, placement and clock tree and
the layers V7, M8, V8 and M9 showed no change beyond the 382 removed gates
and the 32 new sinks that the table excepts.

Margins
-------

Every class that the report judges, at Release 1.2 and at Release 1.3,
both from the closing run. The mbist mode gave the same figures as func.

====================================  ======================  ======================  =========
class                                 Release 1.2             Release 1.3             limit
====================================  ======================  ======================  =========
setup, func and mbist, SS             +120.7 ps               +121.4 ps               0
setup, shift, SS                      +5,522.6 ps             +5,514.9 ps             0
output setup, func, SS                +350.9 ps               +336.6 ps               0
hold, every mode, FF                  +12.0 ps                +12.0 ps                0
hold, every mode, SS                  +20.4 ps                +21.1 ps                0
output hold, FF (-30 ps delay)        +27.0 ps                +27.1 ps                0
macro minimum period, SS              +1,093 ps               +1,093 ps               0
port skew, func, SS / TT / FF         20.9 / 15.7 / 12.8 ps   18.1 / 12.1 / 9.9 ps    62.5 ps
clock slew at the registers, TT       30.1 ps                 34.6 ps                 60 ps
slew, SS                              199 ps                  263 ps                  320 ps
capacitance, FF                       15.1 fF                 15.1 fF                 23.04 fF
fanout                                32                      32                      32
static drop, VDD                      1.17%                   1.17%                   3%
static drop, VSS                      1.38%                   1.38%                   3%
DRC markers in judged rules           0                       0                       0
cells, buffers and ties aside         54,279                  54,532                  81,000
integration test hold at FF           +22.1 ps                +22.4 ps                20 ps
utilization (own check)               55.6%                   55.7%                   56%
SLVT share (own check)                4.9%                    5.0%                    28%
====================================  ======================  ======================  =========

The worst setup path is Release 1.2's own (a bank queue's occupancy), which
the ECO did not touch. The worst slew is on a new gate of the counter's
decode (``eco1__071511_``, 263 ps at SS), and the worst clock slew on a new
flop at the end of a leaf that took six new sinks. The static drop did not
move: the ECO's cells draw too little to show on the macros' rails. Power
at TT rose from 142.70 to 142.78 mW (clock 3.41 to 3.43 mW, registers 5.37
to 5.40 mW), and the wire from 649,619 to 668,132 um.

The start's endpoints behind the 355 registers and ports that the new
cones read (``scripts/eco_slack.py`` on the two runs' timing tables):

::

  setup: 604 start endpoints behind registers that the new cones read
  setup: worst 137.5 ps, largest loss 51.4 ps
  endpoint                                        start_ps  eco_ps
  u_lookup.u_lanes.stage_request[6]$_DFFE_PP_/D   128.1     137.5
  u_config.no_map_count[31]$_SDFFE_PP0P_/D        136.0     138.7
  u_lookup.u_lanes.stage_request[3]$_DFFE_PP_/D   152.9     150.4
  hold: 670 start endpoints behind registers that the new cones read
  hold: worst 16.9 ps, largest loss 18.4 ps
  u_config.dict_error_count[10]$_SDFF_PP0_/SI     16.6      16.9

Release 1.2's hold at SS
------------------------

The +20.4 ps of hold at SS in Release 1.2 (+21.1 ps now, the same path) is
the first link of chain 5: ``scan_in[5]`` through its input buffer
(``BUFx16f``) and 47 ps of wire to the SI pin of
``u_lookup.u_rob.row[6].lane[3].stored_data[30]``, deep in the reorder
buffer. The port's minimum delay of 0 ps counts from the reference pin's
clock (275 ps at SS), while that flop's clock comes through a reorder row's
clock gate and arrives 41 ps later (316 ps). Data arrives at 348.4 ps and
is required at 327.9 ps (10 ps of uncertainty and 1.7 ps of hold time). The
hold repair aims at 15 ps, so this link got no delay cell; at FF the same
path has more room. It is a scan input's first link, and nothing in it
changes with the ECO.

Trials
------

The ECO steps run in about a minute from Release 1.2's final database, so
each trial ran the whole chain of steps. The plan section was written
after trials 1 to 5 had measured the cone and the repair, and reviewed
after trial 5. The logs of trials 1 to 4 and 6 were not kept; the figures
below are those that the steps printed.

=====  ======================================================  ====================  ========================
trial  change                                                  setup, SS             cells added, nets
=====  ======================================================  ====================  ========================
1      seeds at the centre of all pins, placement estimates,   -172 ps after repair  not routed
       repair to 60 ps
2      seeds at the mean of the nets' centres                  +62.6 estimated,
                                                               -6.2 routed (flow)
3      global-route estimates for changed nets                 +54.0 estimated,
                                                               +28.6 routed (flow)
4      repair to 130 ps                                        +92.9 estimated,
                                                               +73.9 routed (flow)
5      fix round on extracted wires, to 130 ps                 +108.4 flow,          731 added, 2,464 nets
                                                               +120.4 sign-off
6      fix round to 105 ps, only start cells locked            +100.8 flow
7      isolation buffers on the 355 start nets (closing)       +108.2 flow,          1,025 added, 2,317 nets
                                                               +121.4 sign-off
=====  ======================================================  ====================  ========================

Trial 5 read hold +12.0 ps at FF in sign-off and passed ``frozen``,
``equiv``, ``rtl``, ``slack`` and ``electrical``. In trial 6 the start's
flop ``dict_error_count[0]``, an ``SDFHx1`` that the ECO may not resize,
drove the new answer multiplexer 130 um away, and its own increment fell to
+100.8 ps; the isolation buffers of trial 7 took that wire off it.

Function
--------

In the closing run the ECO's configuration ran the main testbench's twelve
runs, the extra testbench's ``latency`` run and the stall testbench's
``stall_count`` run on the patched RTL (bench 15 of 15), with 100% of lines
and 99.3% of branches covered, and caught 30 of 30 mutants and 20 of 20
control mutants. The bench figures are those of Release 1.2: sustained
6.794 codes a cycle, peak 8.00, latency 8 edges, merge 0.9993 entries a
cycle, MBIST 2,566 cycles. The stall testbench failed on each of ten
broken copies of the RTL (counting transfers, ready or valid alone, no
reset from X or from 0, reset released an edge late, bit 13 stuck, 0x10
not readable or writable, 0x10 reading another register), in simulations
outside the listed runs that are not kept.

Not checked
-----------

* The counter's 32-bit wrap is not reached in simulation, and bits 14 to 31
  never rise there; the reference model's tests cover the wrap.
* Extra testbenches do not count at a release, so the release run's
  coverage and mutant bars see nothing of the new register; the full run
  above counts them.
* The ECO starts from Release 1.2's database as make rebuilds it. The flow
  repeats exactly at its fixed thread count; a start that came out
  otherwise would fail the committed frozen table and chain map.
