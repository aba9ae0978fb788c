Release 2.2 closing run
=======================

Release 2.2 is Release 2.1's die with hand-off views that agree with
sign-off at every arc. The whole build and sign-off ran from a clean
checkout of commit d03d1ef into an empty build folder, with the locked
limits of both parts and the three locked testbenches
(``make signoff SIGNOFF_FLAGS=--record``, 5,178 s on this machine, the
layout stages on 8 threads and the sign-off command on all 15 cores; a CI
run, a sign-off run of the working build and ``make bist-power`` shared the
machine for parts of it). The sign-off command gave
SIGNOFF PASS for ``signoff/troyes_mje_1000.toml`` and for
``signoff/troyes_mje_800.toml``, 30 checks passed each with ``lock``,
``rebuilt``, ``faults`` and every goal judged, and wrote both parts'
figures to ``runs/signoff.csv``. Every own check passed, and so did every
check of the views: the abstract check, the model check, its zero-load run
and the integration test, at every corner and mode of both parts, and the
bad-input cases of the abstract and model checks failed as they must.
``make signoff`` ended with exit status 0. The command's release run on the
same build then gave SIGNOFF PASS for each part, each into a folder of its
own (1,100 s and 1,201 s).

The layout is Release 2.1's. The final DEF of this build is the same file,
byte for byte, as the final DEF of the clean build of Release 2.1's commit
b4b4a6b on this machine at the same thread count (SHA-256 d7264321...),
so every figure of the layout, the power and the timing is Release 2.1's,
and so are its pictures (``closing_2_1.png``, ``closing_2_1_floorplan.png``
and ``closing_2_1_gates.png``). ``REVISION`` still reads 0x0000_0201.

What changed since Release 2.1
------------------------------

* The timing model's session has the router time the inputs of a gate that
  carry one signal one at a time, as sign-off's timer does (section Timing
  model below). The abstract, the SPEF, both SDCs and the netlist of the
  views are the same files as Release 2.1's, and the GDS differs only in
  the dates in its library and cell records.
* The model check, its zero-load run and the integration test run for both
  parts, side by side, with the flat side taking each part's clock.
* ``make bist-power`` measures the power and the drop during the BIST with
  the sign-off command's own checks, for both parts.
* The README is short, and the history of every release is in
  the release notes.
* The plan traces the rise of the register skew at FF and names the next
  layout change (design plan, section Power recovery, subsection Clock skew
  after the memory gates).

Timing model
------------

Release 2.1's model asked ``rst_n`` for 9.42 ps more setup at SS than flat
timing (falling data), and the zero-load run read 4.73 ps more hold at
``probe_valid`` (rising data). Both arcs were traced on the Release 2.1
layout (``final.odb`` and ``final.def`` of commit b4b4a6b, the views'
SPEF) with the slow libraries, in the model's own session and in sign-off's
timer, with zero slew on the inputs and the clock edge at ``clk``.

On ``rst_n`` both timers take the same path, pin for pin, and agree on the
slew and load at every pin and on every stage but one. On ``probe_valid``
they agree once the router leaves out the same term, which moved its
shortest path to another endpoint. The router's delay report shows that
term apart from the table value, so it was read off there. By default the
router times inputs of one gate that carry the same signal as switching
together. Sign-off's timer times them one at a time.

``rst_n`` falling, setup, to ``u_lookup.u_output.result_valid``:

=========================================  ===============  ===============  ===============
stage                                      model's session  same, joint off  sign-off timer
=========================================  ===============  ===============  ===============
``rebuffer7997/Y`` (BUFx3), arrival        179.26           179.26           179.29
slew at ``_076689_/A1`` (ps)               50.51            50.51            50.66
load on ``_076689_/Y`` (fF)                3.98             3.98             3.98
``_076689_`` A1 to Y (OA331x1), delay      68.84            59.59            59.64
of which joint switching (before derate)   8.81             0                none
setup slack at 0 ps input delay            917.03           926.46           926.46
=========================================  ===============  ===============  ===============

The OA331x1 takes ``rst_n`` on A1, A2 and A3, so all three inputs of its
first OR group fall together. Its table value is 56.75 ps and the 5%
derate makes it 59.59 ps in both timers; the router added 8.81 ps before
the derate for the joint fall.

``probe_valid`` rising, hold, shortest path:

=========================================  ===============  ===============  ===============
stage                                      model's session  same, joint off  sign-off timer
=========================================  ===============  ===============  ===============
endpoint                                   skid register    ``probe_ready``  ``probe_ready``
``_080498_`` A1 to Y (AO32x1), delay       24.10            28.52            not on path
of which joint switching (before derate)   -4.64            0                none
data arrival at the endpoint               101.54           102.84           102.88
hold slack at 0 ps input delay             -174.45          -169.65          -169.73
=========================================  ===============  ===============  ===============

Here the joint term ran the other way: on the early side the router made
the AO32x1 in front of the configuration input's skid register 4.64 ps
faster, so that path became the shortest and the model asked for 4.73 ps
more hold than flat timing. Release 2.1's record and pending list called
the model the optimistic side of this arc. It was the pessimistic side,
as at ``rst_n``: both differences made the model ask for more than the
block needs.

The fix is one setting of the router's timer in the model's session,
which has it time such inputs one at a time. The setting is the router's
own, so it stands with the tools as the views hook, where the tools' notes
give it. With it the router's own session gives 59.59 ps on the OA331x1
and 28.52 ps on the AO32x1, within 0.1 ps of sign-off's timer. Nothing else
in the views changes.

Views checks before and after
-----------------------------

Largest difference from flat timing in each check, at every corner and in
both modes (the same in both). Release 2.1's views are those of its
closing run; Release 2.2's come from this run and are the same for both
parts.

===============  =============================================================  ================================  ==============
check, corner    Release 2.1 (ps)                                               Release 2.2 (ps)                  tolerance (ps)
===============  =============================================================  ================================  ==============
model check, SS  -9.42, ``rst_n`` setup, FAIL                                   -0.44, ``scan_out[10]`` setup     5.33
model check, TT  -7.16, ``rst_n`` setup, FAIL                                   -0.39, ``scan_out[6]`` setup      4.32
model check, FF  -6.40, ``rst_n`` setup, FAIL                                   -0.42, ``scan_out[6]`` setup      3.85
zero load, SS    -9.43, ``rst_n`` setup, and -4.73, ``probe_valid`` hold, FAIL  -0.45, ``scan_out[10]`` setup     2.50
zero load, TT    -7.18, ``rst_n`` setup, FAIL                                   -0.42, ``scan_out[6]`` setup      2.50
zero load, FF    -6.40, ``rst_n`` setup, FAIL                                   -0.39, ``scan_out[6]`` setup      2.50
integration, SS  -9.42, ``rst_n`` setup, FAIL                                   -0.85, ``result_data[424]`` hold  6.00
integration, FF  -6.40, ``rst_n`` setup, FAIL                                   -0.46, ``result_data[451]`` hold  6.00
===============  =============================================================  ================================  ==============

Every check of Release 2.2 passed, in both modes and for both parts.

A negative difference means that the model asks for more than flat
timing. The wrapper's slacks did not move: +466.2 ps of setup and +78.0 ps
of hold at SS, and +34.6 ps of hold at a chip register at FF, in the
grade's functional mode. In the 800 MHz part every setup slack of the
wrapper is 250 ps larger in that mode (+716.2 ps at SS), and its hold
slacks and differences are the grade's.

Power and drop during BIST
--------------------------

``make bist-power`` ran on this build after ``make signoff``
(``signoff/troyes_mje_1000_bist.toml`` into ``build/signoff/bist_1000``
in 555 s, ``signoff/troyes_mje_800_bist.toml`` into
``build/signoff/bist_800`` in 583 s, each pinned to six cores). Each
takes the main testbench's mbist run in the mbist mode at TT and counts
its activity over edges 1,221 to 3,783 alone, from the BIST controller's
start to done, where every 256x64 sees 2,560 clock edges and every 128x64
port 640. The run also loads and runs jobs around the BIST, which the
window leaves out.

=========================  ====================  ====================
BIST at TT                 1,000 MHz grade       800 MHz part
=========================  ====================  ====================
window (ns)                1,220.5 to 3,782.5    1,525.6 to 4,728.1
power (mW)                 138.68                126.72
memories, fixed count      76.00                 76.00
memories, their Liberty    51.17                 41.45
standard cells             11.51                 9.26
drop on ``VDD``            0.93%, 6.49 mV        0.85%, 5.96 mV
drop on ``VSS``            0.90%, 6.28 mV        0.84%, 5.85 mV
=========================  ====================  ====================

::

  SIGNOFF PARTIAL troyes_mje_1000_bist (not signed off): 2 passed; not run: lock, design, ...
  bist-power bist_1000: PASS, every memory port has its March C- edges in the window
  VDD      0.927   6.49        3  u_lookup.map_bank[3].u_ram.u_macro (123.84, 128.952)
  VSS      0.897   6.28        3  u_merge.staging_build[1].u_ram.u_macro (28.74, 133.56)

BIST draws 29.8 mW more than the workload at 1,000 MHz and 23.9 mW more at
800 MHz, because March C- enables every memory in nearly every cycle. The
drop stays within 3% on both rails, and under the workload's drop of
Release 2.0 (1.34% and 1.58%), whose memories drew 143 mW. The plan had
put the BIST at about 140 mW from the memories' Liberty, and the drop at
Release 2.0's figures; the first was close and the second too high. The
same figures came from a run on the working build, whose final DEF is the
same file.

Margins
-------

Hold at FF stays at +10.8 ps and the register skew at FF at 27.4 ps. The
plan now gives their causes. The skew rose with the tree that the
clock-tree stage built afresh on Release 2.1's placement, by 4.1 ps at its
early end and 4.0 ps from the far leaves of two reorder-buffer rows, and
the channel taps add none of it. The hold at ``probe_data[59]`` fell because
the flow picks the budgets' reference register before it reads any wires,
and so read the path at +15.5 ps and gave it no delay cell. Release 2.1's
record put the skid register 13 ps after the reference register because of
the skew; it leads that register by 9.6 ps, and the 12.8 ps is the derate
on the two clock paths. The next layout would bound the tree builder at
18 ps and read the wires before the constraints, which we expect to give
19 to 21 ps of skew and +13 to +15 ps of hold at FF. Neither was laid out
in this release.

Sign-off
--------

::

  SIGNOFF PASS troyes_mje_1000: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... power_mw=108.85 period_ns=1 setup_slack_ns=0.067336 hold_slack_ns=0.010786 ...
  SIGNOFF PASS troyes_mje_800: 30 passed; not applicable: frozen, antenna, levels, record
  figures: ... power_mw=102.85 period_ns=1.25 setup_slack_ns=0.31734 hold_slack_ns=0.010786 ...
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  utilization: 55.95% without the 608 spare cells (56.13% with them) against the target of 56%
  vt share: PASS, SLVT is 14.0% of the cells (limit 28%)
  abstract: PASS, build/views/troyes_mje.lef matches build/flow/final.def
  model-check 1000 ss func: 956 ports, largest difference -0.44 ps (scan_out[10] setup), tolerance 5.33 ps
    (interpolation bound 2.83 ps, allowance 2.50 ps): PASS
  model-check 800 ss func: 956 ports, largest difference -0.44 ps (scan_out[10] setup), tolerance 5.33 ps
    (interpolation bound 2.83 ps, allowance 2.50 ps): PASS
  integration 1000 ff func: 956 ports, largest difference -0.46 ps (result_data[451] hold), tolerance 6.00 ps,
    worst setup +682.3 ps at bdict_valid (block +230.9, unused budget 451.6), worst hold +34.6 ps at
    result_data[283] (block +37.4, unused budget -2.4): PASS
  model_setup_late: failed as expected: model-check ss func: 956 ports, largest difference -25.27 ps
    (bdict_valid setup), tolerance 5.33 ps (interpolation bound 2.83 ps, allowance 2.50 ps): FAIL, 2 problems
  make signoff: exit 0 in 5178 s

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_1000: 31 passed; not applicable: frozen, antenna, levels
  release exit 0 in 1100 s

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje_800: 31 passed; not applicable: frozen, antenna, levels
  release exit 0 in 1201 s

The record check wrote the same 19 figures for each part, so
``runs/signoff.csv`` did not change.

What went unchecked
-------------------

* The BIST window is given in ns in each part's configuration, because the
  main testbench prints no time for the BIST and the power check takes no
  run of the extra testbenches. ``make bist-power`` counts every memory
  port's edges in the window and fails if a March C- operation falls
  outside it, but a change of the testbench's timing would move the BIST.
* The BIST power and drop come from ``make bist-power``, which
  ``make signoff`` does not run.
* The release runs count the main testbench alone for mutants (28 of 30 and
  19 of 20); the full runs above caught 30 of 30 and 20 of 20.
* The expected skew and hold of the next layout rest on the tree builder
  run alone on a copy of the placed layout, not on a routed layout.
