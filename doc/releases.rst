Troyes-MJE releases
===================

Troyes-MJE was first released as an 800 MHz block. Later releases cut its
logic, laid it out in a smaller outline, added two registers by ECO,
respun it with spare cells, signed it off at 1,000 MHz, brought its
power down and mended its timing model. The releases are listed newest first, each with its commit,
what it changed, its closing run and how to rebuild it.


Since Release 2.2
-----------------

No release has been made since Release 2.2. At commit ee192dc both dies
were laid out again, because the decoder could act on a packet taken at
the edge that first samples ``rst_n`` low and so write a dropped
``PAYLOAD_WRITE`` into the payload table. The decoder now acts on no packet
while a reset is in the reset tree, and both dies read ``REVISION``
0x0000_0300, the value that Release 3.0 will carry. The released die keeps
its pins, outline and straps, and the derivative's pins now come from its
committed list. Clean runs of that commit gave SIGNOFF PASS for all four
parts (run record Reset-edge fix and new layouts of both dies).


Release 2.2
-----------

Release 2.2 is built from commit d03d1ef. It is Release 2.1's die with
hand-off views that agree with sign-off at every arc. The layout, the RTL
(``REVISION`` still reads 0x0000_0201), the lock and the locked testbenches
are Release 2.1's, and the final DEF of a clean build equals Release 2.1's
byte for byte. The timing model's session now has the router time the
inputs of a gate that carry one signal one at a time, as sign-off's timer
does. With its default it had timed them as switching together, and the
model asked ``rst_n`` for 9.42 ps more setup and ``probe_valid`` for
4.73 ps more hold at SS than the block needs. The model check, its
zero-load run and the integration test now run for both parts. The power
and static drop during the memory BIST are measured by the sign-off
command's own checks (``make bist-power``): 138.7 mW and at most 0.93%
for the grade, 126.7 mW and at most 0.85% for the part. The README was cut
down, and this document took the history of the releases.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, gave SIGNOFF PASS for both configurations with ``lock``,
``rebuilt``, the planted faults and every goal judged and both records
renewed, with every own check and every check of the views passing, and
exit status 0. It took 5,178 s on this machine, with the layout stages
on 8 threads and the sign-off command on all 15 cores. The sign-off
command's release run on that build gave SIGNOFF PASS for each
configuration, each into a folder of its own, in 1,100 s and 1,201 s
(run record Release 2.2 closing run).

``git checkout d03d1ef`` followed by ``make signoff`` rebuilds it, and
``make bist-power`` then measures the BIST. Its limits and locked
testbenches are the ones that the lock holds now, so its lock check passes.

Closed in Release 2.2:

* The timing model agrees with sign-off's timer at every arc, within
  0.45 ps at every corner, and the integration test within 0.85 ps, in
  both parts.
* The BIST power and drop are measured, and the drop stays within 3% per
  rail.
* The rise of the register skew at FF is traced to its taps and registers,
  and the plan names the next layout change.

The figures of the layout, the timing and the workload's power are those
of Release 2.1 below.


Release 2.1
-----------

Release 2.1 is built from commit b4b4a6b. It is Release 2.0 with a clock
gate in front of every SRAM clock pin, enabled by the memory's own enable,
because the memories' views charge their clock-pin power on every edge
whatever the enable. That brings the power on the sustained workload at TT
from 159.3 to 108.9 mW at 1,000 MHz, against the grade's new limit of
125 mW, with the same ports, pins, outline and behaviour at the ports,
cycle for cycle. ``REVISION`` reads 0x0000_0201 in both parts. The same
die is signed off as the 800 MHz part under the specification's own limits
(``signoff/troyes_mje_800.toml``), so the 800 MHz part is now built from
Release 2.1 (design plan, section Power recovery, and design review,
section Review of the power recovery, findings R10). The RTL adds the
memory clock gates to Release 2.0's and was frozen at commit 6b4792d.
Later commits changed two of its comments only.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, gave SIGNOFF PASS for both configurations with ``lock``,
``rebuilt``, the planted faults and every goal judged and both records
renewed, and every own check passing. It took 5,795 s on this machine,
with the layout stages on 8 threads and the sign-off command on all 15
cores, and with both release runs and a CI run sharing the machine in its
last hour. Of the checks of the hand-off views, the model check, its
zero-load run and the integration test fail on one arc of ``rst_n``
(listed as pending until Release 2.2 mended the model), so that run ended with an error, and the
model check's two cases failed on their problem counts, which a later
commit mended. The sign-off command's release run on that build gave
SIGNOFF PASS for each configuration, each into a folder of its own, in
1,422 s and 1,251 s (run record Release 2.1 closing run). Later commits
add records, documents and the pending list, change the two cases'
expected messages, and let two picture scripts and two power reports share
their code, none of which the layout or the sign-off command reads.

``git checkout b4b4a6b`` followed by ``make signoff`` rebuilds it. Its
limits and locked testbenches are the ones that the lock holds now, so its
lock check passes.

Closed in Release 2.1:

* The 1,000 MHz grade's power on the workload is 108.9 mW against the new
  limit of 125 mW. Each memory clock pin has a clock gate enabled by the
  memory's own enable, which removed 50.2 mW of clock-pin power that the
  memories' views charge on every edge. A check bound into both memory
  models fails any edge whose enable was low, and two planted faults show
  that it fails.
* The same die is signed off as the 800 MHz part under the
  specification's limits, from the same constraint files.
* The layout's channel taps stand beside the driver of the tree net that
  feeds them, so taps high in the tree leave the register tree balanced.
* The integration test's block hold at ``result_data[193]`` (+19.7 ps at
  FF on Release 2.0) was the router's timer reading the budgets' reference
  register on the capture side. The flat timing now runs in sign-off's
  timer and agrees with sign-off within 0.8 ps (integration notes, section
  Integration test).
* The model check's tolerance is now each model's interpolation bound plus
  a 2.5 ps allowance that the zero-load run must stay within, in place of
  a fixed 4 ps that was 0.02 ps under that sum.
* The revision testbench writes every unused address from 0x13 to 0xFF,
  and reading ``BIST_FAIL`` behind a BIST start is covered.

The figures of Release 2.1 come from its closing run and, for the bench
rows, from the testbench runs inside its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 24 22 16

   * - target
     - specification
     - 1,000 MHz grade
     - 800 MHz part
     - run
   * - clock, setup at SS with OCV
     - 1.0 ns (grade), 1.25 ns (part)
     - +67.3 ps (+134.5 at TT, +172.0 at FF)
     - +317.3 ps (+384.5 at TT, +422.0 at FF)
     - closing run
   * - hold at FF and SS
     - 10 ps uncertainty
     - +10.8 ps at FF, +33.2 ps at SS
     - +10.8 ps at FF, +33.2 ps at SS
     - closing run
   * - hold at a chip register behind each output (integration test)
     - 
     - +34.6 ps at FF. The test failed on one arc of ``rst_n``,
       listed as pending until Release 2.2.
     - the same views, hold does not depend on the period
     - closing run
   * - scan shift
     - 100 MHz
     - +5.65 ns setup
     - +5.65 ns setup
     - closing run
   * - sustained codes a cycle
     - 6.0
     - 6.79
     - 6.79
     - bench workload
   * - peak codes a cycle
     - 7.9
     - 8.00
     - 8.00
     - bench peak
   * - probe latency
     - at most 11 cycles
     - 8
     - 8
     - bench peak, latency
   * - merge entries a cycle
     - 0.99
     - 0.999
     - 0.999
     - bench merge_short
   * - MBIST cycles
     - under 30,000
     - 2,566
     - 2,566
     - bench mbist, mbist_sweep
   * - probe stall count
     - register 0x10 (Release 1.3)
     - exact reads in every stall case
     - exact reads in every stall case
     - bench stall_count
   * - revision
     - register 0x12 (Release 1.5)
     - reads 0x0000_0201, every unused address from 0x13 to 0xFF refused
       on read and write
     - as the 1,000 MHz grade
     - bench revision
   * - memory clocks
     - 
     - an edge only in a cycle whose enable is high, checked in every run
     - as the 1,000 MHz grade
     - memory clock check, faults
   * - scan chains
     - 16 of at most 1,250
     - 16 of 808 to 809, 76 spare flops in
     - as the 1,000 MHz grade
     - closing run
   * - SLVT share
     - at most 28%
     - 14.0%
     - 14.0%
     - closing run
   * - die area
     - at most 41,022 um2
     - 41,019 um2, 55.95% used without spares, 56.13% with
     - the same die
     - closing run
   * - static IR drop
     - 3% per rail
     - 0.84% VDD, 0.74% VSS (assumed bumps, about 1.3% and 1.6% in BIST,
       estimate)
     - 0.72% VDD, 0.71% VSS (assumed bumps)
     - closing run
   * - power, workload at TT
     - at most 125 mW (grade, from 2.1)
     - 108.9 mW: 76.0 fixed macro count, 17.1 macros' own views, 15.7
       standard cells (about 140 mW in BIST, estimate)
     - 102.9 mW: 76.0 fixed macro count, 14.2 macros' own views, 12.6
       standard cells
     - closing run
   * - fanout
     - 
     - at most 32, worst net 32
     - the same die
     - closing run
   * - DRC
     - no class beyond a stock block's
     - none
     - the same die
     - closing run
   * - layers
     - signals to M7, M8 and M9 for power
     - met
     - the same die
     - closing run
   * - logic cells
     - about 50,000, planned 54,000
     - 53,641
     - the same die
     - closing run
   * - spare cells
     - 
     - 570 spares and 38 ties in 38 groups, every register within 29.7 um
       of each kind
     - the same die
     - closing run
   * - pins
     - 
     - Release 1.3's, checked pin by pin
     - the same die
     - closing run


Release 2.0
-----------

Release 2.0 is built from commit a68b09f. It is the 1,000 MHz grade of
Release 1.5, with the same ports, pins, outline and behaviour at the
ports, cycle for cycle, the functional and BIST modes at 1.0 ns and scan
shift still at 10 ns. ``REVISION`` reads 0x0000_0200 (interface
specification, section Registers), and ECO 2's change is now in the RTL.
The RTL needs no other change. Synthesis at the grade's period maps the
cones that missed for speed, and the layout is Release 1.4's floorplan
with new repair margins and spare groups of two AO21 (design plan, section
1,000 MHz grade, and design review, section Review of the 1,000 MHz grade,
findings R9). The RTL differed from Release 1.5's only in ``REVISION`` and
was frozen at commit 82728a1.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, gave SIGNOFF PASS for ``signoff/troyes_mje_1000.toml`` with
``lock``, ``rebuilt`` and every goal judged and the record renewed, and
every own check and views check passing. It took 1,519 s on this machine,
with the layout stages on 8 threads and the sign-off command on all 15
cores. The sign-off command's release run on that build gave SIGNOFF PASS
in 1,070 s with the record judged, 21 of 21 figures (run record Release
2.0 closing run). It closed the 1,000 MHz grade by synthesis at its
period.

``git checkout a68b09f`` followed by ``make signoff`` rebuilds it. The
locked set now holds Release 2.1's power goal in the grade's limits and
the 800 MHz part's limits file, which that checkout lacks, so the ``lock``
check fails on it while every other check runs as it did.

The figures of Release 2.0 come from its closing run and, for the bench
rows, from the testbench runs inside its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - target
     - specification
     - Release 2.0 (1,000 MHz)
     - run
   * - clock, setup at SS with OCV
     - 1.0 ns
     - +55.7 ps (+129.1 at TT, +168.2 at FF)
     - closing run
   * - hold at FF and SS
     - 10 ps uncertainty
     - +14.8 ps at FF, +32.8 ps at SS
     - closing run
   * - hold at a chip register behind each output (integration test)
     - 
     - +31.6 ps at FF
     - closing run
   * - scan shift
     - 100 MHz
     - +5.64 ns setup
     - closing run
   * - sustained codes a cycle
     - 6.0
     - 6.79
     - bench workload
   * - peak codes a cycle
     - 7.9
     - 8.00
     - bench peak
   * - probe latency
     - at most 11 cycles
     - 8
     - bench peak, latency
   * - merge entries a cycle
     - 0.99
     - 0.999
     - bench merge_short
   * - MBIST cycles
     - under 30,000
     - 2,566
     - bench mbist, mbist_sweep
   * - probe stall count
     - register 0x10 (Release 1.3)
     - exact reads in every stall case
     - bench stall_count
   * - revision
     - register 0x12 (Release 1.5)
     - reads 0x0000_0200, every unused address from 0x13 to 0xFF refused
       on read
     - bench revision
   * - memory clocks
     - 
     - every edge
     - 
   * - scan chains
     - 16 of at most 1,250
     - 16 of 808 to 809, 76 spare flops in
     - closing run
   * - SLVT share
     - at most 28%
     - 15.6%
     - closing run
   * - die area
     - at most 41,022 um2
     - 41,019 um2, 55.86% used without spares, 56.04% with
     - closing run
   * - static IR drop
     - 3% per rail
     - 1.34% VDD, 1.58% VSS (assumed bumps)
     - closing run
   * - power, workload at TT
     - no limit until Release 2.1
     - 159.3 mW: 76.0 fixed macro count, 67.4 macros' own views, 15.9
       standard cells
     - closing run
   * - fanout
     - 
     - at most 32, worst net 32
     - closing run
   * - DRC
     - no class beyond a stock block's
     - none
     - closing run
   * - layers
     - signals to M7, M8 and M9 for power
     - met
     - closing run
   * - logic cells
     - about 50,000, planned 54,000
     - 53,777
     - closing run
   * - spare cells
     - 
     - 570 spares and 38 ties in 38 groups, every register within 29.3 um
       of each kind
     - closing run
   * - pins
     - 
     - Release 1.3's, checked pin by pin
     - closing run


Release 1.5
-----------

Release 1.5, the 800 MHz part up to Release 2.1, is built from commit
afd0208. It is Release 1.4 with ECO 2, which added ``REVISION`` (reading
0x0000_0105) by metal and vias alone through ten of Release 1.4's spare
cells. It closed ``REVISION`` by metal alone through the spare cells.

``git checkout afd0208`` followed by ``make signoff`` rebuilds it and
ECO 2 and runs their sign-off. A copy of ECO 2's files is kept under
``eco/eco2/`` outside the build. Its closing run from a clean checkout of
that commit took 2,603 s on this machine, with the layout stages and the
ECO's steps on 8 threads and the sign-off command on all 15 cores, and
signed off Release 1.4 and then ECO 2 (SIGNOFF PASS for both). The release
run on the ECO's configuration gave SIGNOFF PASS in 904 s (run record
ECO 2: revision register by metal alone).

Its configuration reads the 800 MHz limits from
``signoff/troyes_mje.limits.toml``. The locked set now holds the grade's
limits instead of that release's, and the 800 MHz limits under the name
``signoff/troyes_mje_800.limits.toml``, neither of which that checkout
has, so the sign-off command's ``lock`` check fails on it while every
other check runs as it did. The ECO's files (``eco/``), its
configuration and the 800 MHz configuration stay at that commit.


Release 1.4
-----------

Release 1.4 is built from commit fafd27a. It is a full-layer respin of
Release 1.3's function. The probe stall counter, which Release 1.3 carried
as an ECO, is in the RTL, and the block is laid out again in the same
outline with the same pins. 38 groups of 15 spare cells and a tie cell
(gates, a buffer, a delay cell and two scan flops) stand in every field of
standard cells, so that a small later fix can go in by metal alone, with
every register within 33 um of a spare of each kind (design plan, section
Spare cells, and design review, section Review of the spare cells,
findings R7). A new stage after routing repairs hold on sign-off's
extraction, which closed the gap between the flow's 15 ps and sign-off's
hold at FF from 3.0 to 0.2 ps. It closed the stall counter in the RTL,
the spare groups, the pins from Release 1.3's list and the hold fix stage.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, gave SIGNOFF PASS with ``lock``, ``rebuilt`` and every goal
judged and the record renewed, and every own check and views check
passing, the spare and pin checks among them. It took 1,159 s on this
machine, with the layout stages on 8 threads and the sign-off command on
all 15 cores. The sign-off command's release run on that build gave
SIGNOFF PASS in 915 s with the record judged (run record Release 1.4
closing run).

``git checkout fafd27a`` followed by ``make signoff`` rebuilds it. As in
Release 1.5, its configuration reads the 800 MHz limits from
``signoff/troyes_mje.limits.toml``, and neither of the limits files that
the lock now holds is in that checkout, so the lock check fails on it.


Release 1.3
-----------

Release 1.3 is built from commit 324a44a. It is Release 1.2 with ECO 1,
which adds the read-only register ``PROBE_STALL_COUNT`` at 0x10
(interface specification, section Registers) as a functional change of
Release 1.2's routed database (design plan, section ECO 1, and design
review, section Review of ECO 1, findings R6, with the ECO's files in
``eco/``). The patched RTL's cones of the 65 changed and 32 new registers
went into the database, 382 dead gates came out, and only the new cells
were placed, into free sites, with every start cell locked. Outline, pins,
placement, clock tree and the M8 and M9 grid are Release 1.2's, which the
sign-off command's frozen check confirms. It closed the stall counter as
an ECO.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, built and signed off Release 1.2 and then ECO 1 from its
database, with SIGNOFF PASS for both configurations, ``lock``, ``frozen``,
``rebuilt`` and every goal judged and the records renewed, and every own
check and views check passing on both. It took 2,655 s on this machine,
with the layout stages on 8 threads and the sign-off command on all 15
cores. The sign-off command's release run on the ECO's configuration, on
that build, gave SIGNOFF PASS in 895 s with the record judged, 21 of 21
figures within 2% (run record ECO 1: probe stall counter on Release 1.2).
Its ECO files run from that commit, and a copy of them is kept under
``eco/eco1/`` outside the build.

``git checkout 324a44a`` followed by ``make signoff`` rebuilds it. Besides
the limits files, the lock now holds the stall testbench as a file of its
own, while at Release 1.3 that testbench lived in ECO 1's patch, where
the present lock does not look for it, so the lock check fails on that
checkout.


Release 1.2
-----------

Release 1.2 is built from commit 34b0cc0. It lays the netlist of Release
1.1 out in the outline that Release 1.1's final area gives at 56%
utilization, 273.24 x 150.12 um (41,018.8 um2), 9.4% less die than before
(design plan, section Derivative floorplan, and design review, findings
R5). The RTL did not change. To fit, each scan link now reaches as far as
its flop needs for hold instead of to the nearest flop, which took 2,500
hold delay cells out, and the reorder buffer's row count gets a late clock
of its own. Every net is now limited to 32 loads, and sign-off judges the
limit. From this release the locked limits hold the die area to at most
41,022 um2 and plan 54,000 cells (design plan, sections Derivative
floorplan and Sizing), and the outline never grows from there. It closed
the derivative outline of 41,019 um2, the fanout limit and the clock
tree's figures.

One ``make signoff`` from a clean checkout of that commit, into an empty
build folder, gave SIGNOFF PASS against the locked limits, with the lock
of both testbenches, every goal (the die area among them) and the
``rebuilt`` check judged, and renewed ``runs/signoff.csv``. It took
1,353 s on this machine, with the layout stages on 8 threads and the
sign-off command on all 15 cores. It passed the project's own checks and
the checks of the hand-off views. The sign-off command's release run on
that build also gave SIGNOFF PASS and judged the record against the
renewed file (run record Release 1.2 closing run). Its configuration and
build are unchanged in Release 1.3, whose ``make signoff`` signs it off
first.

``git checkout 34b0cc0`` followed by ``make signoff`` rebuilds it. Its
configuration reads the 800 MHz limits of its day, and the checkout has
neither the limits files nor the stall testbench that the lock now holds,
so the lock check fails on it.


Release 1.1
-----------

Release 1.1 is built from commit 2e14288 and was signed off in the outline
of 285.282 x 158.76 um (45,291 um2) against a die area limit of
45,292 um2. It recovered logic area at eight lanes, from 69,526 to 54,279
cells, with the same function and throughput (design plan, section Logic
area recovery). Its RTL changed the lookup after two design reviews of the
plan, one commit for each change with its cell count, and kept Release
1.0's outline.

Its closing run from a clean checkout of that commit took 1,320 s on this
machine, with the layout stages on 8 threads, and gave SIGNOFF PASS. The
release run on the same build gave SIGNOFF PASS in 1,027 s (run record
Release 1.1 closing run).

``git checkout 2e14288`` followed by ``make signoff`` rebuilds it. Its
configuration reads the limits of its day, with the die area limit of
45,292 um2, and the checkout has neither the limits files nor the stall
testbench that the lock now holds, so the lock check fails on it.


Release 1.0
-----------

Release 1.0 is built from commit 8e50ed2 and was signed off in the same
outline as Release 1.1. Its RTL was frozen at commit 0d8f886, and the
outline was then fixed from the first full pass at 285.282 x 158.76 um
(45,291 um2, die equal to core).

Its closing run from a clean checkout of that commit took 1,220 s on this
machine, with the layout stages on 8 threads, and gave SIGNOFF PASS. The
release run on that build gave SIGNOFF PASS in 1,119 s (run records
Closing run in the frozen outline and Release 1.0).

``git checkout 8e50ed2`` followed by ``make signoff`` rebuilds it. Its
configuration reads the limits of its day, with the die area limit of
45,292 um2 and 70,000 planned cells, and the checkout has none of the
limits files, the extra testbench or the stall testbench that the lock
now holds, so the lock check fails on it.


Older releases and the lock
---------------------------

An older release's sign-off needs the lock as it stood at that release.
Its configuration holds the limits and testbenches that were locked when
it was signed off, so the lock check of a later lock fails on it.

The main testbench (``tb/mje_tb_pkg.sv``, ``tb/mje_tb_tests.sv``,
``tb/troyes_mje_tb.sv`` and ``tb/macros``) is held as it was at Release
1.0, the extra testbench (``tb/mje_tb_extra_pkg.sv``,
``tb/troyes_mje_tb_extra.sv``) as it was at Release 1.1 and the stall
testbench (``tb/troyes_mje_tb_stall.sv``) as it was in Release 1.3's
patch. The lock check compares all three with the locked copies, and the
block's sign-off runs the extra, stall and revision testbenches as extra
benches beside the main one (the testbench's notes, sections Extra
testbench, Stall testbench and Revision testbench). The revision
testbench is not locked, because its expected value changes with every
release.
