Derivative first full pass
==========================

The derivative's first full pass took the RTL of commit 8e6f112 through
scan, the clock tree, routing and the GDS on the trial outline of
305.208 x 169.56 um (record Derivative trial floorplan and first
placement), and then through the whole sign-off of ``troyes_mje_8k_1000``
and ``troyes_mje_8k_800``, every mode (func, mbist, shift) and corner,
each part into a folder of its own and side by side on 7 cores each
(33.7 minutes for the grade). Detailed routing was let start with -55.5 ps
of setup on global routes, above the released tolerance of 20 ps, so
that the pass reached sign-off (section Routing of
``flow/settings_8k.tcl``).

.. image:: derivative_first_pass.png

Both runs ended SIGNOFF FAIL. ``record`` failed in both, because
``runs/signoff.csv`` had no row for the derivative yet, and ``slack``
failed in the grade on three endpoints. Every other check passed: lock,
design, bench, coverage, mutants, the gate-level runs on the synthesized
and final netlists (24 of 24), size, equivalence, the RTL check,
structure, crossings, placement, macros, grid, routing, power, drop, DRC,
LVS, corners, parasitics, clocks, electrical, the SDC checks and all five
goals.

============================  ========================  ==================
figure                        1,000 MHz grade           800 MHz part
============================  ========================  ==================
setup at SS, func and mbist   -23.6 ps                  +226.4 ps
setup at TT and FF            +82.8 and +140.1 ps       +332.8 and +390.1 ps
hold at FF and SS             +14.8 and +29.3 ps        the same
scan shift setup at SS        +5.62 ns                  the same
power, workload at TT         131.5 mW                  125.8 mW
static drop, VDD and VSS      1.31% and 0.87%           1.23% and 0.73%
register skew at FF / SS      28.4 / 41.1 ps (flow)     the same layout
logic cells                   56,519 of 57,000 planned  the same
utilization without spares    56.82% (own check)        the same layout
DRC markers                   0                         0
coverage, lines / branches    769 of 769 / 311 of 313   the same
mutants, all / control        30 of 30 / 19 of 20       the same
============================  ========================  ==================

The three setup misses at SS are one port path and two of its kind:
``pdict_valid`` into the probe dictionary's ready register (-23.6 ps) and
``result_ready`` into the reorder buffer's late-clocked row 4 (-20.1 ps).
Both registers are 42 and 84 um from their pins, nearer than on the
released die, where the same paths met with +77.5 and +69.3 ps, so the
paths take their time in weaker cells after the repair and not in wire.
The drop is worst at a build staging memory in the north-west (VDD) and
at a clock buffer in the band (VSS). The south wall's eight payload banks
at 7 mW each read 0.43% on VDD, below the band's 0.97%.

The mutant that survived changes the enable of map bank 1 to on in the
two BIST cycles of each run that neither write nor read a word, so the
macro loads a word that no compare uses. A copy of the RTL with it gave
the same outputs at every edge of every run, so no test through the ports
can catch it (testbench README, known weaknesses).

What the pass called for
------------------------

* The measured area, 11,206.9 um2 of cells and 218.9 um2 of taps with the
  macros' 17,977.3 um2, fills 56.82% of the trial core, so the outline is
  fixed from it at the RTL freeze (plan, section RTL freeze and outline):
  305.802 x 171.72 um, 52,512 um2.
* The two RTL faults that the bench and the mutant check found before this
  pass were fixed before it (design review rows R30-1 and R30-2). The pass
  itself called for no RTL change: its misses are port paths and layout,
  and the RTL is frozen as of commit 8e6f112.
* The floorplan review of this layout (rows R30-F1 to R30-F6) leaves the
  queue regions at the channel mouths, the west registers, wider payload
  channels, the skew bound and a BIST drop run for the closing layout.

First layout on the frozen outline
----------------------------------

The same RTL then went through the flow on the frozen outline, 636 rows of
5,663 sites (305.802 x 171.72 um), with 47 spare groups (commit b756de7),
and through the whole sign-off of both parts with ``--record``, side by
side on 7 and 5 cores (33.1 and 44.5 minutes), from a snapshot of that
commit's files so that the testbench under work stayed out of it. The
utilization check reads 55.96% without the spares (56.13% with them).

The 800 MHz part gave SIGNOFF PASS (28 checks passed, record written). The
grade gave SIGNOFF FAIL on ``slack`` alone (27 passed, record written):
five endpoints miss setup at SS by 48.95 ps in all, in func and in mbist.

======================================================  ==========
setup path at SS (1,000 MHz)                            slack (ps)
======================================================  ==========
``pdict_valid`` to the probe dictionary's ready             -26.6
lane stage to map bank 2's queue count, bit 3               -12.7
lane stage to map bank 2's queue count, bit 2                -6.6
``probe_valid`` to the probe input register, bit 101         -2.5
``probe_valid`` to the probe input register, bit 102         -0.6
======================================================  ==========

============================  =====================  =====================
figure (frozen outline)       1,000 MHz grade        800 MHz part
============================  =====================  =====================
setup at SS                   -26.6 ps               +223.4 ps
setup at TT and FF            +90.8 and +142.3 ps    passed
hold at FF and SS             +14.6 and +35.3 ps     the same
power, workload at TT         130.9 mW               125.3 mW
static drop, VDD and VSS      1.37% and 0.76%        1.29% and 0.71%
register skew at FF / SS      22.5 / 35.9 ps (flow)  the same layout
coverage, lines / branches    769 / 311 of 313       the same
mutants, all / control        30 of 30 / 19 of 20    the same
DRC markers                   0                      0
============================  =====================  =====================

The own checks that ``make signoff-8k`` runs after the sign-off command
passed on this layout: the floorplan and scan target check (13 of 13),
equivalence of the final netlist with the RTL (EQUIVALENT), the scan shift
simulation through all 16 chains, the four-state reset check of RTL and
netlist, the SLVT share (18.2%), utilization (55.96%) and the spares (752
cells in 47 groups, every register within 29.3 um of each kind). The pin
check has no pin list to hold the derivative to.

Setup at placement on this outline is -159.2 ps (record Derivative trial
floorplan and first placement). The figures of both parts are in
``runs/signoff.csv``. Branch coverage rose to 312 of 313 afterwards, when
the testbench began to read ``BIST_FAIL`` right behind BIST starts (lock,
design, bench and coverage checks of the grade, rerun on commit 56ac71b);
the mutant check was not rerun on that bench outside CI.

Not run
-------

No release run, no hand-off views and no BIST power run were made for the
derivative. The drop rests on the same assumed micro-bump array as the
released die's, and every figure at the macros' pins rests on their
typical-only views.
