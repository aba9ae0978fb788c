Derivative closure in the frozen outline
========================================

The first layout on the frozen outline (commit b756de7, record Derivative
first full pass) signed off the 800 MHz part and missed setup at SS in the
grade by 26.6 ps on five endpoints. The closing layout keeps that outline
(305.802 x 171.72 um) and the frozen RTL of commit 8e6f112, and changes
the floorplan and the repair settings. Both parts give SIGNOFF PASS on it.

.. image:: derivative_closure.png

The picture is the closing layout by unit (``make PART=troyes_mje_8k
gds`` at commit 14f4d7a): map banks light blue, payload banks light green, staging memories
dark grey, merge unit blue, lanes and queues green, reorder buffer orange,
output stage red, spare groups magenta. The green strips along both wall
edges of the band are the queue fences.

What the misses were
--------------------

**Port paths.** ``pdict_valid`` into the probe dictionary's ready register
was traced stage by stage on the released die (Release 2.2), on the frozen
outline's first layout and on the closing layout, each on its sign-off
parasitics at SS. The input's budget counts from the registers' mean clock
arrival with the late derate, and the ready register's clock comes about
45 ps earlier with the early derate on both dies, so the clock cost the
same on both. The difference was in the logic. On the first layout the
repair after the clock tree stopped early, because its worst ends (the
crossbar queues) missed by more than 10% of the period. The port path was
left with a BUFx3 behind the pin, an AND2x2 and a chain of four LVT MAJx2
(31 to 35 ps each) where the released die has a BUFx6f, AND2x4 and SLVT
MAJx2 (25 ps each). The pin sits at the top of its range on both dies
(67.8 um in 47 to 68 um on the derivative), and the register lies 18 um
in from the edge, so wire was not the cause.

=====================================  ===============  ===============  ===============
``pdict_valid`` to ``dict_ready``      Release 2.2      first layout     closing layout
=====================================  ===============  ===============  ===============
pin to D, logic and wire                   315.0 ps         411.4 ps         330.6 ps
MAJx2 chain                            SLVT, 4 x 25 ps  LVT, 4 x 33 ps   SLVT, 4 x 26 ps
capture clock before the reference          48.1 ps          48.4 ps          41.6 ps
slack                                       +77.5 ps         -26.6 ps         +70.4 ps
=====================================  ===============  ===============  ===============

``probe_valid`` into the probe input register (-2.5 ps) had the same
cause, with a longer way: the probe port's handshake registers
(``probe_ready``, ``skid_valid``, ``head_valid``) sat at x = 238 um next to
the decoder, 238 um from their pins, so the transfer signal ran east and
back. On the closing layout they sit 5 um from the west edge in a fence of
their own with the reset input register (design review row R30-F5), and the
path meets with +119.4 ps.

**Crossbar paths.** On the first layout the bank queue registers sat up to
146 um east of their channel mouths, pulled towards the reorder buffer's
head (row R30-F1). The closing layout gives each pair's queue registers a
fence at its channel mouth: the mouth's width plus 12 um on each side, in
rows enough to fill it to 45% before the scan swap (5.13 um deep at the
map pairs, 4.59 um at the payload pairs). The fences are exclusive, since
the router's placer keeps other cells out of any region. A first trial
with 14 um regions meant for the queues and their logic left their empty
part unused and placed at -454 ps, so the fences hold the registers alone
and the queues' logic places around them.

**Reachable ends.** Setup repair goes by the worst end. With the queues at
their mouths the worst ends after the tree were within reach, and the
repair now also closes every end that can meet (``repair_every_end``). At
the router's normal effort setup on global routes came to -23.3 ps, outside
the released 20 ps within which detailed routing starts, so the repairs run
at high effort (``repair_effort``), and the route tolerance is the
released 20 ps again.

**Channels and spares.** The payload channels are 21.6 um wide (row
R30-F3), so the south wall is 253.08 um long and ends 21.6 um east of the
north wall. The spare grid first left that piece of the band without a
field, and the spare check found registers there up to 34.0 um from a
spare (bound 33 um). The band east of the shorter wall is now a field of
its own, and the grid takes 50 groups.

Runs
----

Each trial ran the flow from synthesis to the final layout on 8 threads in
about 5 minutes, and was judged after the tree's repair and on global
routes before detailed routing. Setup is at SS in the flow's layout mode,
with scan flops, clock gates, OCV and uncertainty in.

========================  =========  ==========  ======  ======  =========================
run                       placement  after tree  global  routed  outcome
                                                 routes
========================  =========  ==========  ======  ======  =========================
first layout (b756de7)    -159.2     -60.0       -51.9   -26.8   sign-off -26.6 ps
A (9e27c87)               -266.6     +2.1        -23.3   +8.7    sign-off slack +9.2 ps
B                         -326.3     stopped                     dropped
C                         -266.6     +11.3       +10.3   +25.5   spare check failed
D (b4e9da6)               -149.6     -4.0        +30.3   +45.4   sign-off +47.9 ps, hold
                                                                 +14.6 ps
E                         -207.8                 -1.9            dropped
F (14f4d7a)               -149.6     -7.3        +33.5   +50.3   closing layout
========================  =========  ==========  ======  ======  =========================

* A: queue register fences at the channel mouths, the west fence, 21.6 um
  payload channels, and repair of every reachable end.
* B: A with setup repair on the placement.
* C: A with the repairs at high effort.
* D: C with the band east of the north wall as a spare field (50 groups).
  Its whole sign-off of the grade passed every check but ``record``, with
  hold at FF +14.6 ps.
* E: D with the queue fences filled to 35% instead of 45%.
* F: D with hold repaired to 16 ps instead of 15 ps.

Trial B repaired setup on the placement too. Its own estimate ended at
+23.8 ps, but legalization then moved cells up to 212 um out of the fences
and the placed layout read -326.3 ps, and the tree stage stopped because
the repair had taken the buffer off the first scan output. Trial E gave the
queue registers deeper fences. It placed worse and went 1,904 tracks over
the routing reserve on global routes, against 362 at 45%.

Placement timing
----------------

The plan aims at setup within about 5% of the period at placement. The
closing layout places at -149.6 ps, better than the first layout's
-159.2 ps but not within 50 ps, and the record gives why. The flow times
the placed layout before any setup repair, with the synthesized cells and
only the buffering that slew needs, and the worst ends are
``pdict_valid`` into the probe dictionary's remaining count (-149.6 ps),
the lane stage into map bank 2's queue count (-148.4 ps) and map output
buffers into payload queue 1 (-118.5 ps). Repair on the placement was tried
(trial B) and broke the fences. The layout was therefore judged after the
tree's repair (-7.3 ps) and on global routes before detailed routing
(+33.5 ps), both within 5% of the period.

Congestion
----------

.. image:: derivative_closure_congestion.png

The map is the placed layout's global routes against the tracks, with a
quarter of each layer held back as in the flow (``make PART=troyes_mje_8k
congestion-map`` on the layout of commit b4e9da6, whose placed DEF is the
closing layout's byte for byte, reduced to 700 pixels and 64 colours). After the
repair on global routes of the closing layout, 301 tracks on 253 gcell
edges are over the planned three quarters, at most 4 tracks over on one
edge, and none is short of its full tracks, which the route stage
requires before it hands over (the convention of the runs table). Most
are horizontal, at x 220 to 240 um where the return buses leave the band
for the reorder buffer, as on the first layout. Read by area, the router
puts its tightest spot, at (229.1, 126.5) um, at 104% of what detailed
routing can fill, and less than 0.05% of the die above 100%. Detailed
routing finished with no violation.

Clock tree
----------

The clock report now names the earliest and latest registers. On the
frozen outline and on the closing layout the latest are the reorder
buffer's five row-count registers, which hang on a late clock buffer of
their own on purpose (section Clock tree of the plan), and the earliest are
spare flops and far channel leaves. The 18 ps bound is for the tree's own
registers, which the report now gives as a group of their own:

=========================================  ===========  ===========
register skew, closing layout              FF           SS
=========================================  ===========  ===========
all registers                              19.9 ps      32.4 ps
tree registers (no row count, no spares)   16.8 ps      22.9 ps
=========================================  ===========  ===========

The tree builder reported 17.0 ps at SS on its own estimates. Hold at FF
was +14.6 ps in the sign-off of trial D, 0.4 ps under the flow's 15 ps
repair target, because sign-off's extraction of the routed layout reads
slightly less than the flow's final timing on two scan links. The
derivative therefore repairs hold to 16 ps, and the closing layout holds
+15.7 ps at FF in sign-off, in every mode, at 55.90% utilization.

Sign-off
--------

The closing run was ``make signoff-8k SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 14f4d7a into an empty build folder: synthesis,
the flow to GDS on 7 cores, the whole sign-off of both parts in every mode
and corner, each into a folder of its own, and the own checks. It took
1 hour 19 minutes on a machine that a released ``make signoff``, a CI run
and two trial builds shared for most of it, and filled 7.7 GB. It ended
with exit status 0::

  SIGNOFF PASS troyes_mje_8k_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS troyes_mje_8k_800: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote both parts' figures to ``runs/signoff.csv``. Every own
check passed on the final layout: the floorplan and scan targets (13 of
13), equivalence of the final netlist with the RTL (EQUIVALENT), the scan
shift through all 16 chains, the four-state reset check of RTL and
netlist, SLVT at 20.9%, utilization at 55.90% without the spares (56.09%
with them) and the 800 spares in 50 groups, every register within 28.2 um
of each kind. The derivative had no pin list at that commit, so the pin
check did not run in it (see below).

==================================  =====================  =====================
figure                              1,000 MHz grade        800 MHz part
==================================  =====================  =====================
setup at SS, func and mbist         +51.0 ps               +301.0 ps
setup at TT and FF                  +131.4 and +173.1 ps   +381.4 and +423.1 ps
hold at FF, every mode              +15.7 ps               the same
power, workload at TT               131.3 mW               125.6 mW
static drop, VDD and VSS            1.37% and 0.83%        1.29% and 0.71%
port register skew at SS            17.4 ps (limit 50)     17.4 ps (limit 62.5)
coverage, lines / branches          769 / 312 of 313       the same
mutants, all / control              30 of 30 / 20 of 20    the same
logic cells (synthesis)             56,773                 the same
DRC markers judged                  0                      0
==================================  =====================  =====================

The grade's workload power moved from 130.9 to 131.3 mW, within 2 mW. In
the grade's workload the drop reads 1.37% on ``VDD`` at the north wall,
1.29% at the south wall and 0.73% in the band and the east field, and
0.76%, 0.76% and 0.83% on ``VSS`` (read with the wall reading of
``scripts/bist_power.py`` from the run's voltage tables). The worst points
are the westmost staging memory of each wall and a clock leaf in the
band, as on the first layout.

``make PART=troyes_mje_8k bist-power`` on this build gave 164.4 mW in BIST
for the grade and 152.1 mW for the part, with every memory port's March C-
edges inside the window and the worst drop 1.45% on ``VDD`` at the north
wall (plan, section Power of the derivative). The pin list
``views/troyes_mje_8k.pins`` and the chain map
``views/troyes_mje_8k.scan_chains.map`` were written from this build's
final DEF and clock-tree map afterwards, and the pin check passes on it
(959 pins).

Released parts
--------------

Every layout change of this record is a setting of the derivative, and the
released die's settings leave each new step off. ``make signoff`` from a
clean checkout of commit b4e9da6, which holds the fences, the channel
widths, the spare fields and the repair hooks, rebuilt the released die
into an empty build folder and gave SIGNOFF PASS for ``troyes_mje_1000``
and ``troyes_mje_800`` (31 checks passed each), with every own check, the
views checks and their bad-input cases passing, and exit status 0 in 2
hours 23 minutes on the shared machine. Its final DEF is Release 2.2's
file (SHA-256 d7264321...b85528). The later commits change for the
released die only the clock report (one more table), the views' file
names, which take the part's top (the released LEF, SPEF, SDCs, netlist and
models were rebuilt byte-identical and their checks pass), and the BIST
power target's part names (its released output is unchanged).

Not run
-------

No release run of the derivative was made, and ``make signoff-8k`` does
not build the hand-off views. They were built afterwards on this run's
build with ``make PART=troyes_mje_8k views`` (commit 7ecbfd3's scripts),
and every views check passed for both parts (integration notes, section
Troyes-MJE 8K).
Every figure at the macros' pins rests on their typical-only views, and the
drop rests on the assumed micro-bump array.
