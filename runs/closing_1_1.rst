Release 1.1 closing run
=======================

The whole build and sign-off from a clean checkout of commit 2e14288 into an
empty build folder, with the current locked limits and the testbench held
as at Release 1.0 (``make signoff SIGNOFF_FLAGS=--record``, 1,320 s on this
machine, the layout stages on 8 threads). The sign-off command gave SIGNOFF
PASS with ``lock``, ``rebuilt`` and all six goals judged, and wrote the
figures into ``runs/signoff.csv``. Every own check and every views check
passed. The command's release run on the same build (``signoff run
--release``, 1,027 s) gave SIGNOFF PASS as well, and judged ``record``
against the renewed file: 21 of 21 figures within their bounds.

.. image:: closing_1_1_floorplan.png

Units in colour by their registers, as in the Release 1.0 record. The
reorder buffer (orange) and the output stage (red) need less of the east
end than before, and the band between the walls has room left. The routed
layout is in ``closing_1_1.png``.

What changed since Release 1.0
------------------------------

The RTL of the lookup changed in three steps, each reviewed in the plan
first (design plan, section Logic area recovery, and the design review,
R3 and R4). The count by unit before and after is in the run record Logic
cells by unit.

=========================================  ========  ===========
step                                       commit    logic cells
=========================================  ========  ===========
Release 1.0                                8e50ed2   69,526
payload return by lane and slot group      11d0b24   58,206
output stage and compactor                 e310741   55,801
payload queues take three a cycle          572526f   54,279
=========================================  ========  ===========

The layout scripts changed in two places. The hold repair margin went from
5 to 15 ps, and every output now holds its value for 30 ps past the mean
clock arrival. The outline, the macro walls, the channels, the pin sides,
the power grid and the clock structure are as they were, because the new
structures sit where the old ones did.

Hold repair margin
~~~~~~~~~~~~~~~~~~

Two routed trials of the netlist of commit e310741 decided the margin. The
flow's own extraction gave these figures.

==============  ===============  =============  ============  ===========
hold margin     setup, SS func   hold, FF       delay cells   utilization
==============  ===============  =============  ============  ===========
5 ps            +121.8 ps        +6.4 ps        2,192         50.6%
15 ps           +122.6 ps        +12.9 ps       8,579         51.2%
==============  ===============  =============  ============  ===========

A margin of 15 ps costs about 6,400 delay cells, 0.6 points of
utilization, and no setup. Most of the cells sit on scan links, where one
flop's output drives the next flop's scan input.

Output hold
~~~~~~~~~~~

The first closing run, from commit 5c4af28, gave SIGNOFF PASS and passed
the release run and every own check. Its integration test, which puts a
``DFFHQNx1`` register behind every output, read only +2.0 ps of hold at FF
at ``result_data[378]``, against +5.6 ps at Release 1.0::

  integration ff func: 956 ports, ..., worst hold +2.0 ps at result_data[378] (block +19.3, unused budget -17.0): PASS

With a minimum output delay of 0 ps, the block owed the chip's register none
of its hold time, so the hold repair margin of the block did not reach that
register. The constraints now give every output a minimum output delay of
-30 ps (commit 68199b1), which covers the register's 17 ps at FF and 26 ps
at SS. Hold repair added about 250 delay cells on the outputs, and the
integration test now reads +25.5 ps at FF and +66.2 ps at SS. The layout
change moved the scan order, so the chain and collar map was committed
again (commit 2e14288), and the run from the commit in between failed only
``rebuilt`` on that map.

Report excerpt
--------------

::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  bench        15 of 15 items passed, 100 s
  PASS  slack        54 of 54 items passed, 327 s
  PASS  gatesim      24 of 24 items passed, 671 s
  PASS  drc          3 of 3 items passed, 828 s
  PASS  mutants      2 of 2 items passed, 851 s
  PASS  ir           2 of 2 items passed, 873 s
  PASS  clocks       15 of 15 items passed, 1031 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS troyes_mje: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run on the same build::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 846 s
        note: survivor 29 (all): rtl/mje_xbar_queue.sv:158: u_lookup.map_bank[7].u_queue.request[2] stuck at 0 in '|request', ...
        note: survivor 111 (control): rtl/mje_xbar_queue.sv:158: '|request' stuck at 0 in 'stored | (push_enable & (|request))', ...
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra testbench does not count, so the two mutants of the
bank queues' bypass that only its ``latency`` run catches show as
survivors there, within the bars.

Margins
-------

Every class that the report judges, with its worst figure at Release 1.0
(run `closing <closing.rst>`_) and at Release 1.1. The mbist mode gave the
same figures as func.

====================================  ======================  ======================  =========
class                                 Release 1.0             Release 1.1             limit
====================================  ======================  ======================  =========
setup, func and mbist, SS             +103.7 ps               +110.6 ps               0
setup, shift, SS                      +5,580.5 ps             +5,481.9 ps             0
output setup, func, SS                +405.6 ps               +393.9 ps               0
hold, every mode, FF                  +5.9 ps                 +13.6 ps                0
hold, every mode, SS                  +19.5 ps                +38.5 ps                0
output hold, FF                       +38.0 ps (0 ps delay)   +30.8 ps (-30 ps)       0
macro minimum period, SS              +1,093 ps               +1,093 ps               0
port skew, func, SS / TT / FF         26.2 / 20.9 / 18.4 ps   20.8 / 14.6 / 11.9 ps   62.5 ps
clock slew at the registers, TT       30.0 ps                 30.4 ps                 60 ps
slew, SS                              214 ps                  200 ps                  320 ps
capacitance, FF                       14.2 fF                 16.1 fF                 23.04 fF
fanout                                not limited             not limited             none
static drop, VDD                      1.64%                   1.64%                   3%
static drop, VSS                      1.47%                   1.46%                   3%
DRC markers in judged rules           0                       0                       0
cells, buffers and ties aside         69,526                  54,279                  105,000
sustained codes a cycle               6.797                   6.794                   6.0
peak codes a cycle                    8.00                    8.00                    7.9
probe latency                         9 cycles                8 cycles                11
merge entries a cycle                 0.9993                  0.9993                  0.99
MBIST cycles                          2,566                   2,566                   29,999
die area                              45,291 um2              45,291 um2              45,292
====================================  ======================  ======================  =========

Setup at SS is 6.9 ps better than at Release 1.0, on a path from
``pdict_valid`` into the probe dictionary input's entry count. Hold at FF
is +13.6 ps on a scan link inside the reorder buffer, set by the repair
margin of 15 ps less what the router's extraction and sign-off's differ by.
The output hold at FF reads +30.8 ps against a minimum output delay of
-30 ps, so the outputs hold about 61 ps past the mean arrival, where
Release 1.0 gave 38 ps.

Power
-----

The workload run's power at TT, as the sign-off command splits it. The
macro powers are estimates from their Liberty and the locked limits.

===================  ===========  ===========
group                1.0 (mW)     1.1 (mW)
===================  ===========  ===========
macros               130.42       130.42
registers            5.38         5.32
combinational        4.46         3.45
clock tree           3.58         3.72
total                143.84       142.91
===================  ===========  ===========

Combinational power fell by 1.0 mW with the write selects and the skid's
select gone. The clock tree's power rose by 0.13 mW although it drives 487
fewer flops, which we did not trace further. The macros hold 91% of the
power and did not change, so the recovery moves the total by less than 1%. The static drop at the assumed
bumps is 1.64% on ``VDD`` (11.4 mV, at the build side's first staging
memory) and 1.46% on ``VSS`` (10.2 mV, at the probe side's first staging
memory), the same as at Release 1.0 to within 0.01 points, because the
macros set it.

Record
------

The release run judged 21 of 21 figures against ``runs/signoff.csv``, which
this run renewed. Against the file of Release 1.0 these figures moved:

=========================  =============  =============  ==========================================
figure                     Release 1.0    Release 1.1    why
=========================  =============  =============  ==========================================
synth_cells                69,723         54,417         the three changes of the lookup
cell_area_um2              12,589.9       10,427.3       fewer logic cells, more delay cells
wire_length_um             828,956        616,970        fewer cells
setup_slack_ns             0.103695       0.11059        other worst path (probe dictionary input)
hold_slack_ns              0.005851       0.013602       hold repair margin of 15 ps
power_mw                   143.839        142.912        fewer switching write selects
timed_endpoints            86,881         83,953         fewer flops and cells
bench_probe_latency        9              8              no retire register
bench_sustained            6.797          6.794          return buses, payload queues
bench_workload_window_end  12,300.6       12,301.9       one cycle later, with the rate
=========================  =============  =============  ==========================================

The other figures (period, die and core area, the exception counts, the
MBIST and merge figures, the peak rate and the workload window's start) did
not move.

Outline for a later derivative
------------------------------

The final layout holds 10,427 um2 of standard cells, 181 um2 of tap cells
and 12,359 um2 of macros, 50.7% of the core. At 56% the same cells would
fill a core of (10,608 + 12,359) / 0.56 = 41,013 um2, which at 1.8:1 is
271.7 x 150.9 um, 4,278 um2 (9.4%) less than the outline of 45,291 um2.
The macro walls run 231.5 um east from the west edge, so they would still
fit, with 40 um east of them instead of 54 um and a band of about 67 um
between the walls instead of 75. That outline was not placed or routed. The
outline of this release is unchanged.

Own checks and views
--------------------

::

  PASS chains (16 chains of 801 to 802, limit 1250)
  scan-sim: PASS, 16 chains shift as the map states
  reset-xcheck: PASS, build/flow/final.v: bdict_ready, pdict_ready, probe_ready, result_valid known from reset on
  vt share: PASS, SLVT is 3.7% of the cells (limit 28%)
  utilization: PASS, 50.7% is within the limit of 56%
  views: PASS
  abstract: PASS, build/views/troyes_mje.lef matches build/flow/final.def
  model-check ss func: 956 ports, largest difference -0.50 ps (probe_ready hold), tolerance 4.0 ps, ...: PASS
  integration ff func: ..., worst hold +25.5 ps at result_data[86] (block +18.6, unused budget 7.1): PASS
  lef_moved_pin: failed as expected: abstract: FAIL, 1 problem in build/flow/lef_moved_pin.lef
  model_setup_late: failed as expected: model-check ss func: ... -25.09 ps (bdict_valid setup) ...: FAIL, 2 problems

The floorplan and scan target check passed all 14 items, and the
equivalence check proved the final netlist equal to the RTL with
``scan_en`` held low (exit status 0). The model check passed at SS, TT and
FF in both modes, and the integration test at SS and FF in both modes. The
mutant check caught 30 of 30 and 20 of 20 mutants with the extra testbench,
and coverage was 100% of lines and 99.3% of branches.

Not checked
-----------

Fanout is not limited by the Liberty or the SDC, so no fanout check ran.
The DRC deck ran on 93 of the die's 464 windows, and the markers in the 12
rules that stock blocks break too are not judged. The kit has no antenna
rules. The SRAM macros have typical timing views only with a 10% derate and
no layout, so every path at their pins is an estimate, and the drop rests
on the assumed bump array. No ``[[fault]]`` is listed, and ``frozen`` and
``levels`` do not apply to a flat block that is not an ECO. The extra
testbench counts for coverage and mutants but not at a release, where the
main testbench alone caught 29 of 30 and 19 of 20 mutants (the bars are 26
and 14). The routed picture comes from ``scripts/layout_picture.tcl`` with
``LAYOUT_PIXELS=371``.
