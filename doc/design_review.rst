Troyes-MJE design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. Findings DR-1 to DR-19 come from the first review and R2-1 to
R2-4 from a second one. Every fix is in the design plan or the interface
specification. The last column names the bench run, model or flow run that
covers the case. Bench runs are named as in the testbench (``workload``,
``merge_short``, ``merge_long``, ``peak``, ``mbist``, ``config``, ``semi``,
``backpressure``, ``reset``, ``jobs``, ``conflict``), and the Murphi models
are "lookup messages" and "lookup pipeline".

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A probe beat sent right after reset, ahead of the merge-start, waits
       for a map that only the packet behind it can build, and the probe
       stream hangs until the next reset. An empty probe dictionary, a build
       side that ends first and a probe side that ends first hang or spoil
       the next job the same way.
     - serious
     - A beat that meets an absent map with no merge active gives no
       results, is counted and sets ``NO_MAP``. Each side's end is tracked
       by its count, leftover probe entries retire as no-match and leftover
       build entries are discarded. An empty probe dictionary ends its merge
       once the build side is discarded (see R2-2).
     - ``jobs`` (a probe beat right after reset, before any merge; empty
       probe and build dictionaries; build longer than probe; jobs back to
       back), ``config`` (beats with no map), the reference model
   * - DR-2
     - With 120 probe entries the builder flushes eight partial words after
       the last retire, but the map was already valid at that retire. A
       waiting beat reads bank 7 word 3 before it is written and gets the
       previous job's entry. Merge-start did not clear map-valid, and builder
       writes could meet lookups on a single-port bank.
     - serious
     - Merge-start clears map-valid. It is set only after the builder's last
       write, and the builder writes only while the map is absent.
     - ``jobs`` (probes right after merges whose sizes are not multiples of
       32, over a stale map)
   * - DR-3
     - A probe beat just after BIST-start is looked up while the collars
       select BIST and returns garbage matches in the all-ones phases.
       Merge-start and payload writes during BIST are lost, and March C-
       clears every presence bit without a flag.
     - serious
     - BIST-start marks the map absent and sets ``PAYLOAD_LOST``. During
       BIST, merge-start and payload writes are refused with ``BUSY`` and
       probe beats are dropped as for an absent map, so the status read
       still gets through.
     - ``config`` (probes, merge-start and payload writes during BIST, then
       the status read)
   * - DR-4
     - Beats whose eight codes hit eight map banks but whose build codes all
       fall in payload bank 0. From the second beat the payload queue is
       full, and map reads already granted land on occupied result
       registers, so data is lost or a row never completes.
     - serious
     - Each map bank has an output buffer of at least three entries, and
       crossbar 1 grants a read only when a slot is free, counting the
       reads in flight.
     - model "lookup messages", ``conflict`` (that code pattern),
       ``backpressure`` (back-to-back beats all on map bank 0 and payload
       bank 0)
   * - DR-5
     - At ``LANES`` = 6 a beat leaves two codes in the gearbox. A
       configuration packet next waits for that row, and the row waits for
       codes that come after the packet.
     - serious
     - The gearbox sends a partial row with lane-valid bits when the input
       is idle for a cycle or the next beat is a packet.
     - Not applicable at ``LANES`` = 8, which has no gearbox. The case
       needs a run of single beats, each followed by a status read, if the
       lane count is ever lowered.
   * - DR-6
     - Build ``a`` x 16 + ``X`` and ``a`` x 16 + ``Y``, probe ``a`` x 16 +
       ``Y``. At chunk 1 the build side advances, its new chunk 0 is
       compared with the probe's chunk 1, and the probe entry wrongly gets
       no match.
     - serious
     - When one side advances, the other restarts at chunk 0 of its current
       entry. After an equality the build entry retires without a compare.
     - ``merge_long`` (shared prefixes of 16, 32 and 48 bytes), the
       reference model
   * - DR-7
     - Only payload returns wrote the reorder buffer, so a row with a
       no-match or out-of-range code never retired. After ``ROB_ROWS`` such
       rows the probe stream stopped for good.
     - serious
     - Done-only writes from the lane stage (out of range) and the map stage
       (no match).
     - models "lookup messages" and "lookup pipeline" (deadlock),
       ``workload`` and ``conflict`` (unmatched codes), ``backpressure``
       (no-match lanes and beats without results ahead of reads)
   * - DR-8
     - The latency table was one edge short. The output register loads at
       edge 8 and the beat transfers at edge 9.
     - serious
     - Recounted to 9 edges at ``LANES`` = 8, two spare. The gearbox's cost
       is in R2-3.
     - ``peak`` (every conflict-free beat within 9 edges)
   * - DR-9
     - A 15 um channel has about 460 um2 of rows. Two banks' queues,
       collars and registers need about 320 um2 (69%) before repair, in a
       dead-end channel that also carries 278 pin escapes.
     - serious
     - Only collars, output buffers and hold cells go in the channel. The
       queues sit in the band at its mouth.
     - run trial_place (channel fill and the global router's congestion)
   * - DR-10
     - The collar select changes at speed when BIST starts, but func and
       mbist both held it by case analysis, so no mode timed it.
     - minor
     - func times it, and only mbist holds it.
     - func mode timing report
   * - DR-11
     - A 20-byte entry sent as 10 + 10 bytes instead of 16 + 4 misaligns the
       chunks and gives a false no-match.
     - minor
     - Every beat but the last must carry 16 bytes. A short one is padded
       with zeros and counted as a dictionary error.
     - ``merge_long`` (every kind of malformed entry on both sides)
   * - DR-12
     - An entry longer than 64 bytes had no defined outcome.
     - minor
     - Its first 64 bytes are kept, the further beats are dropped, and one
       dictionary error is counted.
     - ``merge_long`` (every kind of malformed entry on both sides)
   * - DR-13
     - A probe size above 8,192 aliases entry 0, and a build size above
       4,096 wraps the build code.
     - minor
     - Such writes are refused with ``SIZE_RANGE``.
     - ``config``
   * - DR-14
     - Merge-start or a size write during a merge is not held by the
       barrier, which covers only probe rows.
     - minor
     - Refused with ``BUSY`` while a merge is active.
     - ``config``
   * - DR-15
     - The ready outputs could fall in the first reset cycle only if their
       registers saw reset ahead of the tree, and a result beat on offer
       had no reset rule.
     - minor
     - The ready registers load ``port_enable``, which contains the raw
       ``rst_n`` and every stage of the tree. Reset drops an offered result
       beat.
     - ``reset`` at the one-cycle minimum
   * - DR-16
     - SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1. At 11,500 flops
       that is about 840 um2 and moves utilization from 56% to 58% if the
       outline is sized before the swap.
     - minor
     - The outline is fixed from the measured area of the first full pass.
     - RTL-freeze record
   * - DR-17
     - The estimates were low. The reorder buffer's write selects alone are
       about 12,700 cells, and the block comes to 56,000 to 58,000 at
       ``LANES`` = 8.
     - minor
     - Estimates raised. ``LANES`` stays at 8, which the throughput limits
       need.
     - run lanes (first synthesis count)
   * - DR-18
     - An early macro tap of 40 ps at SS is about 23 ps at FF, which leaves
       2 to 7 ps of hold slack at the macro pins.
     - minor
     - The offset is stated at FF (at least 25 ps), and the channels keep
       room for one hold buffer an input.
     - FF hold report of the first routed run
   * - DR-19
     - Parallel March C- drives one 8-bit address to all 20 macros, so a
       128-word register file sees word 128 as word 0 and a good macro
       fails.
     - minor
     - The register-file collars are idle while address bit 7 is set.
     - ``mbist`` and the clean BIST in ``config`` (every good memory passes)
   * - R2-1
     - Staging took the next job's dictionary entries while only the merge
       counted entries, and that job's merge-start then deleted them.
     - serious
     - Each dictionary input counts entries and, after an accepted
       merge-start, takes exactly the configured count. Its ready is low
       at every other time.
     - ``jobs``
   * - R2-2
     - The map became valid while the build side's leftover entries were
       still being discarded, so the next job's size writes and merge-start
       were refused or only half applied.
     - serious
     - The map becomes valid only when the merge is completely done,
       including the build discard and the case of an empty probe
       dictionary.
     - ``jobs``
   * - R2-3
     - Below 8 lanes the gearbox costs two latency edges, not one. At
       ``LANES`` = 7 an isolated beat leaves a partial row, which is loaded
       only after the idle cycle.
     - serious
     - Two edges are budgeted for the gearbox (11 in all, none spare), and
       it loads the lane stage directly. The partial row's latency is
       checked before ``LANES`` is fixed below 8.
     - ``peak`` (``probe_latency_cycles`` at the chosen ``LANES``). The
       build is planned at ``LANES`` = 8, which has no gearbox.
   * - R2-4
     - The origin of the row number was not defined.
     - minor
     - It restarts at 0 on every accepted merge-start and at reset, and
       advances for every probe code taken, out-of-range and dropped codes
       included.
     - ``jobs``


Review of the logic area recovery
---------------------------------

The plan's section Logic area recovery, as first written with the payload
return by lane and slot group and the output stage without skid and retire
registers, was reviewed against the interface specification and the
findings above. The review worked the credit rule, deadlock with
``result_ready`` held low, ordering of answers and results, bank conflicts,
the latency on conflict-free beats, reset in mid-traffic, ``BIST_START`` and
a semi-join through the new structures and found no fault there. It found
the four faults below, R3-1 to R3-4. The payload queues' limit of three
requests a cycle was added to the section after this review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The estimate counted every non-flop cell of the reorder buffer as a
       write select. The 16:1 head-row select (2,338 cells) and the map
       stage's done-only decode (1,096) stay, and the result buffers cost
       more than planned. The payload return alone measured 58,380 cells in
       a trial synthesis, and with the output stage the block would land
       near 56,500, above the 56,000 that the release must reach.
     - serious
     - The estimate was redone from the traced split and from trial
       synthesis of each change. The payload queues' limit of three
       requests a cycle and the narrower compactor select were added.
     - run record Logic cells by unit, and the flat synthesis count of
       each change
   * - R3-2
     - The grant waits for this cycle's take, and the payload queue's room
       counted the head leaving in this cycle, so the bus arbitration came
       in front of crossbar 2's accept and the map buffers' pops, already
       the longest path.
     - minor
     - The payload queues offer only the room of their stored entries. The
       cycle model counts room that way, and the workload keeps its rate.
     - ``workload`` (rate), sign-off setup timing
   * - R3-3
     - The pipeline table, the units table, the budgets section and the
       specification's count of result beats waiting in the output stage
       still described Release 1.0. ``result_ready`` also reaches
       ``answer_ready``. The cycle model still gave 9 edges of latency, and
       the Murphi models still had one payload result register and the
       skid.
     - minor
     - Those sections and the cycle model follow the change. The Murphi
       models follow it where they model the output stage and the payload
       return.
     - ``peak`` (latency), "lookup messages", "lookup pipeline"
   * - R3-4
     - A bus of 34 bits cannot show that it is idle, and the plan said that
       a result waits only behind an older result on its bus, leaving out
       its own bank's buffer head and the read credit.
     - minor
     - Each bus has a valid bit, and the section names every wait.
     - ``workload``, ``conflict``

A second review took the section as revised: the payload queues' limit of
three requests a cycle, their room without a leaving head, and the
compactor's narrower select. It ran a random unit test of the bank queue
against a reference queue at three, two and eight pushes, proved the new
compactor equal to the old one at 8, 7 and 6 lanes, and ran every bench run
with eight more seeds. It found no fault in those changes and the five
minor faults below, R4-1 to R4-5.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A register read of ``RESULT_COUNT`` missed two result beats, against
       one in the specification. A beat transferred at edge E is counted
       one cycle later, and the read that acts at E+1 also misses the beat
       in the port register. A monitor found it in 8 of 22 reads of the
       ``backpressure`` run.
     - minor
     - The specification (Registers) now allows up to two beats and says
       why. Release 1.0 counted the same way.
     - ``backpressure`` and ``config`` (the bench checks the count as a
       range)
   * - R4-2
     - The specification now gives edge 8, but the ``peak`` run still allows
       9, so a lost edge would pass. The main testbench is held as it was at
       Release 1.0.
     - minor
     - A run of the extra testbench holds every conflict-free beat, single
       and back to back, to 8 edges.
     - ``latency`` (extra testbench)
   * - R4-3
     - The specification said that codes on one payload bank are served the
       lower lane first and in arrival order. A lane whose map read returns
       later is served later, so both rules fail in ``workload``,
       ``conflict`` and ``jobs``, before and after the limit. Results and
       row order were always right.
     - minor
     - The specification (Requests that meet) now gives the order at a
       payload bank as the order in which map reads reach crossbar 2, older
       row and then lower lane within one cycle, and the plan says the
       same.
     - ``workload``, ``conflict``, ``jobs`` (results and order)
   * - R4-4
     - The plan's sizing table still named the skid register, and the
       models' README still gave 9 edges and the Release 1.0 rates. The
       committed cycle model had no push limit.
     - minor
     - The sizing table is marked as the first plan's estimate. The cycle
       model takes ``--payload-pushes`` and its README gives the Release
       1.1 table.
     - ``make model-test``
   * - R4-5
     - The plan's table of expected counts lagged the commits.
     - minor
     - It now gives the flat synthesis count of each commit.
     - run record Logic cells by unit

A review of the plan's section Derivative floorplan read it against the
specification, this review, the layout record of Release 1.1 and the layout
scripts. It recomputed every table of the section and ran the layout on the
derivative outline twice, with and without the fanout limit. It found the two
serious and six minor faults below, R5-1 to R5-8. The trial runs named in the
last column are listed in the run record of Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The area budget fails the utilization check. The layout as it stood
       gave 10,467.3 um2 of cells, 165.4 um2 of taps and 12,359.4 um2 of
       macros, 56.05% of the core, and the check stops at 56%. The cells
       were 21.6 um2 over what the outline allows.
     - serious
     - Scan links now take the wire that their launching flop's other
       loads leave short (plan, section Derivative floorplan, Area
       budget). The hold cells fell from about 7,000 to about 4,500 and
       utilization to 55.6%.
     - utilization check of ``make signoff``, trial runs 1 and 3
   * - R5-2
     - The section counted the fanout limit among the savings. It is new
       and costs area: the same outline with and without it gave 10,467.3
       and 10,430.3 um2 of cells (120 buffers and 158 hold cells more).
       Ordering the chains by clock leaf, as Release 1.1 does, did not cut
       the hold cells, and the flow has no step that sizes cells down.
     - serious
     - The plan books the limit as a cost, and synthesis no longer sees
       it (547 logic cells). The saving that the plan names is the scan
       link reach, measured in trial runs.
     - trial runs 0 to 3, the size check
   * - R5-3
     - The M6 track count left out the pads of the via stacks under the M8
       straps, which block 28% of the band's M6 tracks over any 5.4 um.
       The line at x = 223 then needs 103% of the three quarters that the
       router uses.
     - minor
     - The plan counts the pads. The router moves the excess to M2 and
       M4, and the layout is judged by the global route's overflow.
     - global route of trials 3 and 5 and of the closing run, detailed
       routing without a violation
   * - R5-4
     - The worst line was not in the table. At Release 1.1, 28 of the 34
       congested gcells lay at x = 232 to 233, the east end of the walls,
       where the band carried 1,926 wires on M2, M4 and M6.
     - minor
     - The plan adds the line at x = 231 and judges the congestion map
       there.
     - congestion report of the routed layout
   * - R5-5
     - The outline gives 5,673 taps (165.4 um2), not about 5,860, and the
       room east of the walls is 40.66 um wide once the macros' halo is
       taken off, 6,104 um2 of rows, which the reorder buffer fills to 69%.
     - minor
     - The plan gives the measured figures.
     - utilization check
   * - R5-6
     - The clock expectations were wrong. The insertion delay rose (FF
       mean 177.4 to 184.3 ps), the leaves fell from 913 to 802 because
       the fanout limit binds them too, and the smallest macro tap offset
       fell from 31.9 to 26.3 ps at FF, close to the 25 ps that the clock
       stage requires.
     - minor
     - The plan gives the measured figures. The clock stage still stops
       on an offset under 25 ps.
     - clock report of the routed layout
   * - R5-7
     - The drop was expected to stay as at Release 1.1. The bumps are as
       many, but their feed points fall from 448 to 386 on VDD and from
       440 to 351 on VSS, and a drop run on the grid with the macros' power
       alone rose by 17% on VSS.
     - minor
     - The plan expects about 1.7% on VSS, still under 3%.
     - ``ir`` check of sign-off
   * - R5-8
     - The section named only the chain and collar map as stale. The
       sign-off record, the supply feed points and the integration notes'
       pin positions and clock arrivals also change with the outline.
     - minor
     - All four are written again from the closing build.
     - ``rebuilt`` and ``record`` checks, ``make power-sources``

Review of ECO 1
---------------

A review of the plan's section ECO 1 read it against the specification of
``PROBE_STALL_COUNT``, the main testbench's register tests and the layout
record of Release 1.2, and against the ECO's scripts and a trial build of
it. It applied the patch to a fresh copy, ran the patched RTL in the main
testbench's twelve runs and in the stall testbench (also with the counter's
reset held one edge longer), and timed the trial layout. It stopped at five
serious faults, R6-1 to R6-5, and found the minor ones R6-6 to R6-10. The
trials named in the last column are listed in the run record of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The committed patch held only the RTL. Applied to a fresh copy it
       left the model unchanged and created no stall testbench, which the
       sign-off configuration names, so a clean checkout failed its bench
       check.
     - serious
     - The patch now holds the model, its tests and the testbench.
     - ``make eco1-model-test eco1-function`` in CI
   * - R6-2
     - Sign-off listed only the run ``stall_count``, and the reviewed
       version of the testbench checked the reset timing in a second run
       (``stall_reset``) that no configuration listed. A counter held in
       reset one edge longer passed the listed run.
     - serious
     - The testbench's single run now reads the count right after a reset
       with a beat or a read offered through it (1 expected), and fails
       on a counter released one edge late, among ten broken copies of the
       RTL.
     - bench check, run ``stall_count``; mutant check
   * - R6-3
     - The setup target of 130 ps was not derived: the 12 ps sign-off
       offset is the favourable end of the range, and the fix round's 130
       ps lies above the start's own worst path (about 108 ps on the
       flow's extraction), so it could not be met and padded 154 buffers.
     - serious
     - Each step has its own target: 105 ps on extracted wires for the fix
       round, taking no credit for the sign-off offset, and 130 ps before
       routing, the fix target and the 25 ps that routing took in a trial.
     - trials 5 to 7; ``slack`` check and the goal on ``setup_slack_ns``
   * - R6-4
     - The new gates load 355 start nets, and start paths on them fell
       below 103.7 ps before the fix round: ``dict_error_count[31]`` read
       +75.3 ps after routing (+160 ps in Release 1.2). Only the fix round
       recovered them, and with a 105 ps target it left that path at
       +100.8 ps.
     - serious
     - A buffer beside the driver of each of the 355 nets drives the new
       loads (plan, section ECO 1, Placement). The worst path after
       routing is again the start's own, +108.2 ps on the flow's
       extraction.
     - trial 7; ``slack`` check
   * - R6-5
     - The bounds on added cells (825) and rerouted nets (3,000) had no
       derivation: 1.5 times the cone, and 1,422 nets that counted 140
       twice and 62 nets only missing from the sign-off parasitics.
     - serious
     - The bounds are built from the cone, the isolation buffers, one hold
       cell for each changed endpoint and repair buffers (1,120), and from
       the nets whose pins change (1,514) with one neighbour each (3,030).
       Nets are now kept by their pins against the start, not by their
       presence in the parasitics.
     - goals of the ECO's sign-off configuration
   * - R6-6
     - The fix round took every cell with ``eco`` in its name for an ECO
       cell, which a start flop of the BIST controller matches, and the
       frozen table's generator counted resized start cells without
       failing.
     - minor
     - Start cells are known by name from the start database, and the
       generator fails on a resized or moved start cell.
     - ``frozen`` check, ``scripts/eco_frozen.py``
   * - R6-7
     - The chain map was written before the repair's legalization, which
       could move a new flop.
     - minor
     - The map is written again after the last legalization.
     - ``rebuilt`` check, scan shift check
   * - R6-8
     - The cone script checked the clock of the added registers only.
     - minor
     - It checks the changed registers' clocks too.
     - ``make eco1-layout``
   * - R6-9
     - Several statements were off: 387 existing nets (355), the walls'
       east end (x = 231.5 um, not 260), the settings' comment on the
       setup margin, an unused variable.
     - minor
     - Corrected.
     - this review
   * - R6-10
     - The integration notes still give Release 1.2's chains, the
       integration hold (+20 ps) was not among the ECO's targets, and the
       fall of hold at SS was not mentioned. Extra testbenches do not
       count at a release, so a release run sees nothing of 0x10 in
       coverage or mutants.
     - minor
     - The integration notes give the ECO's chains, the targets list the
       integration hold, and the plan and run record state the hold at SS
       and the release run's limit.
     - integration test of ``make signoff``; run record of ECO 1

Review of the spare cells
-------------------------

A review of the plan's section Spare cells read it against the floorplan,
the run records of Releases 1.2 and 1.3, the spare stage, the hold fix
stage and the sign-off manual's ``frozen`` check, and worked on the trial
layouts that the flow built while it read. It recounted the fields and
groups from the macro places, extracted a trial database itself and timed
the hold fix. It stopped at five serious faults, R7-1 to R7-5, and found
the minor ones R7-6 to R7-8. The plan section had been written after the
first run of the spare stage, and was reviewed before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - The plan blamed the 3 ps between the flow's hold (15 ps) and
       sign-off's (12.0 ps) partly on cut resistances read in the wrong
       unit, and had the extraction scale them by 1,000. The database
       already holds the kit's 17.2 Ohm once the Liberty files are read,
       so the scaling made each via 17.2 kOhm and a trial's hold read
       -6.4 ns.
     - serious
     - The scaling is gone. Extractions of one DEF by the router and by
       OpenROAD (sign-off's) differ by 9% in capacitance, and OpenROAD's
       reproduces sign-off's SPEF exactly. The fix stage reads that
       extraction (``flow/extract.tcl``), and the plan gives both causes.
     - hold at FF in the closing run's sign-off
   * - R7-2
     - The hold fix stage added 2,505 delay cells for 163 ends, 0.35
       points of utilization, which left 16 um2 under 56% and 56.15% with
       the spares counted.
     - serious
     - The fix stage delays only the ends that miss the margin: 525 cells
       for 469 ends. The logic is at 55.7% and all cells at 55.9%.
     - ``utilization-check`` of the closing run
   * - R7-3
     - A metal-only fix keeps the base layers, so it cannot add a delay
       cell, yet a reroute loses hold margin (ECO 1 needed 105 hold
       cells), and a group held no delay cell.
     - serious
     - Every group holds an HB4xp67 (about 30 ps at FF) beside the
       BUFx4. No metal-only fix has been tried under ``frozen`` with
       ``base_layers`` kept.
     - ``spare-check`` (the delay cell is a planned kind); a trial fix is
       not run
   * - R7-4
     - One free site between spares failed the legalizer's padding check
       (532 cells), since each fixed neighbour keeps its own site.
     - serious
     - Two free sites between cells, rows up to 4.75 um, the 33 um bound
       derived from them.
     - detailed placement's ``check_placement``, ``spare-check``
   * - R7-5
     - The pin placer follows the netlist, so the same ranges moved 839
       of 957 signal pins from Release 1.3's places.
     - serious
     - The floorplan places every signal pin from
       ``views/troyes_mje.pins``.
     - ``pin-check`` on the placed and final DEFs
   * - R7-6
     - The group did not follow ECO 1's cone mix as claimed (no OA gate,
       XOR2 at 7.7% against 0.6%).
     - minor
     - The XOR2 and AOI22 gave way to the delay cell and an OA21, and the
       plan says why AO and OA gates stay fewer than in the cone.
     - this review
   * - R7-7
     - The spare flops' scan links are timed for hold in every mode, so
       repair puts delay cells on them, which the plan denied.
     - minor
     - Corrected. The link changes, not the flop, and the spare check
       holds the flop's master.
     - ``spare-check``
   * - R7-8
     - 608 cells are 1.11% of 54,532 (570 spares are 1.05%), 76 sinks
       need at least 3 leaves, and the 33 um bound allows a 66 um detour.
     - minor
     - Corrected.
     - this review

Review of ECO 2
---------------

A review of the plan's section ECO 2 read it against the interface
specification, the locked testbenches' register tests, the section Spare
cells and the Release 1.4 run record, and worked on Release 1.4's final
netlist and DEF and on the gate table's generated files. It traced the
tapped nets by hand, recounted the changed nets, the tie pins and the
added wire, and timed the edited netlist at SS and FF on Release 1.4's
sign-off parasitics with the changed nets' added wire as load. It found
four serious faults, R8-1 to R8-4, and five minor ones, R8-5 to R8-9,
and found the table's function right for every opcode and address. The
section was reviewed before the first run of the ECO steps. A scratch
trial of the route method, which held every other wire, had used the
first table before the review.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - ``eco/eco2.patch`` held no testbench, while the ECO's configuration
       names ``troyes_mje_tb_revision.sv`` as an extra bench, so its bench
       check would stop on a missing file.
     - serious
     - The patch carries the testbench. It reads the register after
       reset, in traffic, after a merge, a BIST run and a reset, checks
       the refused writes and the neighbours, and failed on nine broken
       copies of the RTL (the unpatched one among them).
     - ``make eco2-function`` and the ECO's sign-off bench, coverage and
       mutants
   * - R8-2
     - The setup bound of the new paths (200 ps) took 50 ps off the 301 ps
       of the worst refusal path, but the NOR2 taps ``_018461_`` on that
       path and the split loads ``_067595_``: an estimate gave 222 ps.
     - serious
     - The plan gives the loss by stage and sets the bound at 150 ps, with
       about 70 ps left for wire resistance.
     - ``eco/timing.tcl`` in the closing run
   * - R8-3
     - Nothing judged the new paths' bounds: ``eco2-layout`` and
       ``eco2-signoff`` had no recipe yet, and no rule ran the spare check
       with the table of used pins.
     - serious
     - The ECO's steps, its timing step (which fails under the bounds and
       when it finds no path) and the sign-off rule exist, and the own
       checks run on the ECO's layout with ``SPARE_USED`` set.
     - ``make eco2-layout`` and ``make eco2-signoff``
   * - R8-4
     - The frozen start was the rebuilt ``build/flow/final.def`` with no
       record of Release 1.4's, and the committed chain map that the
       ``rebuilt`` check needs did not exist.
     - serious
     - ``eco/release_1_4.sha256`` holds the checksums of Release 1.4's
       final DEF and netlist from its clean closing run, and the table's
       rule fails on any other start. The load step traces the chain map,
       committed as ``views/troyes_mje_eco2.scan_chains.map``.
     - ``make eco2-table``, ``rebuilt`` in the ECO's sign-off
   * - R8-5
     - ``spare_g08_AO21x1_0`` tapped ``_025515_`` 33.5 to 37 um away,
       beyond the block's 33 um bound, though ``net2144`` (the same
       signal) passes within 20 um. The plan called ``net2143`` and
       ``net2144`` synthesis copies; they are the repair's buffers.
     - minor
     - Bit 0 taps ``net2144``, which leaves 29 changed nets. Corrected.
     - ``make eco2-table-check`` (equivalent), ``nets_rerouted``
   * - R8-6
     - Group 7 gives 16 of the 29 pins on its tie net, not ten of 16, and
       the decode net has four gate inputs, not five.
     - minor
     - Corrected.
     - this review
   * - R8-7
     - The rows of the wire table did not add up to the total.
     - minor
     - Rows and total recounted for the final table (370 um).
     - this review
   * - R8-8
     - "At least four gates before a register" is wrong for the enable's
       paths, which pass two.
     - minor
     - Corrected, with the estimated hold of 76 to 104 ps at FF.
     - ``eco/timing.tcl`` in the closing run
   * - R8-9
     - The net bound equals the exact count, so one more net fails it.
     - minor
     - Kept on purpose: the route holds every other wire, so another net
       would mean the method failed. The plan says so.
     - ``nets_rerouted`` in the ECO's sign-off

Review of the 1,000 MHz grade
-----------------------------

A review of the plan's section 1,000 MHz grade read it against the
requirements with the clock at 1,000 MHz, the grade's locked limits, the
interface specification and the locked testbenches. It worked on the
measurement of Release 1.5 at 1.0 ns and on the sign-off reports and
layouts of the first four trials, and timed paths of trial 2 and of
Release 1.5 in short sessions of its own. It recomputed the cycle budgets,
the SRAM figures under their derate, the tap leads, the trials' slack,
SLVT share and utilization, the spare area, the output hold and the bench
figures at 1.0 ns. It found two serious faults, R9-1 and R9-2, and eight
minor ones, R9-3 to R9-10. The section was written after the measurement
and four trial layouts and reviewed before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R9-1
     - The own check's utilization limit had been raised from 56% to
       56.5% on the ground that placement alone spreads the figure, but
       each trial changed an input, and the flow repeats exactly, so the
       closing build reproduces trial 4's 55.95%. The looser limit would
       only let a later layout pass against an outline derived at 56%.
     - serious
     - The limit is 56% again. The plan names the closing layout (trial 5
       with the reset and scan budgets below, 55.86%) and shows that the
       flow gave the same final DEF on two sets of cores.
     - utilization check in the closing run
   * - R9-2
     - The section said every port budget keeps its value in ps, but
       ``rst_n``, ``scan_en`` and ``scan_in`` had 40% of the period, so
       their outside budget fell from 500 to 400 ps and the chip would
       lose 100 ps without being told. The integration notes and the
       interface specification still gave 800 MHz.
     - serious
     - The constraints and the configuration keep 500 ps at speed and
       4 ns in shift for these ports (trial 2 had +146.7 ps at 400 ps on
       ``rst_n``). The interface specification gives the 1,000 MHz clock,
       and the integration notes carry the grade's clock, budgets and
       port skew limit (50 ps).
     - port budgets in the closing run's ``sdc`` and ``slack`` checks
   * - R9-3
     - The closing step did not name the record and the chain map. The
       committed chain map was Release 1.4's and would fail ``rebuilt``,
       and the record holds no row of the grade.
     - minor
     - The chain map of the closing layout is committed before the run,
       and the closing run renews the record with ``--record``.
     - ``rebuilt`` and ``record`` in the closing and release runs
   * - R9-4
     - The cycle budget left out the clock offsets: the west-edge
       registers capture about 37 ps before the mean arrival, the macro
       taps lead by 39 to 97 ps at SS rather than 45, and clock gate
       enables had no row (gate leads of 76 to 117 ps). The section also
       said the tree sets none of the failing paths, while the macro and
       gate class loses 76 ps to skew.
     - minor
     - The table has an offset column, a clock gate row and budgets of
       408, 358, 305, 743 and 744 ps, and the text names the skew share of
       that class.
     - setup in the closing run
   * - R9-5
     - The port paragraph put ``bdict_valid``'s AND at the end of the
       cone, but in trial 2 it is the first gate of a 15-gate cone to
       ``dict_ready``, the grade's worst path. It also named a skid stage
       behind ``result_ready``, which left the design at Release 1.1.
     - minor
     - Corrected from the trial's path report.
     - setup in the closing run
   * - R9-6
     - "Every class misses by 30 to 120 ps" and "17 to 31 gates" did not
       match the class table (misses from 3.2 ps, 10 to 32 gates).
     - minor
     - Corrected.
     - this review
   * - R9-7
     - The drop was scaled with the clock, but the drop analysis counts
       each macro at a fixed 4 or 3 mW, so only the cells' share grows.
     - minor
     - The plan gives the placement's 1.45% and 1.40%.
     - ``ir`` in the closing run
   * - R9-8
     - With two AO21 a tie holds 30 inputs, not 29, the spares' LVT is no
       longer the block's 95%, and the reach argument rested on Release
       1.3's setup margin.
     - minor
     - The Spare cells section and the grade's section give 30 loads and
       about 85% LVT, and say how many endpoints a fix through spares
       can still reach.
     - spare check in the closing run
   * - R9-9
     - The section compared synthesis at 1.0 ns with "Release 1.5's
       54,532" (the 1.25 ns netlist of Release 1.4's RTL), said every
       register is Release 1.5's while ``REVISION`` reads a new value,
       and said trial 2's buffers stayed as before (2,682 against 2,255).
     - minor
     - Corrected.
     - this review
   * - R9-10
     - The section cites run ``closing_2_0``, which had no record yet.
     - minor
     - The closing record gives the measurement, the trials and the
       closing run.
     - ``runs/closing_2_0.rst``


Review of the power recovery
----------------------------

Release 2.1 changes the clock structure at the memory pins, so the plan's
section Power recovery was reviewed afresh against the requirements, the
interface specification, the integration notes and the locked testbenches.
The review recomputed the power from the memories' Liberty and the
workload's activity, followed every reader of the memories' read data
through gated cycles, reset, BIST and scan, timed the gates' enables and
the macro pins in short sessions of its own on the closing layout's
sign-off parasitics, and read trial 1's and the closing layout's sign-off
reports. It found two serious faults, R10-1 and R10-2, and seven minor
ones. The section was written after trials 1 to 6 and reviewed during the
rehearsal sign-off of trial 6, before the closing run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R10-1
     - The integration notes and the README still called Release 1.5 the
       800 MHz part, gave Release 2.0's power, drop, leads and chain map,
       placed the taps at the channels' mouths and named the macro pins
       the earliest sinks (now the gates' clock pins, about 97 ps at SS).
       Both parts read ``REVISION`` 0x0000_0201, so a host that told the
       parts apart by that register can no longer do so.
     - serious
     - The plan lists the document changes, and the interface
       specification says that ``REVISION`` names the release of the die,
       not the part. The integration notes and the README are rewritten
       from the closing run for both parts.
     - ``doc/integration.rst``, README, closing run
   * - R10-2
     - The power and drop are workload figures. BIST enables every 256x64
       in 2,560 of 2,566 cycles, so the memories' Liberty power in BIST is
       about 48.4 mW against 14.5 mW, some 34 mW above the workload's
       108.9 mW. The plan also said the drop counts a fixed macro figure
       whatever the clock, while sign-off charges each macro its power in
       the run (0.84% and 0.74% now).
     - serious
     - The plan and the integration notes give the BIST power (about
       140 mW) and its drop (about Release 2.0's 1.3% and 1.6%) for
       supply sizing, and the drop sentence is corrected.
     - plan, section Power recovery; ``doc/integration.rst``
   * - R10-3
     - The plan said the gates add 0.02 points of utilization. The logic
       went from 55.86% to 55.95%, 0.05 points under the limit, and trial
       1 had failed at 56.15%.
     - minor
     - The plan gives the measured rise and the margin.
     - utilization check in the closing run
   * - R10-4
     - Hold at FF fell from +14.8 to +10.8 ps and register skew rose from
       20.4 to 27.4 ps at FF, which the plan did not say.
     - minor
     - The plan gives both, and the path.
     - ``slack`` in the closing run
   * - R10-5
     - Gate delay (48 to 56 ps at SS, 24 to 29 at FF, not 45 and 20), gate
       lead (96 to 175 ps, not 150 to 240) and the gates' power (0.104 mW)
       were off.
     - minor
     - Corrected from the closing layout, budgets taken at the worst lead.
     - ``make memory-gates`` on the closing run
   * - R10-6
     - Stale text: the 256x64 wrapper said shift does not clock the
       memories, the clock gate's header named ``scan_en``, the testbench
       notes said the check fails with ``scan_en`` high, and the route
       stage said the router stops on any overflow.
     - minor
     - Each comment and note now says what the design and the router do.
     - this review
   * - R10-7
     - The plan said every reader takes read data only after an enabled
       read, but a staging reader's chunk 0 register loads the read data
       on every cycle that the decision does not keep it.
     - minor
     - The plan names that register and why its value is never used (its
       valid flag is low).
     - locked benches, memory clock check
   * - R10-8
     - The plan cites trials 1 to 6, which had no record, and trial 1's
       sign-off report is incomplete.
     - minor
     - The closing record gives every trial, and says that trial 1's run
       lost its report to a full disk.
     - ``runs/closing_2_1.rst``
   * - R10-9
     - The planted fault holds only the 256x64 gates open, so nothing shows
       that the checks on the 128x64 read and write clocks can fail.
     - minor
     - A second fault holds both port gates of each 128x64 open.
     - ``faults`` in the closing run

Derivative with 8,192 build codes
---------------------------------

The plan's section Derivative with 8,192 build codes was reviewed against
the requirements by a reviewer who had no part in it, reading the whole
plan, the released interface specification, plan and RTL, and the kit's
views of the 256x128. It found two serious faults, DV-1 and DV-2, and four
minor ones, and the plan carries each fix. The macro area, the core and its
band, the 256x128's pins and Liberty, the read-modify-write path's timing,
the BIST cycles, the latency and the scan chains were recomputed and found
sound.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DV-1
     - The units fix the build-code, size, pair and payload word widths as
       literal numbers. With only the package's maximum raised, a size of
       8,192 is stored as 0, a size of 5,000 numbers build entry 4,096 as
       code 0, and pair 2,048 is written as pair 0.
     - serious
     - Every such width comes from package constants, first on the
       released parts alone, and the change lands only if their netlists
       and final DEF are unchanged. The derivative's logic and settings
       follow as its own.
     - equivalence of both released netlists (synthesized and final) and
       the final DEF compared with Release 2.2's
   * - DV-2
     - The locked benches expect a size of 4,097 to be refused and never
       write a pair above 2,047, send both pairs of one word back to back
       or stick a bit above 63, so the derivative's new logic would reach
       sign-off untested.
     - serious
     - A specification section for the derivative, and a testbench written
       from it by someone other than the RTL's author, with a 256x128
       model that has stuck bits and the memory clock check.
     - the derivative testbench, whose runs are listed in the README of its
       folder, and mutants on the derivative
   * - DV-3
     - The decoder takes a packet every cycle. A second pair of the same
       word, or a BIST start, right behind a payload write would act while
       the read-modify-write still reads, and the BIST would clear the word
       under the write.
     - minor
     - The decoder takes nothing in the cycle after a payload write.
     - derivative testbench: back-to-back pairs of one word, BIST start
       behind payload writes
   * - DV-4
     - The section said that only the payload banks change, against its
       own list, and gave no derivative value for the size field, the
       pair field or the BIST flags.
     - minor
     - The plan lists every changed unit, and the specification gives each
       differing value. BIST keeps one flag a macro in the released
       positions.
     - interface specification, section Derivative with 8,192 build codes,
       and the derivative configuration run
   * - DV-5
     - The flow's settings (macro list, walls, channel members, macro
       power) and the spare grid fit the 273 x 150 um die only.
     - minor
     - The derivative has settings of its own and a new spare grid within
       the released reach.
     - derivative floorplan check and spare check on its placed layout
   * - DV-6
     - At 7 mW a 256x128 the fixed macro power rises from 76 to 100 mW, and
       the workload comes to about 133 mW at 1.0 ns, above the released
       grade's 125 mW goal.
     - minor
     - The derivative carries no power goal. Its power and BIST drop are
       reported from sign-off runs.
     - derivative sign-off power and drop figures

The rows of the table below come from the review of the derivative's RTL
and first floorplan, and from the first runs of its testbench and mutant
check. The floorplan rows come from a review of the first full layout. The RTL review worked pairs of one word back to back, a pair
followed at once by a lookup, a read, merge-start and BIST start, a reset
in each cycle of a read-modify-write, build codes 4,095, 4,096 and 8,191
through every stage, sizes around 8,192, and stuck bits on both sides of
bit 63 through directed simulations, and found no fault of its own.

.. list-table:: Review of the derivative RTL and floorplan
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R30-1
     - A payload write that follows an idle cycle is followed at the port
       by two more items on the next two edges, because the hold sat in the
       decoder alone and the input register and skid kept taking beats. The
       interface specification asks for two cycles after a payload write.
     - minor
     - ``probe_ready`` is low in the cycle after a payload write transfers,
       on top of the decoder's hold.
     - derivative testbench, hold check at the probe port in every run
   * - R30-2
     - The read-modify-write merged the pair with a variable part-select on
       the left (offset 64 times the pair index's top bit). The synthesis
       front end read the offset as 0, so the netlist wrote every upper-half
       pair into the lower half while RTL simulation passed.
     - serious
     - An explicit select between the two halves.
     - mutant check's run with no mutant on (the design as the synthesis
       front end reads it) and the sign-off gate-level runs
   * - R30-F1
     - The bank queues are not at their channel mouths. The placer pulls
       them east towards the reorder-buffer head that orders their
       requests: payload queue 0 sits 140 um from its mouth, queues 4 to 7
       and map queues 6 and 7 lie mostly east of the walls, where every
       released queue was 15 to 56 um from its mouth. Crossbar paths then
       run about 220 um where the direct distance is 89 um.
     - serious
     - Each pair's queue registers stand in a fence at its channel mouth,
       about 5 um deep in the band, and setup repair closes every end that
       can meet.
     - derivative closure record: setup after the tree -7.3 ps, on global
       routes +33.5 ps, grade sign-off +51.0 ps
   * - R30-F2
     - The trial outline assumed 11,000 um2 of cells. The first full pass
       measured 11,425.8 um2 with taps, which fills 56.82% of the trial core
       against the 56% the outline is sized for.
     - serious
     - The outline is fixed from the measured area at the RTL freeze: 636
       rows of 5,663 sites, 305.802 x 171.72 um.
     - utilization check on the frozen outline's layout (55.96%)
   * - R30-F3
     - The mouths of payload channels 2/3 and 4/5 carry 769 and 759 wires
       across their three vertical signal layers against 764 and 765 planned
       tracks, where the released die's busiest mouth carried 635.
     - minor
     - Payload channels of 21.6 um (south wall 253.08 um), with the band
       east of the north wall as a spare field of its own.
     - derivative closure record: congestion map, 301 tracks over the
       plan on global routes and none short, detailed routing clean
   * - R30-F4
     - The tree builder does not hold the 18 ps skew bound: register skew
       is 28.4 ps at FF and 41.1 ps at SS after routing.
     - minor
     - The trace put the reorder buffer's late-clocked row count at the
       late end and spare flops and far channel leaves at the early end, so
       the 18 ps bound is for the tree's own registers without those.
     - clock report, group tree: 16.8 ps at FF on the closing layout
   * - R30-F5
     - The reset input register and the probe port's ready and skid
       registers moved east, 292 and 265 um from their pins, where the plan
       registers ``rst_n`` at the west edge. Both still meet setup.
     - minor
     - A fence at the west edge, level with the probe pins, for the
       handshake registers and the reset input register.
     - grade sign-off on the closing layout: ``probe_valid`` paths
       +119.4 ps, ``pdict_valid`` +70.4 ps
   * - R30-F6
     - The plan reads the drop per wall in BIST too, but the derivative has
       no BIST power configuration, and ``make bist-power`` serves the
       released parts only.
     - minor
     - BIST configurations of both derivative parts, with the window and
       edge counts of the derivative testbench's run and the drop read per
       wall.
     - ``make PART=troyes_mje_8k bist-power`` on the closing layout of
       commit 14f4d7a: 164.4 mW, VDD 1.45% at the north wall (grade)

Packet at the first reset edge
------------------------------

A reset test of both dies showed that the decoder could act on a packet
taken at the edge that first samples ``rst_n`` low. The fault and its fix
were reviewed against the interface specification, section Reset, and
against every opcode and the derivative's read-modify-write.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - RS-1
     - With the block idle, ``rst_n`` low for one sample and a
       ``PAYLOAD_WRITE`` offered in the same cycle: the packet is taken
       at that edge, the decoder accepts it in the next cycle and the bank
       writes it one edge before the units reset. The payload table, which
       must survive a reset, then holds the dropped packet's entries, on
       every part.
     - serious
     - The decoder acts on a packet only while no reset is in the reset
       tree, from the first low sample until the units have reset. Beats
       write no memory, and the reset clears what they start. ``REVISION``
       reads 0x0300 on both dies.
     - the reset-edge runs of both testbenches, with every opcode and a
       beat at that edge, and the sign-off fault case that takes the term
       out again
