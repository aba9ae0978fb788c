ECO 2: revision register by metal alone
=======================================

Release 1.5 is Release 1.4 with ECO 2, the read-only register ``REVISION``
at address 0x12, which reads 0x0000_0105. It went into Release 1.4's
routed database through ten of its spare cells, with no cell added,
removed, moved or resized and only 29 nets routed again. This record
covers the closing run from a clean checkout of commit afd0208 into an
empty build folder (``make signoff SIGNOFF_FLAGS=--record``, 2,603 s on
this machine, layout stages and ECO steps on 8 threads, the sign-off
command on all 15 cores). It built and signed off Release 1.4 (SIGNOFF
PASS, 29 passed) and then built ECO 2 from its database and signed it off
(SIGNOFF PASS, 30 passed, with ``lock``, ``frozen``, ``rebuilt`` and every
goal judged), renewed both records, and every own check and views check
passed on both layouts. The sign-off command's release run on the ECO's
configuration (``signoff run --release``, 904 s) gave SIGNOFF PASS with
the record judged, 21 of 21 figures within their tolerance. A release
counts the main testbench alone, so its mutant check read 28 of 30 and 19
of 20, within the release bars; the full run caught 30 of 30 and 20 of 20
with all four testbenches. The sign-off command keeps the ECO's record in
``runs/signoff.csv`` under its configuration's name, and ``make
eco2-record`` copies those rows into ``runs/troyes_mje_eco2.csv``. Figures come from that
run unless another is named. The design is in the plan, section ECO 2,
and the review findings R8 in the design review.

A first clean run, of commit cf0cff2, signed off Release 1.4 and then
stopped in the ECO's sign-off at the ``design`` check: the rule of that
sign-off did not build the patched copy of the sources, which the working
build already held. Commit afd0208 makes the rule build the copy and its
synthesis first, and the run above was started afresh from it.

.. image:: eco2_area.png

The row of spare groups 7 to 11 at y = 58.5 um, from x = 105 to 235 um.
The ten used spares are ringed in red (six in group 7, one each in groups
8, 10 and 11), unused spares are blue, and the 29 changed nets are drawn
in the colour of their layer (M2 blue, M3 green, M4 orange, M5 violet, M6
brown, M7 pink). The long brown and orange run along the row is the
decode net ``eco2_revision_address``. The tapped nets that already
existed (the enable's ``net2143`` and ``net2144`` among them) are drawn
whole. The whole die is in ``eco2_layout.png``.

The patch
---------

``eco/eco2.patch`` adds ``REG_REVISION`` and the value (major 1, minor 5)
to ``mje_pkg``, the address to ``mje_config``'s readable list and the value
to its read multiplexer. The reference model answers 0x105 at 0x12, with
four tests, and the testbench ``troyes_mje_tb_revision`` checks the read
value in every state that the plan names, the refused writes and the
neighbours 0x11 and 0x13. Before any layout it failed on nine broken
copies of the RTL, the unpatched RTL among them, and passed on the
patched one in both simulators. The mutant check on the patched RTL drew
no mutant in the new lines, so 35 hand mutants of them (each value bit
flipped or forced, each case item stuck) were run in the testbench, and
it caught all of them. The main, extra and stall testbenches pass
unchanged on the patched RTL. The patched RTL's own synthesis gives 54,934
logic cells against Release 1.4's 54,532. That netlist serves only the
equivalence checks, and the ECO's layout keeps Release 1.4's 67,371 cells.

Gate-level change by spare
--------------------------

``make eco2-table-check`` proved the table's edited netlist equivalent to
the patched RTL before the first layout step. Routed lengths come from the
final DEF.

======================  ==============================  ===================================================  =======
spare                   function                        connections                                          routed
======================  ==============================  ===================================================  =======
``spare_g07_AND3x1_0``  address bits 7:5 low            QN of ``head_data[15:13]``                           1.1 um
``spare_g07_NOR2x1_0``  bit 4 high, bit 3 low           QN of ``head_data[12]``, ``_018461_``                1.1 um
``spare_g07_AND2x2_0``  bits 2 and 0 low                QN of ``head_data[10]`` and ``[8]``                  0.8 um
``spare_g07_AO22x1_0``  bits 7:3 are 00010              the two nets above                                   1.3 um
``spare_g07_OA21x2_0``  bits 2:0 are 010                ``eco2_address_even``, ``net114``                    1.2 um
``spare_g07_AND2x2_1``  address is 0x12                 drives ``eco2_revision_address``                     102.3 um
``spare_g07_AO21x1_0``  readable term                   decode, ``_024987_``, old ``_025603_`` driver;       17.2 um
                                                        drives ``_025603_``
``spare_g08_AO21x1_0``  answer bit 0                    decode, ``net2144``, old driver; drives              23.4 um
                                                        ``answer_data[0]``
``spare_g10_AO21x1_0``  answer bit 2                    decode, ``net2144``, old driver; drives              15.2 um
                                                        ``answer_data[2]``
``spare_g11_AO21x1_0``  answer bit 8                    decode, ``net2143``, old driver; drives              17.8 um
                                                        ``answer_data[8]``
======================  ==============================  ===================================================  =======

The routed column is the length of the net that the spare drives. 25
input pins left the tie nets, and B1, B2 of the AO22 and A2 of the OA21
stay tied.

Nets and layers
---------------

The edit changed the pins of exactly the 29 nets of the table, and only
they were routed again: ``scripts/eco2_wires.py`` found every other net,
the special nets (the whole M8/M9 mesh and its vias), components, pins,
vias, regions and groups of the final DEF identical to Release 1.4's. The
29 nets went from 238.9 um to 630.0 um of routed wire, 391.0 um more,
which is exactly the growth of the block's wire length that sign-off
reads (642,998.5 to 643,389.6 um). By layer: M2 -25.2, M3 +113.8, M4
+57.2, M5 +104.9, M6 +125.2 and M7 +15.1 um, and 187 more vias. Nothing
was drawn on M1 beyond pin access, or on M8 and M9. The held route, the
splice and the load took 15 s together, and the ECO's steps about
1.5 minutes with the final files and timing.

The frozen check
----------------

================  ======  ===========================================================
item              status  figure
================  ======  ===========================================================
ports             pass    0 changes
pins, pin order   pass    0 changes
outline           pass    0 changes
placement         pass    0 changes
clock tree        pass    0 changes
base layers       pass    0 changes (same cells in the same places, fill included)
V7, M8, V8, M9    pass    0 changes
goals             pass    cells added, removed, resized and moved 0; nets rerouted 29
================  ======  ===========================================================

Timing of the new paths
-----------------------

``eco/timing.tcl`` times every path through each used spare on the flow's
extraction of the final layout. Its bounds are 150 ps of setup at SS and
30 ps of hold at FF.

======================  ============  ==================================  ===========
spare                   setup, SS     endpoint                            hold, FF
======================  ============  ==================================  ===========
``spare_g07_AND3x1_0``  +420.2 ps     ``refused_count[22]``               +106.5 ps
``spare_g07_NOR2x1_0``  +401.8 ps     ``row_count[27]``                   +107.8 ps
``spare_g07_AND2x2_0``  +445.6 ps     ``refused_count[22]``               +89.8 ps
``spare_g07_AO22x1_0``  +401.8 ps     ``row_count[27]``                   +106.5 ps
``spare_g07_OA21x2_0``  +418.9 ps     ``refused_count[22]``               +89.8 ps
``spare_g07_AND2x2_1``  +401.8 ps     ``row_count[27]``                   +89.8 ps
``spare_g07_AO21x1_0``  +213.3 ps     ``refused_count[22]``               +89.8 ps
``spare_g08_AO21x1_0``  +379.7 ps     ``answer_data[0]``                  +81.0 ps
``spare_g10_AO21x1_0``  +341.4 ps     ``answer_data[2]``                  +80.6 ps
``spare_g11_AO21x1_0``  +246.6 ps     ``answer_data[8]``                  +72.7 ps
======================  ============  ==================================  ===========

The refusal path came out at +213.3 ps, against the plan's estimate of
222 ps without wire resistance and 301 ps before the ECO.

Margins by class
----------------

Sign-off's worst slack of each class, Release 1.4's closing run against
ECO 2's in the same ``make signoff``:

==============================  ==================  ==================
class                           Release 1.4         Release 1.5
==============================  ==================  ==================
setup, SS                       +132.0 ps           +130.8 ps
setup, TT / FF                  +282.9 / +338.5 ps  +282.7 / +339.4 ps
hold, FF / TT / SS              +14.8 / +24.0 /     +14.8 / +24.0 /
                                +37.2 ps            +36.0 ps
output setup, SS                +349.6 ps           +350.8 ps
output hold, FF                 +33.5 ps            +32.7 ps
shift setup, SS                 +5.506 ns           +5.505 ns
hold at a chip register, FF     +30.0 ps            +30.5 ps
(integration test)
clock skew, SS                  44.7 ps             44.8 ps
==============================  ==================  ==================

The worst setup path (``bdict_valid`` into the build input's
``remaining[12]``) is nowhere near the change, yet lost 1.2 ps. Its
wires are unchanged, so the loss comes through the extraction of the nets
beside the new wires, the clock nets among them. It was not traced
further.

Other figures
-------------

Static drop (1.17% VDD, 1.39% VSS), power at TT (142.85 mW, clock
3.55 mW), utilization (55.7% without the spares, 55.9% with them), SLVT
share (3.4%), fanout (worst 32), rule check (no marker in a judged rule;
the stock classes read 48,006 markers against 47,991), the scan shift
through all 16 chains, the reset simulation of the final netlist, the pins
against Release 1.3's and the testbench figures (sustained 6.794, peak
8.00, latency 8, merge 0.9993, MBIST 2,566) are as at Release 1.4.

Spares after the ECO
--------------------

Used by kind: AND3x1 1, NOR2x1 1, AND2x2 2, AO22x1 1, OA21x2 1 and AO21x1
4, ten of 570. The spare check on the ECO's layout found the ten connected
as the table says and the other 560 tied, unused and fixed, and it failed
as it should on a copy of the final DEF with one AO21 pin swapped
(``tests/cases/eco2_spares_swapped_pin.sed``). The distance of every
register to the nearest unused spare of each kind (``spares.tsv`` of the
check):

=========  =======  =========  ===================
kind       unused   worst um   registers beyond 33
=========  =======  =========  ===================
INVx2      76       29.5       0
BUFx4      38       29.4       0
HB4xp67    38       29.1       0
NAND2x1    38       29.0       0
NOR2x1     37       32.7       0
AND3x1     37       32.8       0
AND2x2     74       32.3       0
OR2x2      38       28.8       0
AO21x1     34       46.3       328
AO22x1     37       31.3       0
OA21x2     37       31.5       0
SDFHx1     76       29.1       0
=========  =======  =========  ===================

Groups 7, 8, 10 and 11 each gave their one AO21, so 328 registers in the
band now lie beyond 33 um of an unused AO21 (worst 46.3 um): 38 bits of
the configuration counters (bits 7 to 12 of ``dict_error_count``,
``no_map_count`` and ``range_miss_count``, 7 to 13 of
``probe_stall_count``, 5 to 12 of ``refused_count``, and bits 0 and 2 to 5
of ``row_count``), 118 of the queues of payload banks 4 and 5 (slots,
pointers and occupancy), 4 of the lanes' stage registers and 168 of the
reorder buffer (``result``, ``row[*].row_number`` and lanes 1 and 5 of
``row[*].stored_data``). ``spares_beyond.tsv`` of the check lists them
all. An AO22 with both B inputs on one net does an AO21's work, and every
one of these registers still has an unused AO22 within 31.3 um, so a later
fix there can use one.

Excerpts
--------

From the ECO's sign-off in the closing run::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 260 s
  PASS  frozen       11 of 11 items passed, 282 s
  PASS  equiv        6 of 6 items passed, 354 s
  PASS  rtl          6 of 6 items passed, 542 s
  PASS  drc          3 of 3 items passed, 775 s
  PASS  ir           2 of 2 items passed, 879 s
  PASS  goals        13 of 13 items passed, 0 s
  SIGNOFF PASS troyes_mje_eco2: 30 passed; not applicable: antenna, levels, faults, record

From the release run::

  SIGNOFF PASS troyes_mje_eco2: 31 passed; not applicable: antenna, levels, faults

Its report gives cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 29, setup_slack_ns 0.130784 and
hold_slack_ns 0.014766.

From the ECO's steps::

  eco timing: every path through the 10 used spares meets 150 ps of setup at SS and 30 ps of hold at FF
  changed outside the 29 listed nets: 0
  spares: PASS, 608 spare cells in 38 groups, 10 connected as the ECO's table says and the rest tied and unused
  eco2_spares_swapped_pin: failed as expected: spares: FAIL, spare_g11_AO21x1_0 A1 is on net2143, not on eco2_revision_address as the ECO's table says

Not checked
-----------

* The testbench reads only the listed unused addresses, not every address
  from 0x14 up, and leaves ``PROBE_STALL_COUNT`` out of its check that a
  read moves no counter.
* A release run counts the main testbench alone, so the new register's
  logic is judged there through equivalence, ``rtl`` and timing, and by
  the revision testbench only in the full run.
* The SRAM views are typical only, as before.
