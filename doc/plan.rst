Troyes-MJE design plan
======================

Troyes-MJE joins a probe column to a build column when both use sorted
dictionaries. The block merges the two dictionaries once into a code map
(probe code to build code), and then translates every probe code through that
map and a payload table. Matching rows leave on the result stream in probe
order. The block is built flat in ASAP7 at 1,000 MHz (1.0 ns) with one clock,
about 50,000 standard cells, 20 SRAM macros, memory BIST and scan.

What is seen at the ports and registers is defined in the interface
specification. This document explains how the block is built to behave that
way, and derives its main sizes and margins.


How a job runs
--------------

A job has three phases, all driven from the probe stream.

1. Configuration packets set ``CODE_BASE``, ``PROBE_SIZE``, ``BUILD_SIZE``
   and ``JOIN_KIND``, and load the payload table two entries at a time.
2. A ``MERGE_START`` packet clears map-valid, restarts the row numbering at 0
   and opens both dictionary inputs. Each input then takes exactly the
   configured number of entries and lowers its ready again, so the next job's
   entries wait in their source. The merge unit retires one entry a cycle and
   the map builder writes each map word as soon as its four entries are known.
3. Probe beats that arrive during the merge wait in the input register. When
   the merge is completely done (both sides retired, leftover build entries
   read and discarded, last map word written), the map becomes valid and the
   beats are looked up at up to eight codes a cycle.

A small example shows the whole path. Take the build dictionary ``apple``,
``cherry``, ``plum`` (build codes 0 to 2) and the probe dictionary ``apple``,
``banana``, ``plum``, ``zebra`` with ``CODE_BASE`` = 100. The merge gives the
map below.

=========  =========  ===============================
probe      rebased p  map entry
=========  =========  ===============================
apple      0          match, build code 0
banana     1          no match
plum       2          match, build code 2
zebra      3          no match
=========  =========  ===============================

A probe beat with the codes 102, 101, 100, 250, 102, 103, 100, 99 is then
looked up. Codes 102 and 100 find build codes 2 and 0 and give a result when
the presence bit of that payload entry is set. Codes 101 and 103 reach a
no-match entry. Code 250 (p = 150) and code 99 (below the base) are out of
range and are counted in ``RANGE_MISS_COUNT``. If the beat is the first after
the merge-start, its rows are 0 to 7 and the result beat carries rows 0, 2, 4
and 6 in lanes 0 to 3 when all those payload entries are present.

Configuration packets act as barriers. A packet waits until every earlier row
has left, so register writes never change the rules under rows in flight and
an answer never overtakes a result. The barrier alone does not stop a later
result from overtaking an answer: a read's answer can wait for room in the
output stage while the beat behind the read is looked up and retires. The
decoder therefore holds everything behind a read until the output stage has
taken its answer. The lookup ordering model found this case. Refusals,
errors and the absent-map cases
are listed in the interface specification, sections Configuration packets and
Probe stream.


Units
-----

============================  ===============  ==========================================================
unit                          instance         contents
============================  ===============  ==========================================================
reset tree                    ``u_reset``      ``rst_n`` input register, two tree stages, ``port_enable``, ``tree_idle``
configuration decoder         ``u_config``     probe input register and skid, packet decode, barrier,
                                               registers, counters, error flags, payload writes, answers,
                                               merge and BIST start
merge unit                    ``u_merge``      dictionary inputs, staging in four 128x64 register files,
                                               length FIFOs, prefetch, 16-byte comparator and decision,
                                               map builder
lookup                        ``u_lookup``     gearbox (only below 8 lanes), lane stage, crossbar 1 with
                                               bank queues, 8 map banks and their output buffers,
                                               crossbar 2, 8 payload banks, reorder buffer, compactor,
                                               output register
MBIST controller              ``u_mbist``      March C- sequencer and the broadcast test bus
============================  ===============  ==========================================================

Every SRAM sits in a wrapper that holds its BIST collar. The floorplan finds
the macros by these generate blocks: ``u_lookup/map_bank[0..7]`` and
``u_lookup/payload_bank[0..7]`` (fakeram_256x64), and
``u_merge/staging_build[0..1]`` and ``u_merge/staging_probe[0..1]``
(fakeregfile_128x64). In each, the wrapper is ``u_ram`` and the macro itself
``u_ram/u_macro``. Index 0 of a staging pair holds bits 63:0 of the 128-bit
staging word and index 1 bits 127:64.

The sizing parameters are ``LANES`` (6 to 8, planned 8), ``ROB_ROWS`` (16),
``QUEUE_DEPTH`` (8) and ``MAP_OUT_DEPTH`` (3, at least 3). They are set in
one package and no unit takes them as module parameters.


Lookup pipeline
---------------

Latency is counted in clock edges, from the edge that takes the probe beat
into the input register (edge 0) to the edge that transfers its last result
beat. Each stage ends on a register. With no two codes on one bank and
``result_ready`` high, a beat goes through these registers.

=====  ==================================================================
edge   register loaded
=====  ==================================================================
0      probe input register
1      lane stage: rebase, range check, row-slot allocation, bank decode
2      map macro, through crossbar 1's grant and the collar (an empty bank
       queue is bypassed)
3      map output buffer, after entry select
4      payload macro, through crossbar 2's grant and the collar
5      payload result buffer
6      reorder buffer, through the return bus
7      output register, through the head-row select and the compactor
       (``result_valid`` is high in the next cycle)
8      the result beat is transferred
=====  ==================================================================

That is 8 edges against the 11 allowed, so three edges are left for
registers on long crossbar wires if placement asks for them. The collars get
no stage of their own. Release 1.0 had a retire register between the
reorder buffer and the output register and took 9 edges.

Below 8 lanes an input gearbox repacks 8-code beats into rows of ``LANES``
codes. It packs across beats while they keep coming, and sends a partial row
with lane-valid bits when the input is idle for a cycle or the next beat is a
configuration packet (otherwise that row would wait behind the barrier). The
partial row is what sets the cost. Take ``LANES`` = 7 and a lone beat at
edge 0. Codes 0 to 6 form a full row and code 7 a partial one. The gearbox
can only send the partial row once it has seen the idle cycle behind the
beat, and with a register of its own in front of the lane stage the partial
row enters the lane stage at edge 3 and its result leaves at edge 11. We
therefore budget two edges for the gearbox, which makes 11 edges with no
spare, and let the gearbox load the lane stage directly to win one of them
back. The partial row's latency must be measured before ``LANES`` is fixed
below 8. At the planned ``LANES`` = 8 there is no gearbox.

The latency figure (``probe_latency_cycles``) is printed only by the peak
run, on conflict-free beats. Sign-off takes a figure from the workload run
when that run prints it, so the workload run, whose beats do meet on banks,
must not print it.


Addressing
----------

Codes are spread over the banks by their low bits, so consecutive codes go to
different banks.

=============  ============  ===========  ===========  =====================================
table          bank          entry        word         entry format
=============  ============  ===========  ===========  =====================================
code map       ``p[2:0]``    ``p[4:3]``   ``p[12:5]``  ``{match, 3'b0, build_code[11:0]}``
payload        ``b[3:1]``    ``b[0]``     ``b[11:4]``  ``{presence, payload[30:0]}``
=============  ============  ===========  ===========  =====================================

Here ``p`` is the rebased probe code and ``b`` the build code. For example
``p`` = 37 (``100101``) is map bank 5, entry 0, word 1, and ``b`` = 37 is
payload bank 2, entry 1, word 2. A ``PAYLOAD_WRITE`` packet with pair index
``w`` carries build codes ``2w`` and ``2w+1``, which share payload bank
``w[2:0]`` and word ``w[10:3]``, so one packet is one macro write. A result
lane is ``{row[31:0], presence, payload[30:0]}``.


Merge
-----

The merge holds the current entry of each side and makes one decision a
cycle. It compares one 16-byte chunk of both strings, resolves the order
including length (a proper prefix sorts first, bytes compare unsigned) and
takes exactly one action:

* advance the probe side (the probe entry is smaller, or equal to the build
  entry),
* advance the build side (the build entry is smaller),
* or step both sides to their next chunk (the chunks are equal and neither
  string ends).

On equality the probe entry records the build code and the build entry
retires in the next cycle without a compare, because it is then known to be
smaller than the next probe entry. A probe entry that is passed over gets a
no-match entry. When one side advances, the other restarts at chunk 0 of its
current entry, because the new entry shares nothing known with it. Strings of
16 bytes or less thus retire one entry a cycle (an equal pair takes two
cycles for two entries). Longer strings cost one cycle per chunk compared,
and a restart after a late mismatch costs more. Only the short strings have a
rate requirement.

For the example above the merge runs as follows.

=====  =====================  ===========================================
cycle  compare                action
=====  =====================  ===========================================
0      apple, apple           equal: probe 0 gets build 0, probe advances
1      (none)                 build ``apple`` retires
2      banana, cherry         probe smaller: probe 1 no match
3      plum, cherry           build smaller: build ``cherry`` retires
4      plum, plum             equal: probe 2 gets build 2, probe advances
5      (none)                 build ``plum`` retires
6      (build side used up)   probe 3 no match
=====  =====================  ===========================================

Seven entries take seven cycles. Each side's end is tracked by its configured
count. Once the build side is used up, every remaining probe entry retires as
a no-match, one a cycle. If the probe side ends first, the remaining build
entries are read and discarded before the merge is done, so the next job
starts clean. This holds for ``PROBE_SIZE`` = 0 as well, whose merge is done
only after every build entry has been discarded.

The decision loop must close in one cycle, so the comparator never waits for
a staging read. Each side holds its current entry's chunks and the first
chunk of its next entry in registers, which is 5 x 128 = 640 bits a side,
refilled from its staging memory. A staging word is one 16-byte beat, split
over the two register files of the side. A staging entry is freed only when
it retires. Each side's length FIFO holds 32 entries, as many as the 128
staging words hold at the longest length of 64 bytes (128 / 4).

A full-size merge of short strings is 8,192 + 4,096 = 12,288 entries.
Measured over the whole merge at the required 0.99 entries a cycle, it may
take at most 12,288 / 0.99 = 12,412
cycles, which leaves about 124 cycles for start, prefetch, the map builder's
flush and the final discard.


Map builder
-----------

Map entries become known in probe order. The entries of map word ``w`` of
bank ``k`` are ``p`` = 32w + 8e + k for e = 0 to 3, so the word is complete
when entry 32w + 24 + k retires. The builder keeps a 32-entry accumulator and
writes one bank word a cycle as each word completes, which keeps up with one
entry a cycle. At the end of the merge it flushes the partial words of the
last group, at most eight, one a cycle. For example, with 120 probe entries
the last group holds entries 96 to 119, no word of it is complete, and all
eight banks get a partial word in the eight cycles after the last retire.
Entries beyond ``PROBE_SIZE`` are written as no-match and are never read,
because their codes are out of range.

The builder writes only while the map is absent, and lookups run only while
it is valid, so the single-port map banks never see both at once.


Reorder buffer and compactor
----------------------------

Every bank serves its queue oldest first, so results come back out of order
across banks. A row tag (row slot and lane, 4 + 3 bits) travels with each
request and names the reorder-buffer entry that the payload return writes.
An entry is also marked done without a payload read when its code is out of
range (a done-only write from the lane stage) or its map entry is a no-match
(a done-only write from the map stage). A row retires when all its entries
are done. Payload results reach their entries over the return buses of
section Logic area recovery, one for each lane and slot group, so an entry's
payload flops have no write select. The done-only writes still reach every
entry.

A payload queue can be full when a map read returns, and the macro's read
data cannot be held back. Each map bank therefore has an output buffer of
``MAP_OUT_DEPTH`` entries, and crossbar 1 grants a read only when a slot is
free counting the reads in flight. Three slots are enough for one read a
cycle: the slot taken by a grant at edge 2 is freed by crossbar 2's grant at
edge 4 and can be granted again from edge 5, so grants at edges 2, 3 and 4
are covered.

A row slot is allocated at edge 1 and freed when the row leaves at edge 7,
so at the peak of one row a cycle six rows are in flight. The other ten of
the 16 rows absorb bank-queue delays. One row a cycle leaves in order, and
the compactor packs its results to the low lanes of one beat with a count on
the way into the output register. It never holds a result back to fill a
beat, and a row with no result gives no beat. The output register loads
whenever it is empty or its beat is taken, so ``result_ready`` reaches the
retire decision and ``answer_ready``.


Logic area recovery
-------------------

Release 1.0 came to 69,526 logic cells against the estimate of about
50,000. The count by unit (the run record Logic cells by unit) puts 27,505
of them in the reorder buffer. Tracing each of its cells to the flops that it
feeds gives 16,068 cells of write selects for the payload flops and 1,355 of
payload tag decode, because each of the 128 entries can take its 32-bit
result from any of the eight payload banks. The 16:1 head-row select of the
retire register (2,338), the done-only decode of the map stage (1,096) and
the flops stay. The output stage adds 4,079 cells, most of them a 517-bit
skid register and its select in front of a port register that the retire
register already feeds. Release 1.1 changes the payload return, the output
stage and the payload queues, and keeps every port, packet, register, the
probe order, the one-cycle merge decision, the 20 macros and the BIST
read-back as they are.

Payload return by lane and slot group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A result is written into exactly one reorder entry, row slot ``s`` and lane
``l``. We give the reorder buffer 32 return buses, one for each lane and
slot group, where the slot group is ``s[1:0]``. Bus (``l``, ``g``) serves
the four entries of lane ``l`` in slots ``g``, ``g + 4``, ``g + 8`` and
``g + 12``, and carries at most one result a cycle: a valid bit, ``s[3:2]``,
the presence bit and the 31-bit payload. An entry's payload flops load
straight from their bus under the entry's clock gate, so the write select of
each bit disappears. For example, the result for slot 6, lane 3 travels on
bus (3, 2) with ``s[3:2]`` = 1.

Each payload bank's result register becomes a two-entry result buffer.
Every cycle each bus takes the oldest of the buffer heads that name it, and
a head that is not taken waits in its buffer. Age is the row slot counted
from the reorder head, ``(s - head) mod 16``. Heads on one bus have the same
lane and different slots, so two ages never tie. A bank grants a read only
if its buffer will hold at most one result at the end of the cycle, counting
the head that leaves now and the read in flight
(``count - taken + in_flight <= 1``). The read granted now lands one cycle
later, when the next take may be 0, so the buffer never holds more than
two, and the rule is tight: allowing two would let it reach three. At full
rate (one in, one out, one in flight) it still grants every cycle.

A result waits when an older result of another bank names the same bus in
the same cycle, and behind its own bank's buffer head, and a read waits for
its bank's credit. Results always drain into their own entries whatever
``result_ready`` does, so the oldest row's result never waits for good. The
results of one row name eight different lanes, so conflict-free beats never
wait, and the latency at the peak is unchanged by the buses. Done-only
writes from the lane and map stages keep their own one-bit ports into every
entry.

The grant now depends on this cycle's take, which comes from the age
comparison of all eight buffer heads. A payload queue's offered room used to
count its head leaving in this cycle, so the take reached crossbar 2's
accept and the map output buffers' pops, which was already the block's
longest path. The payload queues therefore offer only the room of their
stored entries, ``QUEUE_DEPTH - occupancy``. The cycle model already counts
room that way, and the testbench's workload keeps its rate. The map queues
keep counting a leaving head, because their room goes only to the lane
stage's whole-row check, where one entry less costs 2% of the workload's
rate.

The committed cycle model (``python3 model/lookup_cycles.py --lane-return``)
gives the rates below on uniform codes at 8 lanes, 16 rows and queues of 8
(12,000 cycles, seed 1, every code matching, which is the most payload
traffic). One bus per lane would cost far too much, because each lane is
busy in four of five cycles at full rate. Four slot groups with
oldest-first buses lose 1% against the free write of Release 1.0, and the
testbench's workload has run 6% above the model so far. Two slot groups
would save about 2,200 more cells, but the model's 6.13 leaves too little
above the required 6.0.

===================================  ===================
payload return                       codes a cycle
===================================  ===================
any bank into any entry (1.0)        6.42
one bus a lane                       5.25
two slot groups, oldest first        6.13
four slot groups, lowest bank first  6.17
four slot groups, oldest first       6.35
===================================  ===================

Output stage without skid and retire registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retire register and the port register are two registers in a row, and
the skid register beside the port register exists only so that
``result_ready`` loads nothing but the port stage. We drop the skid and the
retire register. The reorder head row then goes through the compactor
straight into the port register, which loads whenever it is empty or its
beat is taken (``~result_valid | result_ready``). Answers enter the port
register when no row retires, as before. ``result_ready`` now also reaches
the retire decision of the reorder buffer and ``answer_ready``, which loads
the decoder's answer register. Both are paths of a few gates inside the
590 ps that the port's budget leaves. The head row is gated by its
completion, so the compactor's lanes are all zero when no row is offered,
and an answer needs only an OR into lane 0 instead of a 512-bit select.

The compactor now selects only the 3-bit source lane of each beat lane and
adds it to the row number behind the select, instead of selecting eight
32-bit row numbers. The head-row select and the compactor are one stage
now, and the trial synthesis puts them at 130 ps of slack with ideal
clocks.

A probe beat's last result then leaves one edge earlier, at edge 8 on
conflict-free beats. The reorder buffer keeps the rows that the skid and
the retire register held, so back-pressure reaches ``probe_ready`` a little
sooner and no result is lost or reordered. At most one result beat waits in
the output stage instead of two. The port register holds a beat under
back-pressure exactly as before.

Payload queues take three requests a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A payload queue can take a request from each of the eight map output
buffers in one cycle, so each of its entries selects among eight ports. Its
bank serves one request a cycle, and the map output buffers already hold the
requests that are not taken. A payload queue now takes the three oldest
requests a cycle at most. They first go to three push lanes by rank, and
each entry selects among the three lanes. The others stay at the head of
their map output buffers and enter in a later cycle, so requests that reach
crossbar 2 together still enter oldest row first, then lower lane. The cycle model
gives 6.35 codes a cycle with three pushes and 6.29 with two, against 6.35
with eight. The map queues keep eight pushes, because the lane stage moves
whole rows.

Expected count
~~~~~~~~~~~~~~

The figures below are the flat synthesis counts of the commits that made
each change, in the order of the sections above.

=========================================  ===========
step                                       logic cells
=========================================  ===========
Release 1.0                                69,526
payload return by lane and slot group      58,206
output stage and compactor                 55,801
payload queues take three a cycle          54,279
=========================================  ===========

That is under the 56,000 that this release must reach. ``LANES``,
``ROB_ROWS`` and ``QUEUE_DEPTH`` stay at 8, 16 and 8.

Several other changes were weighed and not taken:

* Two slot groups instead of four would save about 2,200 cells, but the
  cycle model gives 6.13 codes a cycle, too close to 6.0.
* Twelve reorder rows would save about 3,000 cells, but the testbench's
  workload fell to 6.67 codes a cycle in a trial, near the 6.6 that this
  release keeps.
* A limit of three pushes on the map queues would need a lane stage that
  moves rows in parts, because a row with more than three codes on one bank
  could never leave.
* One small queue for each pair of map and payload bank, instead of one
  payload queue a bank, needs two entries a pair to keep the rate (5.93
  codes a cycle with one), and so would save only about 2,000 cells.
* Letting a payload macro hold its read data while the return bus is busy
  would save the second result-buffer entry, but the macro's output is not
  defined after a cycle without a read, and the macro models make it
  unknown.

What is left is mostly the sixteen bank queues (11,850 cells), the merge
unit's chunk registers, which the one-cycle decision needs, and the flops
of the reorder buffer.

Memory test
-----------

One controller (``u_mbist``) runs March C- on all 20 macros in parallel over
a broadcast bus (select, clear, write, read, an 8-bit address, data and
expected value). March C- has 10 operations a word, one a cycle, so a run
takes 10 x 256 = 2,560 operation cycles plus a few cycles of pipeline,
against the limit of 29,999. The 128-word register files take part while
address bit 7 is 0 and are idle while it is set. Otherwise word 128 would
alias word 0 and a good macro would fail.

Each collar is a mux on the macro inputs, a 64-bit compare on the outputs
and a sticky fail flag, all placed next to its macro. The collar select comes
from one register in the controller. A ``BIST_START`` packet is a barrier
like any other, marks the map absent and sets ``PAYLOAD_LOST``, because
March C- leaves every word at zero. The sequence and the fail-flag order are
given in the interface specification, section Memory test.


Scan
----

Every flop is on one of 16 chains of at most 1,250 flops, with the ports on
the west edge. At our estimate of 12,700 registers a chain holds about 12,700
/ 16 = 794 flops. Plain flops are swapped to SDFH cells after the floorplan,
and the chains are stitched by location after the first global placement.
ASAP7's SDFH has only a QN output, so every scan stage inverts. The chain and
collar map records each chain's order so that the test program can follow the
inversions. ``scan_en`` gets its own buffer tree and is also the test enable
of every clock gate. Shift runs at 100 MHz.

The swap grows each flop from 1.08 um to 1.35 um wide on a 0.27 um row,
which is 0.073 um2 a flop and about 930 um2 at 12,700 flops. Sized before the
swap, the trial core would move from 56% to 58% utilization, so the outline
is fixed from the measured area of the first full pass.


Clock, reset and modes
----------------------

Clock
~~~~~

There is one clock, ``clk`` at 1.0 ns (1.25 ns up to Release 1.5, section
1,000 MHz grade), and no asynchronous input. Clock gates
are ASAP7 ICG cells behind a wrapper with the test enable on ``scan_en``.
Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 35 ps uncertainty,
hold at SS and FF with 10 ps. The SRAM views are typical only, so the
constraints derate their delays and their setup and hold checks by 10%, and
every figure that rests on them is an estimate. At SS this makes the macro's
clock-to-output 218 x 1.1 = 240 ps and its setup 50 x 1.1 = 55 ps.

Macro clock and hold
~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold on every input at every corner, and the collars
sit on those pins. With the 10% check derate that is 55 ps. We clock the
macros early instead of padding every pin. Their clock pins are taken off the
register tree before clock tree synthesis and hung on an earlier tap, at
least 25 ps ahead of the registers that drive them at FF. Tree delays shrink
at FF to roughly 0.575 of their SS value (an offset of 40 ps at SS is only
about 23 ps at FF), so the offset is stated at FF and comes to about
25 / 0.575 = 45 ps at SS.

=====================================================  =======  =======
hold at a macro input (ps)                             FF       SS
=====================================================  =======  =======
macro hold requirement, 50 x 1.1                       55       55
hold uncertainty                                       10       10
early tap offset                                       25       45
least delay from launching clock pin to macro pin      40       20
=====================================================  =======  =======

The least delay is the requirement plus the uncertainty minus the offset.
The design review (finding DR-18) puts the shortest paths, a register's
clock-to-Q and the collar mux, at about 39 to 44 ps at FF. At the minimum
offset that leaves -1 to 4 ps, so some inputs will need a hold buffer and the
channels keep room for one an input. Setup pays for the offset on the write
side and gains it on the read side.

==============================================  ===========================  ========
setup at SS at 1.25 ns (ps)                     arithmetic                   budget
==============================================  ===========================  ========
register to macro input (grant, collar, wires)  1,250 - 35 - 55 - 45         1,115
macro output to register (entry select, wires)  1,250 - 35 - 240 + 45        1,020
==============================================  ===========================  ========

The read side has no hold concern, since the macro's clock-to-output is
still 218 x 0.9 = 196 ps with the early derate. The budgets at 1.0 ns are
in section 1,000 MHz grade.

Hold repair margin
~~~~~~~~~~~~~~~~~~

Hold is repaired at SS and FF to a margin of 15 ps above the 10 ps
uncertainty. Release 1.0 used 5 ps, which left +5.9 ps at FF on scan links,
and flat timing at the chip can read a few ps worse than the block alone (the
integration test read +5.6 ps at a chip register). With the logic recovery
of Release 1.1 the core has room for the delay cells. Most of them sit on
scan links, where a flop's output drives the next flop's scan input
directly. On the Release 1.1 netlist the margin of 15 ps took about 8,600
delay cells against 2,200 at 5 ps, 0.6 points of utilization, and left setup
unchanged. In the derivative outline of Release 1.2 the scan links reach
further instead (section Derivative floorplan, Area budget), which kept the
margin at about 4,500 delay cells.

Fanout
~~~~~~

Every net drives at most 32 loads, set in the constraints and judged by
sign-off. A load pin takes about 0.6 fF and its wire about 0.35 fF, so 32
loads come to about 30 fF, two thirds of the 46 fF that the x1 cells, the
weakest that repair may use, can drive at SS, and a sixth of a BUFx4's
184 fF. Wider nets become buffer trees with their buffers near their loads.
The limit binds the clock tree's leaves too. Synthesis is not given the
limit, because it split wide nets with pairs of inverters, which count as
logic (547 cells). The layout's repair builds the trees instead.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered once at the west
edge and fanned out through two register stages, the last of which has one
register for each unit, so the logic resets three edges after the first low
sample. Only control state is reset (valids, pointers, counters, state
machines), and wide data registers are not. No flop has an asynchronous
reset, because no ASAP7 scan flop has one.

The handshake outputs (``bdict_ready``, ``pdict_ready``, ``probe_ready``,
``result_valid``) load ``port_enable`` AND their next value. ``port_enable``
is high only when the raw ``rst_n``, its input register and both tree stages
are all released. The raw port is in the term, so the ready registers go low
at the first edge that samples ``rst_n`` low, and they stay low until the
whole tree has released. No port can take a transfer while the logic behind
it is still to be reset.

One cycle of reset is enough. The input register and the tree stages are
plain registers in a row, so a single low sample at edge R travels through
them as a full one-cycle pulse, and every unit clears its control state at
edge R+3. With the valids cleared, nothing left in the pipeline's data
registers can act. ``port_enable`` holds the handshakes low from edge R until
the pulse has left the tree. The port timing is given in the interface
specification, section Reset.

A packet that the probe port takes at edge R lands in the input register,
because ``probe_ready`` only falls there, and the decoder would act on it in
the next cycle, before the units reset. A payload write would then reach
the payload table, which a reset must leave alone. The tree therefore also
gives the decoder ``tree_idle``, the term of ``port_enable`` without the raw
port, and the decoder acts on a packet only while it is high. A packet
taken at edge R thus waits in the input register until the reset clears it.
Keeping the raw port out of that term leaves ``rst_n``'s input budget on the
ready registers alone. Beats need no such hold, because a beat writes no
memory and the reset clears whatever it starts.

Modes
~~~~~

=======  ========  ================================  =================================================
mode     period    held                              timed
=======  ========  ================================  =================================================
func     1.0 ns    ``scan_en`` = 0                   every functional path, the collar select and every
                                                     path behind it
mbist    1.0 ns    ``scan_en`` = 0, collar select    controller, test bus, collars and macros at speed
                   at BIST by case analysis
shift    10 ns     ``scan_en`` = 1                   scan chains from ``scan_in`` to ``scan_out``
=======  ========  ================================  =================================================

The collar select changes at speed when a packet starts BIST, so it is timed
in func and held only in mbist. From Release 2.1 the same die is also
signed off as the 800 MHz part, with func and mbist at 1.25 ns. The
constraints take the period from one variable, ``clock_grade`` (1000 by
default, 800 in that part's sign-off configuration), so both parts read the
same files.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.8:1, long east to west. The first trial
is sized from the macro area and the estimated cell area at 56% utilization.

======================================  =====================================  ===========
item                                    arithmetic                             result
======================================  =====================================  ===========
256x64 macros                           16 x 16.72 x 42.0 um                   11,236 um2
128x64 macros                           4 x 8.36 x 33.6 um                     1,124 um2
all macros                                                                     12,360 um2
standard cells, scan flops included     estimate                               11,000 um2
core at 56%                             (12,360 + 11,000) / 0.56               41,700 um2
core width at 1.8:1                     sqrt(1.8 x 41,700)                     274 um
core height                             274 / 1.8                              152 um
trial core                              274 x 152                              41,648 um2
row area outside the macros             41,648 - 12,360                        29,288 um2
cell density in those rows              11,000 / 29,288                        38%
======================================  =====================================  ===========

The outline is fixed at RTL freeze from the measured area of the first full
pass (scan flops, clock tree and repair included) and is never enlarged.
That pass gave 13,002 um2 of cells, and at 56% utilization with the
macros the outline came to 285.282 x 158.76 um, or 45,291 um2 with the die
equal to the core. The limits held the die area to at most 45,292 um2 as
a goal of every sign-off run of Releases 1.0 and 1.1. Release 1.2 takes a
smaller outline from the final area of Release 1.1 (section Derivative
floorplan), and the limits now hold it to at most 41,022 um2.

Macro walls
~~~~~~~~~~~

The macros form two walls, one flush with the north edge and one with the
south edge, both starting at the west edge, with the lane pipeline in the
band between them. The fakeram pins are all on one vertical edge on M4, so
the macros stand in mirrored pairs whose pin edges face a shared channel, and
neighbouring pairs meet back to back. A channel must be at least 15 um wide,
and its rows must stay 14 um wide inside the 1.08 um macro halos or they get
no taps. The layout therefore uses 16.2 um (16.2 - 2 x 1.08 = 14.04).

===========================  ====================================  ====================================
west to east                 north wall                            south wall
===========================  ====================================  ====================================
staging pair                 ``staging_build[0..1]``               ``staging_probe[0..1]``
map pair                     ``map_bank[0..1]``                    ``map_bank[4..5]``
map pair                     ``map_bank[2..3]``                    ``map_bank[6..7]``
payload pair                 ``payload_bank[0..1]``                ``payload_bank[4..5]``
payload pair                 ``payload_bank[2..3]``                ``payload_bank[6..7]``
orientation, west and east   R180 and MX                           MY and R0
===========================  ====================================  ====================================

Banks are used evenly by the low code bits, so the assignment only orders the
buses. The north wall is the south wall turned top to bottom, so that on both
walls the address, enable and clock pins sit at the channel's mouth, beside
the bank queues in the band.

==========================================  =================================  =========
size                                        arithmetic                         result
==========================================  =================================  =========
staging pair with its channel               2 x 8.36 + 16.2                    32.9 um
map or payload pair with its channel        2 x 16.72 + 16.2                   49.6 um
wall length                                 32.9 + 4 x 49.6                    231.5 um
core width left at the east end             274 - 231.5                        42.5 um
band between the walls                      152 - 2 x 42                       68 um
pin escapes in a map or payload channel     2 x 139                            278
pin escapes in a staging channel            2 x 210                            420
==========================================  =================================  =========

A channel holds only its two macros' collars, output buffers and hold cells,
about 15% of its rows. The bank queues sit in the band at the channel's
mouth, because the channel's rows also carry the pin escapes. The staging
channel carries more pins, but 128 of its 420 are write-mask pins tied high,
so its tie cells stay in the channel too.

Data flow and pins
~~~~~~~~~~~~~~~~~~

Data flows west to east. The inputs, the configuration decoder and the merge
sit at the west end of the band, between the staging pairs. Crossbar 1 spans
the map pairs, crossbar 2 the middle, and the reorder buffer and compactor
the east end beside the result pins. The crossbar buses run over the macros
on M5 to M7. The reorder buffer does not fit in the east end alone, so it
also takes the east part of the band. Its share of the cells is about
23,000 / 56,000 of 11,000 um2, or 4,500 um2, which needs 7,500 um2 of rows
even at 60% density, against 42.5 x 152 = 6,460 um2 east of the walls.

The west pins sit in the band between the staging macros, which are 33.6 um
tall, and the result pins span almost the whole east edge. Pins use M4 and
M6.

====  ============================  ======================  ======  ==========
edge  pins                          um from the south edge  count   M4 tracks
====  ============================  ======================  ======  ==========
west  ``bdict_*``                   93 to 115               136     458
west  ``probe_*``, ``clk``,         66 to 93                133     562
      ``rst_n``
west  ``scan_*``                    58 to 66                33      166
west  ``pdict_*``                   37 to 58                136     437
east  ``result_*``                  8 to 144                519     2,833
====  ============================  ======================  ======  ==========

Every range has at least three M4 tracks a pin before M6 is counted.


Power grid
----------

================  ===========  ==================================================
layer             direction    use
================  ===========  ==================================================
M1, M2            along rows   follow-pin rails
M5                vertical     0.12 um straps at 5.4 um a net over the cells
M5 over macros    vertical     0.12 um straps at 1.08 um a net, landing on the
                               macros' M4 supply pins
M6                horizontal   0.288 um straps at 5.4 um a net
M7                vertical     only the pads of the via stacks from M5 to M8
M8                horizontal   1.6 um straps at 5.4 um a net
M9                vertical     1.6 um straps at 5.4 um a net, with the power pins
================  ===========  ==================================================

Signals stop at M7 and use M7 everywhere except at the stack pads. M8 and
M9 carry no signals, so their straps are as close as the 1 um spacing rule
allows. The via stacks from M5 to M8 have 4 rows of cuts, because their M6
pads may be at most 0.64 um tall, and every M6 pair lies in a gap between
M8 straps so that those pads stay clear of it.

The block is fed from the bumps above it. We assume a copper micro-bump
array of 40 um pitch, as used to mount 7 nm class dies on an interposer
(40 to 55 um), with 20 um pads. Over the core every bump is a supply bump,
and VDD and VSS alternate in a checkerboard. The array is centred on the
die with a VDD bump in the middle, and each pad feeds the M9 straps of its
rail along the whole chord that it covers. ``scripts/power_sources.py``
writes these feed points from the routed DEF into
``signoff/power_sources.toml`` (``make power-sources``). The phase of the
array against the block is not known. Sign-off analyses the centred array,
and the same analysis with the array moved by half a pitch in x, in y or in
both gave at most 2.6% of drop.

The static drop limit is 3% of the supply on each rail, VDD and VSS alike.
We take the supply as 0.7 V, the voltage at which the PDK's typical
libraries are characterized (the SS libraries state 0.63 V and the FF
libraries 0.77 V). The static drop is analysed at the typical corner, so the
budget is 3% x 0.7 V = 21 mV on each rail. For the drop every macro is
counted as active, which also covers BIST.

=========================  ================  ===========
macro load                 arithmetic        result
=========================  ================  ===========
256x64 macros              16 x 4 mW         64 mW
128x64 macros              4 x 3 mW          12 mW
all macros                                   76 mW
macro current at 0.7 V     76 mW / 0.7 V     109 mA
=========================  ================  ===========

The macro powers are estimates. The standard cells add the power of the
workload run's activity. The worst drop is at the 128x64 staging macros in
the west corners, which draw the most current for their area and have
bumps on one side only.


Derivative floorplan
--------------------

Release 1.2 lays the RTL of Release 1.1 out in the outline that Release
1.1's measured area gives at 56%, so the die shrinks by 9.4%. The walls,
channels, pin sides, power grid and clock structure stay as in section
Floorplan. This section gives what moves and why the smaller band still
routes.

Outline
~~~~~~~

The Release 1.1 layout (commit 2e14288) holds 10,427.3 um2 of standard
cells, 180.6 um2 of tap cells and 12,359.4 um2 of macros. The row count is
kept 4 more than a multiple of 8, as the walls' pins need.

==========================================  ========================================  =============
item                                        arithmetic                                result
==========================================  ========================================  =============
core at 56%                                 (10,607.9 + 12,359.4) / 0.56              41,013 um2
height at 1.8:1                             sqrt(41,013 / 1.8)                        150.95 um
rows, 4 more than a multiple of 8           8 x round((559.1 - 4) / 8) + 4            556
core height                                 556 x 0.27                                150.12 um
sites                                       ceil(41,013 / 150.12 / 0.054)             5,060
core width                                  5,060 x 0.054                             273.24 um
die and core                                273.24 x 150.12                           41,018.8 um2
==========================================  ========================================  =============

The die is 5.8 um2 over 41,013, less than one column of sites (8.1 um2),
and under the limit of 41,022 um2.

Area budget
~~~~~~~~~~~

At 56% the core holds 22,970.5 um2 of cells, taps and macros. The outline
takes 5,673 taps and end caps (165.4 um2) against 6,193, so the standard
cells may take 10,445.7 um2, 18 um2 more than at Release 1.1. The first
routed trial took 10,467.3 um2, 56.05% of the core, so closure had to win
area back. Two things cost area that Release 1.1 did not pay:

* The fanout limit of 32 loads (section Clock, reset and modes) adds about
  120 buffers and 160 hold cells, 37 um2. Synthesis does not see the
  limit, because there it split nets with pairs of inverters, 547 more
  logic cells.
* The higher setup target on global routes (section Setup at SS below)
  adds about 25 um2.

Most of the hold delay cells sit on scan links, from one flop's ``QN`` to
the next flop's ``SI``. At FF a scan flop's ``QN`` falls fast into a light
load, about 28 ps into 0.7 fF, and a link between two abutting flops on one
clock leaf then meets the 15 ps hold margin with 13 to 16 ps. Every link
under it gets a delay cell of 12 ps or more and 0.06 um2. The fall delay
grows by about 4 ps for each fF at that load, so a few um of wire do the
same job. After the clock tree, when the chains are taken leaf by leaf,
each flop's link now goes to the nearest flop of its leaf that lies at
least as far away as the flop needs to reach 2.2 fF on ``QN``, counting
0.6 fF for each other load pin and 0.17 fF for each um of wire. A flop with
one other load reaches 5.9 um, one with two 2.4 um, and one with three or
more takes the nearest flop. The trial runs gave:

==============================================  ===========  ============  ===========
scan link                                       hold cells   cell area     utilization
==============================================  ===========  ============  ===========
nearest flop of the leaf (as Release 1.1)       8,045        10,467.3 um2  56.05%
reach to 1.5 fF                                 7,156        10,434.1 um2  55.97%
reach to 2.2 fF                                 4,527        10,290.0 um2  55.62%
==============================================  ===========  ============  ===========

The longer links add about 32 mm to the 617 mm of wire of Release 1.1. The
final layout holds 10,265.0 um2 of cells, 55.6% of the core, 162 um2 less
than Release 1.1 although it pays for the fanout limit and the setup
target (run record of Release 1.2).

Macro walls and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The walls are unchanged, 231.48 um long from the west edge, with the same
channels of 16.2 um and the same orientations. Only the north wall moves
down, with the north edge.

==========================================  ========================  ==========  ==========
item                                        arithmetic                1.1         1.2
==========================================  ========================  ==========  ==========
south edge of the north wall                core height - 42.0        116.76 um   108.12 um
band between the walls                      core height - 2 x 42.0    74.76 um    66.12 um
band between the staging macros             core height - 2 x 33.6    91.56 um    82.92 um
room east of the walls                      core width - 231.48       53.80 um    41.76 um
rows east of the walls, halo off            (room - 1.08) x height    8,370 um2   6,104 um2
==========================================  ========================  ==========  ==========

The reorder buffer, the compactor and the output stage took 3,353 um2 after
synthesis, about 4,200 um2 with the block's average growth of 26% from
synthesis to layout, in the east
room and the east end of the band. In the east room of Release 1.2 they
would fill 69% of the rows, so they again reach into the band west to about the
last payload channel (x = 198.6 to 214.8 um), where the return buses come
from. The room east of the walls north and south of the band, which
Release 1.1 left almost empty, now holds their outer entries. The channel
members (collars, map output buffers, payload result registers) and the
channel net limit stay as they are.

Pins
~~~~

The west pins lie between the staging macros, whose edges are now 33.6 and
116.52 um from the south edge. The ranges move 1 um south so that they stay
centred on the band and keep clear of the north macro's halo. The result
pins end 2 um lower with the shorter east edge.

====  ============================  ======================  ======  ==========
edge  pins                          um from the south edge  count   M4 tracks
====  ============================  ======================  ======  ==========
west  ``bdict_*``                   92 to 114               136     458
west  ``probe_*``, ``clk``,         65 to 92                133     562
      ``rst_n``
west  ``scan_*``                    57 to 65                33      166
west  ``pdict_*``                   36 to 57                136     437
east  ``result_*``                  8 to 142                519     2,791
====  ============================  ======================  ======  ==========

Every range still has at least three M4 tracks a pin.

Routing demand in the band
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buses run west to east along the band. Crossbar 1 carries 8 lane
requests of 18 bits (an 8-bit word, a 2-bit entry, a 7-bit tag and a valid)
from the lane stage at the west end to every map queue, crossbar 2 carries
8 requests of 17 bits from the map output buffers to every payload queue,
and the 32 return buses carry 35 bits each (a valid, two slot bits, the
presence bit and the 31-bit payload) from the payload result buffers to
the reorder buffer, 1,120 wires. We counted the routed wires of the Release
1.1 layout that cross a north-south line in the band, on the horizontal
layers (M2, M4, M6), and the same lines of the derivative once it was
routed. The vertical layers (M3, M5, M7) carry the pin escapes out of the
channels and the bus taps, and are not counted.

=============  ===================  =================  =================
line (x, um)   over                 1.1: M2, M4, M6    1.2: M2, M4, M6
=============  ===================  =================  =================
74             map bank 1           353, 499, 218      367, 534, 275
157            payload channel 0/1  475, 486, 283      484, 502, 316
223            payload bank 3       390, 859, 574      404, 777, 537
231            east end of walls    425, 884, 617      485, 871, 559
240            east room            409, 854, 549      356, 815, 525
=============  ===================  =================  =================

The band's horizontal tracks follow from the pitches (M2 six free tracks a
0.27 um row, M4 0.048 um, M6 0.064 um). On M6 the supply straps and the pads
of the via stacks under the M8 straps block 28% of the tracks over any
5.4 um, and the router keeps a quarter of each layer back.

================  ===============  ===============  ==============================
layer             tracks, 1.1      tracks, 1.2      worst line of 1.1 at 1.2,
                  (74.76 um)       (66.12 um)       share of the three quarters
================  ===============  ===============  ==============================
M2                1,661            1,469            43% (x = 157)
M4                1,557            1,377            86% (x = 231)
M6                841              744              111% (x = 231)
all three         4,059            3,590            72% (x = 231)
================  ===============  ===============  ==============================

M4 and M6 are the layers to watch at the east end of the walls, where the
return buses meet the reorder buffer. The router moves wires from there to
M2, which stays under half used, and the reorder buffer's spread into the
room north and south of the band adds paths around the line: at x = 240,
where Release 1.1 had 239 wires outside the band, the derivative has 880.
At Release 1.1 the global route ended with 47 gcell edges over the adjusted
capacity, all of them with free tracks. The derivative ended with 72, all
with free tracks, and detailed routing had no violation.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches, so the straps only get
fewer: about 50 M9 straps a net where the larger outline had 52 and 53.
The assumed 40 um micro-bump array stays centred on the die. Both outlines
cover the same 7 x 5 bump positions, so the block still has 17 VDD and 18
VSS bumps, but the outer bumps overhang the die more. The west column of
bumps is now 16.6 um from the west edge (22.6 um before), closer to the
staging macros, which set the drop. The bumps are as many, but the
outer rows overlap the die by only 5.06 um, so their pads feed fewer
points: 386 on VDD and 351 on VSS, against 448 and 440. A drop run on the
grid with the macros' power alone rose by 17% on VSS, so we expect about
1.7% there, still under 3%. ``make power-sources`` writes the feed points
again from the routed DEF.

Clock entry
~~~~~~~~~~~

``clk`` stays on the west edge inside the probe range, with the root
buffer next to it. The register tree, the early macro taps at every
channel mouth (25 ps ahead at FF) and the skew bound of 25 ps are as
before. The tree is 12 um shorter east to west and 9 um shorter north to
south, but the fanout limit now binds its leaves to 32 registers, where
Release 1.1 had up to 49. Section Clock tree of the run record of Release
1.2 gives the figures of both releases. The smallest macro tap offset at FF
came down to about 26 ps in the trials, and the clock stage stops on one
under 25 ps.

Scan and hold
~~~~~~~~~~~~~

Scan keeps 16 chains of at most 1,250 flops, stitched by location after
the first global placement and reordered by clock leaf after the tree, now
with the link reach of section Area budget. A new layout gives a new order,
so the chain and collar map must be committed again from the build, and
so must the sign-off record, the supply feed points and the pin positions
and clock arrivals of the integration notes. The hold repair margin
(15 ps) and the minimum output delay (-30 ps) stay, so the outputs and the
chip's registers keep their hold.

Setup at SS
~~~~~~~~~~~

Release 1.0 signed off with 103.7 ps of setup at SS, and the derivative
must not have less. With the repair aiming at 10 ps, the trials read 100.6
and 98.5 ps in sign-off, on two paths that the smaller die made longer.

* The reorder buffer's row count (``rows``) sits with the lane stage, which
  reads it, and takes the retire decision from ``result_ready`` at the east
  edge, 130 um away. The paths that the count launches have over 500 ps to
  spare, so its five flops get a clock buffer of their own behind their
  leaf (``late_clock_registers`` in the settings). They capture about 20 ps
  later at SS, and the port path from ``result_ready`` left the list of
  the worst.
* The remaining worst paths (``bdict_valid`` into the build side's entry
  count, the bank queues' occupancy) vary by 10 to 15 ps from one
  placement to the next. Setup repair on global routes therefore aims at
  60 ps instead of 10 ps. Sign-off reads 5 to 12 ps more than the router's
  estimates on them. The repair at the clock tree, on placement estimates
  that are far too pessimistic at the macro pins, keeps aiming at 10 ps.


ECO 1: probe stall counter
--------------------------

This section records Release 1.3. Release 1.4 takes the change into the
RTL (section Spare cells), and the ECO's patch, steps, configuration and
frozen table are kept at commit 324a44a, where ``make signoff`` still
builds and signs off Release 1.3 with the lock of that release.

Release 1.3 adds one register to Release 1.2, ``PROBE_STALL_COUNT`` at
address 0x10 (interface specification, section Registers), as a functional
ECO on Release 1.2's routed database. The counter goes up at every edge at
which ``probe_valid`` is high and ``probe_ready`` low, and a read of 0x10 is
no longer refused. Outline, pins, placed cells, clock tree and the M8 and M9
grid stay as Release 1.2 left them. Only new cells are placed, into free
sites, and only nets whose pins change are routed again.

The patch
~~~~~~~~~

``eco/eco1.patch`` holds the change of the RTL (``mje_pkg``: the address;
``mje_config``: the counter, its read and the readable address), of the
reference model (the register, with the stalled edges added by the caller,
since the model has no clock) and a testbench file of its own,
``tb/troyes_mje_tb_stall.sv``. The testbench runs on the main harness from
a top of its own and keeps its own count of stalled edges at the ports
(run ``stall_count``). ``make eco1-source``
applies it to a copy of ``rtl/``, ``model/``, ``tb/`` and ``constraints/``
in ``build/eco1/src``, so the sources of Release 1.2 and its build stay as
they are. The patched copy is synthesized with the release script
(``make eco1-synth``). It gives 54,532 logic cells, 253 more than Release
1.2's 54,279, and 12,861 flops.

Which registers change
~~~~~~~~~~~~~~~~~~~~~~

Both synthesis runs optimise the whole block, so the gates of the two
netlists differ far beyond the change, and the changed registers are taken
from the RTL instead (``eco/registers.txt``). A read of 0x10 used to be
refused, which set ``BAD_PACKET``, counted in ``REFUSED_COUNT`` and answered
0. The refusal of a read reaches nothing else, since every other use of the
accept term is qualified by another opcode. So the ECO changes
``answer_data[31:0]``, ``errors[4]`` and ``refused_count[31:0]`` (65 flops)
and adds the 32 flops of ``probe_stall_count``. An equivalence run of
Release 1.2's netlist against the patched RTL found ``errors[4]`` and the 32
refusal count bits different and left the answer bits undecided, and the
final netlist must prove equal to the patched RTL, which would show any
register missed here.

The cone
~~~~~~~~

``scripts/eco_cone.py`` follows each changed and new register's data input
back through the patched netlist to register, clock gate and macro outputs
and ports, whose names both netlists share. The cones hold 517 gates, and
the old cones that they replace 382:

==================================  =====  =======
kind                                cone   removed
==================================  =====  =======
inverters                           111    105
buffers                             2      21
AO and OA complex gates             193    152
AOI and OAI                         20     9
AND, OR, NAND, NOR (2 to 5 inputs)  188    94
XOR2                                3      1
total                               517    382
==================================  =====  =======

They read 355 nets of the start, and the 32 outputs of the new counter:
32 bits each of the six counters and ``answer_data``, 44 bits of the probe
head register, the sizes, code base,
error flags, fail flags, ``probe_ready``, ``probe_valid`` (after its input
buffer) and a few status registers. ``eco/cone.tcl`` creates the gates and
the 32 flops (as ``SDFHx1``, the scan twin of the synthesized ``DFFHQNx1``),
connects them and moves the 65 changed registers' data pins onto the new
cones. It then removes every gate whose outputs no longer drive anything,
starting from the 65 data nets that were let go. That takes out the old read
multiplexer of the answer, the old refusal decode and the old increment of
``REFUSED_COUNT``, 382 cells (last column above; the buffers were left by
the layout's repair). Registers, clock gates and macros are never removed.

Placement
~~~~~~~~~

``eco/place.tcl`` takes the fill out, sets every start cell ``LOCKED`` and
seeds each new cell at the mean of the centres of its nets, repeated 40
times so that a chain of new gates spreads evenly between its fixed ends.
A net counts once whatever its size, so a gate settles along its path and
not among the loads of a wide input. The legalizer then moves only the new
cells, and is asked to keep each within ``eco_max_displacement`` (20 um)
of its seed. The counters and the
answer register sit in the band between the macro walls and east of their
end at x = 231.5 um, from x = 120 to 260 um. The start uses 46% of the area
between x = 100 and 260 um and y = 40 and 80 um, so free sites are near.

Each of the 355 start nets that the new cones read gets a buffer
(``BUFx2``) beside its driver, which then drives the new loads. Without
them the new gates hung their wire on the start's flops: a trial without
isolation read ``DICT_ERROR_COUNT``'s own increment at +75 ps after
routing (+160 ps in Release 1.2), because ``dict_error_count[0]``, an
``SDFHx1`` that the ECO may not resize, drove the new answer multiplexer
130 um away. With the buffers the start's paths see one buffer input more
and none of the new wire. In the closing run the legalizer moved no cell more than 21.7 um, a little over the limit it was given.

Scan, clock and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop is hung on the nearest clock leaf that is free-running (only
buffers between it and ``clk``, and only scan flops on it) and has fewer
than 32 sinks, so the fanout limit holds and no clock buffer is added. The
counter runs free like its neighbours. ``scan_en`` comes from the nearest
net of the scan-enable tree with room. The flop then goes into its chain
just ahead of the nearest flop on the same leaf, so its links stay inside
the leaf as the chain order of Release 1.2 intends. In the trials the flops
joined 13 leaves in the band, and the chains grew from 801 to 802 flops to
801 to 810, under the limit of 1,250. ``eco/scan.tcl`` traces all 16 chains
again from ``scan_in`` and writes the chain and collar map
(``views/troyes_mje_eco1.scan_chains.map``).

Timing repair
~~~~~~~~~~~~~

``eco/repair.tcl`` reads the start's sign-off parasitics for every net whose
pins are as at the start (``scripts/eco_spef.py`` drops the others from the
SPEF) and estimates the changed and new nets from global routes, as the
start's route stage did. Start cells and unchanged nets are marked
``dont_touch``, so the repair may only size the ECO's cells and buffer the
changed nets. The synthesized cones come sized for the synthesis estimate
of the wires: the trials read -118 ps at SS before repair without the
isolation buffers and -147 ps with them, on the ``REFUSED_COUNT`` increment
(16 levels) and the decode of the packet head, which run from x = 90 um to
x = 258 um.

The hold margin (15 ps) and the minimum output delay (-30 ps) are Release
1.2's. The setup targets are not, because the ECO must keep Release 1.0's
+103.7 ps at SS, and a repair that stops at Release 1.2's 60 ps on global
routes leaves the new cones near 60 ps. The targets follow from two steps:

* ``eco/fix.tcl`` repeats the repair once on the flow's extraction of the
  rerouted layout and routes the nets that it changed. On that extraction
  the target is 105 ps (``eco_fix_margin``), Release 1.0's figure and a
  little more. Sign-off read 12 ps more than the flow's extraction on the
  worst path of Release 1.2 (+120.7 against +108.8 ps) and of the ECO's
  first signed-off trial (+120.4 against +108.4 ps), and the target takes
  none of that as credit. The start's own worst path, which the ECO cannot
  touch, reads 108.2 ps there and so stays above the target.
* The repair before routing aims at 130 ps (``eco_setup_margin``), the fix
  round's target and the 25 ps that routing took from the new cones in a
  trial (+54.0 ps on global routes, +28.6 ps extracted), so that the fix
  round has little left to do.

In the trial with these settings the repair before routing stopped at
+115.7 ps on global routes, as its own price of area said that further
steps cost more than they gained. After routing the worst path was the
start's (+108.2 ps), so the fix round repaired hold only (46 delay cells
where the new scan links and the changed registers' data paths came under
the 15 ps margin).

Routing and fill
~~~~~~~~~~~~~~~~

``eco/reroute.tcl`` fills the rows again, removes the wires of every net
whose pins differ from the start's (new nets, nets with new or lost loads,
the clock leaves and the chain links) and routes them, with M2 to M7 as
in the flow. The fix round routes its own changed nets, and those of ECO
cells that it resized or moved, the same way. The
flow's final step (``flow/final.tcl``) checks the rules and writes the final
files, and the flow's rules write the GDS, pictures, views and own checks
from the ECO's folder.

Frozen layout
~~~~~~~~~~~~~

``signoff/troyes_mje_eco1_frozen.toml`` is written by
``scripts/eco_frozen.py`` from the start and final DEFs, which it compares
first: it fails if a start cell moved or is gone without the cone step
having removed it. The table keeps the ports, pin shapes, pin order,
outline, placement and clock tree, and the wires and vias on V7, M8, V8 and
M9, the power grid above the signal layers. It does not keep the netlist or
logic (the change is functional) or the base layers (new cells and fill sit
in them). Its exceptions are the 382 removed gates, which the placement item
counts, and the 32 new flops, which the clock tree item counts as new sinks.
Fill is not counted by the check.

The start is Release 1.2's final database as ``make`` builds it, not an
archived copy. The flow repeats exactly at its fixed thread count, so the
committed frozen table and chain map hold; a start that came out otherwise
would fail them in the ``rebuilt`` check.

Targets
~~~~~~~

==========================  ====================================================  ========
figure                      derivation                                            bound
==========================  ====================================================  ========
``cells_added``             549 cone cells, 355 isolation buffers, a hold cell    1,120
                            for each of the 161 endpoints whose data path the
                            ECO changes (65 changed and 32 new data inputs, 64
                            scan links into and out of the new flops), and one
                            repair buffer for each ten cone gates (52)
``cells_removed``           the dead gates of the old cones                       382
``cells_moved``             start cells are locked                                0
``nets_rerouted``           the nets whose pins change (1,514 in the trial), and  3,030
                            at most one neighbour each that the router moves
setup at SS                 Release 1.0                                           103.7 ps
hold at FF                  as Release 1.2                                        10 ps
hold at a chip register     integration test, as Release 1.2                      20 ps
utilization                 the own check                                         56%
==========================  ====================================================  ========

The bounds on cells and nets are goals of the ECO's sign-off configuration,
and so are the setup and hold figures. In the signed-off trial the repair
and the fix round added 121 cells (105 hold cells, 16 repair buffers) to
the cone and the isolation buffers, 1,025 in all, and sign-off counted
2,317 rerouted nets, 803 more than those whose pins changed. Hold at SS
read +21.1 ps (Release 1.2: +20.4 ps). Every other limit, goal and own
check of Release 1.2 stands for the ECO's layout, and the logic count of
the ECO's netlist (54,532) is stated beside Release 1.2's. Testbenches
listed as extra do not count at a release, so a release run judges the
new register's logic through equivalence and timing, and coverage and
mutants see it only in the full run.

Spare cells
-----------

Release 1.4 is a full-layer respin of Release 1.3's function. The probe
stall counter, which Release 1.3 carried as an ECO, is now in the RTL, and
the block is laid out again in the same 273.24 x 150.12 um outline, with
the same pins. The layout of Release 1.3 has no spare cells, so its next
change, however small, would need new base layers. Release 1.4 therefore
places groups of spare cells in every field of standard cells, so that a
small later fix can go in by metal and vias alone. The sign-off command's
``frozen`` check judges such a fix with ``base_layers`` kept: the same cells
in the same places, fill included.

What a small fix needs
~~~~~~~~~~~~~~~~~~~~~~

The fixes that a metal-only change can carry in this block are of a few
kinds, and each needs a few gates next to the logic it changes:

===============================================  ==========================================
fix                                              spare cells
===============================================  ==========================================
a decode term (an address, opcode or state       NAND2, NOR2, AND3 (and an inverter)
compare of two or three bits)
a multiplexer leg or a changed select            AO22, or AO21 with an inverter
an enable, or a condition added to one           AND2, OR2
a new register with its reset gate               SDFH flop and an AND2 before D, as
                                                 synthesis builds a synchronous reset
an inversion                                     INV
a buffer for a long net                          BUF
hold on a path that the fix lengthens or         a delay cell
reroutes
===============================================  ==========================================

ECO 1's cone (section ECO 1) gives the mix of a real change in this block.
Of its 517 gates, 21% were inverters, 37% AO and OA gates, 36% AND, OR, NAND
and NOR gates, 4% AOI and OAI gates and 0.6% XOR2. Its AO and OA gates built
a whole 32-bit read multiplexer and increment, while a small fix changes a
leg or two, so a group holds fewer of them. A compare bit is an AO22 with two
inverters, so there is no XOR. A group is:

===========  =====  ========================================================
kind         count  use
===========  =====  ========================================================
INVx2        2      inversion, complement of a select
BUFx4        1      a net of up to about 100 um
HB4xp67      1      delay for hold, about 30 ps at FF
NAND2x1      1      decode term
NOR2x1       1      decode term
AND3x1       1      decode term of three bits
AND2x2       2      enable, reset gate of a spare flop
OR2x2        1      an added condition
AO21x1       1      multiplexer leg with an inverter
AO22x1       1      two-leg multiplexer, compare bit
OA21x2       1      OR-AND term, a leg with an added condition
SDFHx1       2      a new register, or two bits of state
TIELOx1      1      holds every spare input low
===========  =====  ========================================================

From Release 2.0 a group holds two AO21x1 and one AND2x2 instead (section
1,000 MHz grade, Spare groups of the respin). Release 1.4's group was 15
spare cells and a tie cell: 2 inverters (13%, against
21% in the cone), 3 AO and OA gates (20%), 6 AND, OR, NAND and NOR gates
(40%), a buffer, a delay cell and 2 flops. Drives are the block's own
(synthesis uses x1 gates and AND2x2 throughout, and the platform bars the
xp drives for logic). BUFx4 drives about 180 fF at SS, enough for 100 um of
wire and a few loads. The delay cell is there because a metal-only fix keeps
the base layers, so it cannot add the delay cells with which the flow's
repair holds every path to 15 ps, and a rerouted or longer path can lose
some of that. Every spare is LVT, as 95% of the block was at 1.25 ns (about
85% in the 1,000 MHz grade). A fix on a path
that needs SLVT speed is not one a spare can carry, and LVT keeps the
leakage of 600 idle cells down.

Where the groups go
~~~~~~~~~~~~~~~~~~~

The standard cells of this floorplan lie in four kinds of field (section
Derivative floorplan):

* the west field, between the staging macros (x = 0 to 32.92 um, y = 33.6
  to 116.52 um);
* the band between the macro walls (x = 32.92 to 231.48 um, y = 42.0 to
  108.12 um);
* the east field, east of the walls (x = 231.48 to 273.24 um, the full
  height);
* the ten channels between the macros of a pair, 16.2 um wide and 42.0 um
  deep (33.6 um at the staging macros).

A spare is of use only if it is near the logic that a fix changes, so the
plan bounds the distance from any point of a field to the centre of the
nearest group. We take 29.5 um (Manhattan) as that reach. A detour from a
register's logic to a spare and back is then at most about 66 um of M2 to
M4 at the register bound below, about 12 fF and 40 ps at SS through an x1
gate. That is a third of the setup margin that sign-off reads (+121 ps at
Release 1.3) and allows a fix on most paths. Twice the reach would use it
all up.

In each field the groups stand on a regular grid of nx by ny, whose worst
point, a corner of a grid cell, is w / 2nx + h / 2ny from the nearest
centre. ``flow/spares.tcl`` takes the fewest groups that keep that within
the reach:

===============================  ===================  ======  ======  ===========
field                            size (um)            grid    groups  worst (um)
===============================  ===================  ======  ======  ===========
west field                       32.92 x 82.92        1 x 4   4       26.82
band                             198.56 x 66.12       8 x 2   16      28.94
east field                       41.76 x 150.12       2 x 4   8       29.21
map and payload channels (8)     16.20 x 42.00        1 x 1   8       29.10
staging channels (2)             16.20 x 33.60        1 x 1   2       24.90
total                                                         38
===============================  ===================  ======  ======  ===========

The stage finds the fields by query: the band is cut where the walls'
inner edges change, the east field starts at the walls' east end, and the
channels are the fence regions of the floorplan. It stops if the count
differs from the plan's 38 (``spare_groups``). A group's cells fill two
abutting rows, centred on the grid point. Every cell keeps the placement
padding (one site) clear on both sides, and so does its neighbour, because
the legalizer checks the padding of fixed cells too. That leaves two free
sites between cells, which also give a later fix room to reach the pins. A
row then comes to at most 4.75 um, so a cell lies at most 2.4 um across and
0.3 um up from the centre, and a tap cell in the way shifts a row by about
half a micron. The bound that the own check holds every register to is
therefore 33 um (``spare_bound``), the reach, the half group and the shift
(32.7 um), rounded up, for every kind. A
group in a channel joins the channel's fence, so the floorplan check still
finds only fence members there.

Inputs, outputs and flops
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the D pin of each spare flop are tied low
by the group's tie cell, 29 loads on one net (30 from Release 2.0; the
fanout limit is 32), so
no input floats and a fix lifts only the pins it uses off that net. Gate
outputs are left open. With inputs low, NAND2, NOR2 and INV give 1 and the
others 0, and none of them switches.

The spare flops are on the clock tree and on the scan chains, not tied
off. The specification puts every flop on a chain, a flop that a fix wants
as a register needs a clock with the tree's insertion delay (which a metal
fix cannot build), and a flop off the chains would leave its D and QN
untested. The flops sit on free-running leaves like the plain registers,
so a fix can use one for any register of the block. They have no reset,
like the synthesized flops, and with D low they hold 0 from the first edge
after power-up. A fix that needs a reset puts the group's AND2 before D
and wires it to the nearest reset tree net.

That adds 76 flops to 12,861, so the 16 chains grow from 804 to 809 flops,
under the limit of 1,250, and the scan shift simulation runs through them
like any other flop. The tree gets 76 more sinks, at least 3 more leaves at
32 sinks each. The flops switch only their clock pins, about 0.6% more
register clock load.

Names and counts
~~~~~~~~~~~~~~~~

Every spare instance is named ``spare_gNN_KIND_I`` (group NN from 00 to
37, KIND as in the table, I from 0) and the tie cell ``spare_gNN_tie``, on
the net ``spare_gNN_low``, so a later fix and the ``frozen`` check can name
them by the prefix ``spare_``. The block holds 570 spare cells and 38 tie
cells, 608 in all. The spares alone are 1.05% of Release 1.3's 54,532
logic cells, and all 608 are 1.11%. They take 1.94 um2 a group, 73.7 um2
in all, 0.18% of the core.

The logic cell figure of sign-off counts the synthesized netlist, which has
no spares, so it stays comparable with Release 1.3. The utilization check
states the figure without and with the spares and judges the 56% from
which the outline was derived on the logic without them. The outline does
not grow for them. The power figures of sign-off include them (leakage and
the 76 clock pins), and the run record states the difference.

Which stage places them
~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` is a stage of its own between the scan swap and global
placement. It places each group at its grid point as fixed cells and saves
its database. Placing them before global placement rather than into gaps
after detailed placement has three reasons. The flops must exist before
the scan stitch (after global placement) and the clock tree (after
detailed placement), or the chains and the tree would have to be redone.
Fixed places on the grid meet the bound by construction, whatever the
placer does with the logic. And gaps after detailed placement are fewest
where the layout is densest (the band), which is where spares are wanted.

How the later stages keep them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every spare is placed ``FIXED``, so neither global nor detailed
  placement, nor the legalizing in the repair steps, moves it. Fill goes
  around them.
* Spare gates, tie cells and tie nets are marked ``dont_touch``, so repair
  never sizes, buffers or removes them. The scan stitch removes only tie
  cells that drive nothing.
* The spare flops are not ``dont_touch``, because the tree, the stitch and
  the chain order by clock leaf reconnect their clock and scan pins. No
  repair has a reason to size them, because D is constant. Hold at SI is
  timed in every mode, so the hold repair may put a delay cell on a spare
  flop's scan link, as on any other link, which changes the link and not
  the flop.
* The own spare check reads the final DEF and fails if a planned spare is
  missing, has another master, is not fixed, has an input off its tie net
  or a gate output in use, or if any register is farther than 33 um from
  the nearest spare of any kind. It writes the distance of every register
  to each kind.

Pins
~~~~

The pins keep Release 1.3's places, layers and shapes, so the chip's wiring
to the block does not change. The pin placer follows the netlist, and from
the same ranges it moved 839 of the 957 signal pins of the respun netlist
(``bdict_data[0]`` from y = 107.58 to 106.14 um, for example). The
floorplan therefore places every signal pin from ``views/troyes_mje.pins``,
which holds Release 1.3's pins as written from its final DEF. An own check
compares the final DEF with the same list and fails on any pin that moved,
changed layer or shape, or is new or gone. The ranges in the settings
still place the pins of an outline without such a list.

Hold after routing
~~~~~~~~~~~~~~~~~~

The flow repairs hold to 15 ps on global routes, yet sign-off read +12.0 ps
at FF in Releases 1.2 and 1.3, on short scan links between two clock
leaves. We timed Release 1.3's final database at FF with the flow's
extraction and with sign-off's, with one corner and with both loaded. The
corners made no difference on these paths. Two things did:

* The detailed routes of short scan links are lighter than their
  global-route estimates. On the respun layout, which met 15 ps on global
  routes, 469 ends (nearly all scan links) came out between 10.5 and 15 ps
  on sign-off's extraction after routing.
* The router's own extraction reads about 9% more capacitance and 2% less
  resistance from the same DEF than sign-off's extraction (OpenROAD's),
  which takes another 0.8 to 1.1 ps from these links. The cut resistances
  are the same in both.

Both allow a fix in the flow. A new stage, ``flow/fix.tcl``, reads the
routed layout's wires as sign-off extracts them (``flow/extract.tcl``, run
by OpenROAD on the routed DEF), repairs hold to the same 15 ps, places the
new delay cells with every routed cell locked, and routes again only the
nets whose pins or cells changed. On the respun layout 469 ends were under
15 ps on that extraction (worst +10.5 ps), and the stage gave them 525
delay cells. By default the router's hold repair also pads ends that meet
the margin narrowly, which here took 2,817 cells and 0.4 points of
utilization. The wires are final at this stage, so nothing needs to be
kept in hand, and the stage repairs only the ends that miss (an option of
the router's own, given in its hook in ``tools/``).

Utilization
~~~~~~~~~~~

The outline was derived at 56% for the logic (section Derivative
floorplan), and that limit is judged without the spares, which the
outline was not sized for. The run record gives the figure with them too,
and Releases 1.2 and 1.3 were judged with every cell counted. On the first
complete layout the logic came to 55.7% and all cells to 55.9%, so the
spares fit under the limit either way.

ECO 2: revision register
------------------------

This section records Release 1.5. Release 2.0 takes the change into the
RTL (section 1,000 MHz grade), and the ECO's patch, tables, steps, scripts
and configuration are kept at commit afd0208, where ``make signoff`` still
builds and signs off Release 1.5.

Release 1.5 is Release 1.4 with one register more, ``REVISION`` at address
0x12 (interface specification, section Registers). It reads 0x0000_0105:
the release of the layers that the die carries, major number in bits 15:8
and minor in bits 7:0. The change goes into Release 1.4's routed database
by metal and vias alone, through the spare cells of section Spare cells.
Every cell of Release 1.4 stays the same cell in the same place, fill
included, and only connections change. This is the first change that the
spare groups carry, so it also shows that they can.

The patch
~~~~~~~~~

``eco/eco2.patch`` holds the change of the RTL, of the reference model and
a testbench file of its own. In the RTL, ``mje_pkg`` gets the address
(``REG_REVISION``) and the value (``REVISION_MAJOR`` = 1,
``REVISION_MINOR`` = 5), and ``mje_config`` adds the address to the
readable ones and the value to the read multiplexer. A write is refused as
for every read-only register, since the address is not writable. The
reference model answers 0x105 at 0x12, and its tests cover the read after
reset, after a merge, a BIST run and a reset, the refused writes and the
neighbours 0x11 and 0x13. The testbench ``tb/troyes_mje_tb_revision.sv``
runs on the main harness from a top of its own (run ``revision``).
``make eco2-source`` applies the patch to a copy of ``rtl/``, ``model/``,
``tb/`` and ``constraints/`` in ``build/eco2/src``, and ``make
eco2-synth`` synthesizes the copy with the release script for the
equivalence checks. Release 1.4's sources and build are not touched.

The gate-level change
~~~~~~~~~~~~~~~~~~~~~

In the RTL a read of 0x12 now differs from a read of an unused address in
two ways: it is not refused, and the answer carries 0x105. We found the
nets that carry these terms in Release 1.4's final netlist by simulating
the cones of the answer, error and refusal registers with random values
and comparing each net with the RTL's terms. Three nets matter:

* ``_025603_`` is the complement of ``refuse_bad`` (unknown opcode, write
  to a register that is not writable, read of one that is not readable).
  Every use of it passes through this one net: the gate that zeroes the
  answer of a refused read, the set term of ``ERRORS`` bit 4
  (``BAD_PACKET``), and the refusal that gates ``accept`` and moves
  ``REFUSED_COUNT``. OR-ing a read of 0x12 into it is the readable term.
* ``_024987_`` is ``op_read``, and ``_025515_`` is ``packet_go & op_read``,
  the enable of the answer register. The layout's repair buffers it east
  through an inverter pair as ``net2144`` and ``net2143``, which reach the
  answer flops.
* ``_033639_``, ``_033640_`` and ``_031395_`` feed D of
  ``answer_data[0]``, ``[2]`` and ``[8]``, the bits that 0x105 sets. For
  address 0x12 they read 0 today, since the read is refused.

The address is ``head_data[15:8]``. Its flops have only QN, so their
outputs carry the complement of each bit, and inverters next to them carry
the bit itself. No net of the start decodes more than one address bit
where 0x12 has it, so the decode is built from single bits. The change is
ten gates. The decode comes first, in group 7, which lies 12 to 20 um from
the address flops:

================================  ======================  ========================================  =========================
function                          spare                   inputs tap                                output drives
================================  ======================  ========================================  =========================
address bits 7:5 low              ``spare_g07_AND3x1_0``  ``_005353_``, ``_005352_``,               ``eco2_address_high``
                                                          ``_005351_`` (QN of bits 7, 6, 5)
bit 4 high, bit 3 low             ``spare_g07_NOR2x1_0``  ``_005350_`` (QN of bit 4),               ``eco2_address_middle``
                                                          ``_018461_`` (bit 3)
bits 2 and 0 low                  ``spare_g07_AND2x2_0``  ``_005348_``, ``_005346_``                ``eco2_address_even``
                                                          (QN of bits 2 and 0)
bits 7:3 are 00010                ``spare_g07_AO22x1_0``  the two nets above (A1, A2;               ``eco2_address_upper``
                                                          B1 and B2 stay tied)
bits 2:0 are 010                  ``spare_g07_OA21x2_0``  ``eco2_address_even`` (A1),               ``eco2_address_lower``
                                                          ``net114`` (bit 1, B; A2 stays tied)
address is 0x12                   ``spare_g07_AND2x2_1``  the two nets above                        ``eco2_revision_address``
================================  ======================  ========================================  =========================

Four AO21 gates then OR the decode, qualified by a read, into the three
answer bits and into the refusal net. Each sits between the old driver and
its loads: the driver moves onto a new net into the gate's B input, and
the gate's output takes over the old net and its loads.

====================================  ======================  ===========================================  ================
function                              spare                   inputs tap (A1, A2, B)                       output drives
====================================  ======================  ===========================================  ================
readable term: a read of 0x12 is      ``spare_g07_AO21x1_0``  ``eco2_revision_address``, ``_024987_``,     ``_025603_``
not a bad packet                                              ``eco2_bad_packet_n`` (from ``_067595_``)
answer bit 0                          ``spare_g08_AO21x1_0``  ``eco2_revision_address``, ``net2144``,      ``_033639_``
                                                              ``eco2_answer_data_0`` (from ``_075517_``)
answer bit 2                          ``spare_g10_AO21x1_0``  ``eco2_revision_address``, ``net2144``,      ``_033640_``
                                                              ``eco2_answer_data_2`` (from ``_075518_``)
answer bit 8                          ``spare_g11_AO21x1_0``  ``eco2_revision_address``, ``net2143``,      ``_031395_``
                                                              ``eco2_answer_data_8`` (from ``_073297_``)
====================================  ======================  ===========================================  ================

The readable term uses ``op_read`` alone. Every use of the refusal is gated
by ``packet_go`` further on, so the term needs no more, and it keeps the
late ``packet_go`` off the refusal paths. The answer bits need the enable
itself, because their D input holds the flop's own value when no read
acts. The tables are ``eco/eco2_gates.tsv`` and ``eco/eco2_splits.tsv``.
``scripts/eco2_edit.py`` checks them against Release 1.4's final netlist
(every spare pin still on its group's tie net, every tapped net present,
one driver on every net after the change) and writes the odb edit, an
edited netlist, the list of nets whose pins change and a distance table.
Before any layout step, ``make eco2-table-check`` proves the edited
netlist equivalent to the patched RTL's synthesis, scan held off as in
the other equivalence checks. It passed on the first table.

Distances and wire
~~~~~~~~~~~~~~~~~~

Distances are Manhattan, between cell origins in Release 1.4's final DEF,
and the added wire is the growth of each changed net's bounding box
(half perimeter), 370 um in all:

==============================  ===============================================  ==========
spare                           connects to                                      added wire
==============================  ===============================================  ==========
group 7 decode (six gates)      address flops and inverters 11 to 23 um away,    about 105 um
                                each other within 1.5 um
``spare_g07_AO21x1_0``          ``_067595_`` and the three loads of               41 um
                                ``_025603_``, 14 to 17 um; ``_024987_``'s pins
                                12 to 31 um
``spare_g08_AO21x1_0``          ``answer_data[0]`` and its driver 23 um,         46 um
                                ``net2144``'s nearest loads 20 and 22 um
``spare_g10_AO21x1_0``          ``answer_data[2]`` and its driver 15 um,         39 um
                                ``net2144``'s nearest loads 15 um
``spare_g11_AO21x1_0``          ``answer_data[8]`` and its driver 17 um,         37 um
                                ``net2143``'s nearest loads 14 um
``eco2_revision_address``       group 7 to groups 8, 10 and 11, along the         100 um
                                row at y = 58.5 um
==============================  ===============================================  ==========

The decode net is the longest, 100 um from group 7 to group 11, with four
gate inputs on it. Its AND2x2 drives it, and it settles early in the cycle,
since only address flops and three gates lie behind it.

Tie pins lifted
~~~~~~~~~~~~~~~

25 input pins leave the tie nets: A, B and C of the AND3; A and B of the
NOR2 and both AND2s; A1 and A2 of the AO22; A1 and B of the OA21; A1, A2
and B of each of the four AO21s. B1 and B2 of the AO22 and A2 of the OA21
stay on ``spare_g07_low``, which turns those gates into two-input ANDs.
Group 7 gives 16 of the 29 pins on its tie net and keeps its inverters,
buffer, delay cell, NAND2, OR2 and flops. Groups 8, 10 and 11 each give their AO21.

Why no cell is added, moved or resized
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every function fits a kind that the groups hold, and each used spare lies
within 31 um of the pins that it joins, except along the decode net. On
sign-off's SS parasitics of Release 1.4, the paths through ``_025603_``
have 301 ps of setup slack, those into ``answer_data[0]``, ``[2]`` and
``[8]`` 544, 489 and 411 ps, and those from the enable 523 ps. The worst
refusal path starts at ``head_data[11]`` and runs through ``_018461_``,
which the NOR2 taps for address bit 3, and through ``_067595_``, which
the split gives 14 um of new wire. Timed on the edited netlist with the
changed nets' added wire as load (no wire resistance), it loses 79 ps:
13 ps at the inverter on ``_018461_``, 7 ps at the next stage from the
slower slew, 9 ps at ``_067595_``, 46 ps in the AO21 and 4 ps after it.
That leaves about 222 ps, and the paths through the other tapped address
nets lose about 70 ps each from 333 ps or more. No path comes near the
103.7 ps that the ECO keeps, so no cell needs a new size. Every new path
starts at a register and passes at least two gates (the enable's
inverter pair and an AO21) before one, and the same estimate at FF gives
76 to 104 ps of hold on them. The split nets only lengthen old paths. No
delay cell is needed, and no drive is too weak: the largest load, the
decode net, is about 25 fF on an AND2x2.

Routing layers
~~~~~~~~~~~~~~

The changed nets are routed on the signal layers, M2 to M7, as in the
flow; the cell pins are on M1. M8 and M9 and their vias (V7, V8) carry the
supply mesh and stay as they are. Every other signal net keeps its wires
too: the router moves neighbours and clock trunks when it repairs its own
rule violations, so the ECO routes in a scratch session from the edited
DEF in which every unchanged net's wires are held as special wires, and
the changed nets' new wires are then put into the edited database.

The steps are Tcl files of ``eco/``, each on the previous step's
checkpoint, run by ``make eco2-layout``:

==============  ===============================================================
step            work
==============  ===============================================================
``edit.tcl``    connects the table's pins on Release 1.4's final database,
                fails if a cell is added, removed, moved or resized, and
                removes the wires of every net whose pins changed
``route.tcl``   from the edited DEF, holds every other routed net as special
                wire, routes the changed nets on M2 to M7 and checks the rules
(splice)        ``scripts/eco2_splice.py`` puts the changed nets' wiring into
                the edited DEF, after checking that the edit changed exactly
                the table's nets
``load.tcl``    reads the spliced DEF back, restores the marks that DEF drops
                (locked cells, dont_touch), checks the rules, traces the
                chains into the chain map
flow's final    writes the final DEF, netlist and extracted wires
``timing.tcl``  times the paths through every used spare at SS and FF on
                those wires and fails under the bounds below
(wires)         ``scripts/eco2_wires.py`` compares the final DEF with
                Release 1.4's net by net and fails if any other net, special
                net or section changed
==============  ===============================================================

The flow's rules then write the GDS and pictures from the ECO's folder, and
``make eco2-signoff`` signs the layout off and runs the own checks and views
on it, the spare check with the table of used pins.

A later change of the value
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A value bit is set by one AO21 (or an AO22 with both B inputs on the old
D net) between the bit's old driver and its flop, with the decode and a
copy of the enable as the other inputs. A later metal change of the value,
to 0x0106 for instance, clears bit 0 by moving ``_033639_``'s driver back
onto the flop (the AO21 in group 8 then drives nothing and its inputs go
back to the tie net) and sets bit 1 with one AO21 or AO22 within reach of
``answer_data[1]``. A change of the major number to 2 moves the AO21 of
bit 8 to bit 9. So each new set bit needs one AO21 or AO22 near its flop,
and each cleared bit frees one. The flops of ``answer_data[15:0]`` lie
between x = 133 and 257 um, y = 61 to 73 um, where groups 8 to 11, 16 to 19 and 22
to 25 each keep an AO22 and groups 9, 16 to 19 and 22 to 25 an AO21; the spare
check lists the distance of every register to the nearest unused spare of
each kind after the ECO.

Frozen layout
~~~~~~~~~~~~~

``signoff/troyes_mje_eco2.toml`` starts ``[frozen]`` from Release 1.4's
final DEF as ``make`` builds it (``build/flow/final.def``), and keeps
ports, pins, pin order, outline, placement, clock tree and base layers
(the same cells in the same places, fill included), with the wires and
vias of V7, M8, V8 and M9. It does not keep the netlist or logic, since
the change is functional. No cell is added or removed, so no exception is
needed.

The start is built, not archived. The flow repeats exactly at its fixed
thread count: Release 1.4's closing run from a clean checkout and a later
build gave the same final DEF and netlist, byte for byte.
``eco/release_1_4.sha256`` holds their checksums, and the table's rule
fails before anything else runs if the start differs. The ECO's chain map
is traced from its own final database and committed as
``views/troyes_mje_eco2.scan_chains.map``, for the ``rebuilt`` check.

Bounds
~~~~~~

======================  =====================================================  ========
figure                  derivation                                             bound
======================  =====================================================  ========
``cells_added``         a metal-only change                                    0
``cells_removed``       a metal-only change                                    0
``cells_resized``       a metal-only change                                    0
``cells_moved``         a metal-only change                                    0
``nets_rerouted``       the nets whose pins change: 10 new (six of the         29
                        decode, four from the split drivers), the 4 split
                        nets, 11 tapped nets (eight address-bit nets,
                        ``_024987_``, ``net2144``, ``net2143``) and the tie
                        nets of groups 7, 8, 10 and 11; no other net is
                        routed
setup at SS             Release 1.0, the whole block                           103.7 ps
hold at FF              the whole block                                        10 ps
new paths, setup at SS  the worst estimate above (222 ps) less about 70 ps      150 ps
                        for wire resistance, which the estimate leaves out
new paths, hold at FF   the estimate above (76 ps or more) less a half for     30 ps
                        the same reason
======================  =====================================================  ========

The bounds on cells and nets and the whole block's setup and hold are
goals of the ECO's sign-off configuration. The net bound is the exact
count, with nothing in hand, because the route holds every other wire: a
30th net would mean that the method failed, and the check should show it. The slack of the paths through
the used spares is reported by the ECO's timing step at SS and FF on the
extracted wires, which fails under the bounds above. Every other limit,
goal and own check of Release 1.4 stands for the ECO's layout: the
integration test's hold at a chip register (20 ps at FF), utilization
judged without the spares (56%, the same cells as Release 1.4), static
drop, rule check, fanout, SLVT share, the testbench figures, and the scan
shift, reset simulation and pins checks. The logic count of the patched
RTL's synthesis is stated beside Release 1.4's 54,532. On the ECO's
layout, the spare check judges that every spare outside the table is
present, fixed, tied and unused, that every used spare is connected as
the table says, and gives the distance of every register to the nearest
unused spare of each kind.

1,000 MHz grade
---------------

Release 2.0 is the same engine at 1,000 MHz, for a part of the accelerator
that wants it as a drop-in. Its ports, pins, outline and behaviour are
those of Release 1.5 cycle for cycle: probe latency 8 edges, peak 8 codes a
cycle, sustained 6.79, merge 0.999 entries a cycle, MBIST 2,566 cycles, and
every register of Release 1.5. Only the value of ``REVISION`` differs, which
reads 0x0000_0200 in place of 0x0000_0105, so that the host can tell the two
apart. The functional and BIST modes run at 1.0 ns and scan shift stays at
10 ns. The uncertainty (35 ps setup, 10 ps hold) and the stream budgets keep
their values in ps, so the block's share of each stream path shrinks by the
whole 250 ps. ``rst_n`` and the scan ports keep their own budgets of the
800 MHz part, 500 ps at speed and 4 ns in shift, so the chip's side of
them does not change either.
No pipeline stage is added on any path, since the locked benches hold every
conflict-free beat to 8 edges. The sign-off configuration of the grade is
``signoff/troyes_mje_1000.toml``, and the 800 MHz part stayed Release 1.5
until Release 2.1, which serves both parts (section Power recovery).

Release 1.5 at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~

We first timed Release 1.5's final layout at 1.0 ns, as built by ``make``
from its commit, with sign-off's extraction, derates and uncertainty (run
``closing_2_0``, Measurement). Setup at SS misses by 119.2 ps in func and
mbist, at 2,011 of 27,588 endpoints in func (TNS -59.9 ns) and 1,941 in
mbist. Hold at FF keeps +14.8 ps, since nothing in it depends on the period.
``scripts/timing_classes.tcl`` sorts the failing endpoints by the unit of
their start and end points:

==================================================  =========  ==========  =====  =====  =====  ======
class (start to end)                                endpoints  worst (ps)  gates  cells  wire   skew
==================================================  =========  ==========  =====  =====  =====  ======
map buffers to payload queues (crossbar 2)          928        -75.6       32     868    27     -53
map buffers to their own entries                    250        -66.5       30     882    25     -46
reorder buffer head to map buffers (credits)        223        -63.1       27     894    29     -29
map buffers to payload macros and their gates       125        -77.1       31     847    24     -76
reorder buffer head to output register              123        -71.6       31     894    28     -42
lane stage to map queues (crossbar 1)               108        -92.8       25     917    3      -45
configuration input to lane stage                   68         -63.4       24     870    14     -51
reorder buffer head to payload queues               53         -50.5       29     901    21     -19
``bdict_valid`` to build side's entry count         7          -119.2      17     520    15     -32
``pdict_valid`` to probe side's entry count         6          -95.5       16     489    16     -33
``result_ready`` to reorder buffer                  6          -81.5       10     359    28     -15
18 smaller classes (merge fetch, counters)          114        -80.0
total                                               2,011      -119.2
==================================================  =========  ==========  =====  =====  =====  ======

Cells and wire are the data path's delays in ps at SS after the
clock-to-output, and skew is the capture clock's arrival less the launch
clock's. The classes are those that the sign-off report of Release 1.4 had
under 250 ps at 1.25 ns. The large ones miss by 50 to 120 ps and some small
ones by only 3 to 20 ps (the probe port, the configuration counters). Their
cause is the same. The worst paths are 10 to 32 gates deep, almost all x1
LVT gates at about 30 ps each, and their wire (the input pins' share) is
under 30 ps even across the macro array, because repair buffers the long
nets. The logic was mapped for 1.25 ns, and synthesis trades any spare time
for area: at 1.25 ns it reported about 250 ps that a build for speed would
have left. The floorplan sets none of these paths. The tree takes a share
of one class: paths into the payload macros and their clock gates lose 76
to 98 ps to skew, since the macros are clocked early for their hold and a
clock gate is clocked ahead of its registers. That share is the same at
both periods and is in the budgets below, so these paths too miss by
logic depth.

Cycle budget at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~

At SS, with the 10% derate of the SRAM's typical view (clock to output
218 x 1.1 = 240 ps, setup 50 x 1.1 = 55 ps). The offset column is the
launch or capture clock's distance from where the arithmetic assumes it,
as the trials measured it: the macro taps lead their launching registers
by 39 to 97 ps at SS (the tap is set for at least 25 ps at FF), a clock
gate's clock pin leads its registers by 76 to 117 ps, and the registers at
the west edge are clocked about 37 ps before the mean arrival from which
the port budgets count.

================================================  =================================  ==========  ======
path class                                        arithmetic (ps)                    offset      budget
================================================  =================================  ==========  ======
register to register                              1,000 - 35 - 20 setup - 70 to Q                875
register to macro input (grant, collar)           1,000 - 35 - 55 - 70 - tap lead    39 to 97    743
macro output to register (entry select)           1,000 - 35 - 240 + tap lead - 20   39 to 97    744
register to clock gate enable                     1,000 - 35 - 50 - 70 - gate lead   76 to 117   728
dictionary input to register                      1,000 - 500 - 35 - 20 - offset     37          408
probe input to register                           1,000 - 550 - 35 - 20 - offset     37          358
``result_ready`` to output register and retire    1,000 - 625 - 35 - 20 - offset     15          305
register to ``result_*`` output                   1,000 - 625 - 35 - 70                          270
register to ``bdict_ready``, ``pdict_ready``      1,000 - 500 - 35 - 70                          395
register to ``probe_ready``                       1,000 - 550 - 35 - 70                          345
================================================  =================================  ==========  ======

Wire across the macro array is the longest stretch: a map buffer in a map
channel reaches the queue of any payload bank, up to about 150 um east in
the band, and a payload return crosses back to the reorder buffer. On
repeated M5 to M7 wire that takes about 40 to 60 ps, which leaves the
crossbar cycles about 700 ps of logic. Every class of the table has the
budget to meet 1.0 ns with a cone of about 20 gates at SLVT and LVT speed,
so none needs a stage of its own.

Fixes by class
~~~~~~~~~~~~~~

Synthesis at 1.0 ns. Synthesis reads the constraints of the grade, so it
maps every cone for the new period, with shallower trees, wider gates on
the long paths and SLVT where LVT is too slow. This works inside each stage
and moves no register, so the ports keep their cycles. It is the fix for
every class of the table, because each misses by logic depth alone. At
1.0 ns synthesis estimates the layout 7 ps short, on the result outputs,
and gives 53,777 logic cells, 755 fewer than the 54,532 of the same RTL
at 1.25 ns (Release 1.4's netlist, which Release 1.5 kept): the faster map
needs fewer inverters. 13.1% of its cells are SLVT.

Port paths. ``bdict_valid`` and ``pdict_valid`` reach the side's entry
count and its ready register through the transfer term, the decrement and
the ready compare. At 1.0 ns synthesis maps that cone in about 15 gates,
with the port's AND2 first, and the path from ``bdict_valid`` or
``pdict_valid`` to the side's ``dict_ready`` is then the grade's worst
(+39 to +64 ps in the trials), within the 408 ps. No RTL change is needed.
``result_ready`` has had no skid stage since Release 1.1. It drives the
output register's load enable, the retire decision and the answer path's
ready, within 305 ps.

Layout repair. The stages keep their repair. Sizing and Vt swaps are the
layout's share: the repair after the clock tree now aims at 0 ps of setup
and the repair on global routes at 30 ps. At 60 ps, the margin of Release
1.0's target, the global-route repair of the first trial inserted 757
buffers and put the logic 0.1 points over 56%, while sign-off then read
+63.9 ps. 30 ps still covers the 5 to 12 ps that sign-off reads beyond the
router's estimates. At 10 ps the repair after the tree, on placement
estimates that are pessimistic at the macro pins, sized up 5,263 cells
that the later repair kept.

Floorplan, pins and tree. They stay as Release 1.4 laid them. The trials
show no class that placement or more skew must mend, and the pins are held
to Release 1.3's list. The macro taps keep their 25 ps lead at FF and the
reorder buffer's row count keeps its late clock. No useful skew is added.

What the trials showed. With synthesis at 1.0 ns and the flow of Release
1.5, sign-off read +63.9 ps of setup in func and mbist at SS and +14.9 ps of
hold at FF, with every class passing (run ``closing_2_0``, trial 1). With the
repair on global routes at 30 ps, that repair added no buffers, the logic
came back to 55.9% and sign-off read +39.3 ps (trial 2).

SLVT share
~~~~~~~~~~

Every stage may use SLVT: synthesis maps logic in both flavours and keeps
the flops LVT, and the layout's repair may swap any cell but the spares,
flops included. Synthesis gives 13.1%. In trial 1 the repair at 60 ps took
the layout to 21.7%; at 30 ps it stays at 14 to 17%. We plan about 16%,
against the limit of 28%, so the repair has room for more swaps if a later
change needs them. SLVT leaks more, which the power figure below includes.

Hold at FF
~~~~~~~~~~

Faster cells shorten the shortest paths too. The hold plan is that of
Release 1.4: repair at SS and FF to 15 ps from the clock tree on, the early
macro taps at 25 ps at FF, scan links that reach as far as their flop needs,
and the fix stage after routing on sign-off's extraction. In trial 1 the
layout took 5,716 hold delay cells against 5,441 in Release 1.5 (+275,
23.5 um2) and sign-off read +14.9 ps at FF. The output hold of 30 ps past the
mean arrival keeps the integration test's hold at a chip register above
20 ps.

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

The outline stays 273.24 x 150.12 um, fixed from 56% utilization at the
first RTL freeze, and it never grows. The own check holds the logic to that
56%. The trial layouts of this plan read:

=====================================================  ==========  ==============
trial                                                  logic       SLVT of cells
=====================================================  ==========  ==============
1, flow of Release 1.5                                 56.10%      21.7%
2, repair on global routes at 30 ps                    55.89%      14.1%
3, as 2 with the new spare groups                      56.02%      16.6%
4, as 3 with the tree's repair at 0 ps                 55.95%      14.2%
5, as 4 with the reset and scan budgets at 500 ps      55.86%      15.6%
=====================================================  ==========  ==============

Logic is the standard cells and taps without the spares, over the core.
Each trial changed an input of the layout, and each moved every cell, so
the figures spread by about 0.2 points around 56%. Against Release 1.5's
layout (10,563 um2 of standard cells and taps), trial 5 places 10,628 um2,
65 um2 or 0.16 points more: 297 more buffers (+44 um2), 137 more clock
buffers (+5 um2), wider gates (+17 um2 of other logic and inverters, while
synthesis itself gives 8 um2 less) and about as much hold delay area. The
flow repeats exactly at its fixed thread count (trial 5 on two different
sets of cores gave the same final DEF and netlist), so the closing run from
a clean checkout lays out trial 5 again. The die stays 41,018.8 um2.

Power and drop
~~~~~~~~~~~~~~

Sign-off put Release 1.5 at 142.8 mW at TT in the workload run, of which
130.4 mW are the macros as their Liberty states them and 3.55 mW the clock
tree. Switching power scales with the clock, so the grade comes to about
1.25 x 142.8 = 178 mW, plus the leakage of about 15% SLVT cells, a few
tenths of a mW at TT. The drop analysis counts each macro at the
specification's fixed 4 or 3 mW, whatever the clock, so only the cells'
share of the drop grows. Release 1.5 dropped 1.17% on ``VDD`` and 1.39% on
``VSS``, and the grade's placement reads 1.45% and 1.40%, against 3%. The
closing run measures both.

Spare groups of the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 used one AO21 in each of four groups, and each group held only one,
so afterwards 328 registers in the band lay beyond 33 um of an unused AO21.
A metal change of a multiplexer leg or of a read value sets one bit an
AO21 or AO22, and the ECO showed that the AO21 is the kind that runs out.
Each group of the grade therefore holds two AO21x1 and one AND2x2, in place
of one AO21x1 and two AND2x2. The cells have the same size (0.324 x
0.27 um), so the spare area is Release 1.4's, 73.7 um2 in 38 groups of 15
and a tie. An AO21 with its B input tied low is an AND2, so a group can
still make three AND terms. After a change that takes one AO21 from every
group within reach of a register, the second keeps that register within
33 um of an unused AO21. The spare check judges every register within
33 um of each kind, as before. Each tie now holds 30 spare inputs, one more
than before.

The spares stay LVT, while about 85% of the grade's cells are. A fix
through spares adds a gate and some wire to a path, about 30 to 70 ps at
SS. The grade's worst setup is +39 to +64 ps in the trials, but only about
80 endpoints are under 80 ps (trial 2), so a fix can still reach almost
every register. One on the few paths near the limit needs new base
layers.

Metal-only ECOs on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2's files left the tree with its function in the RTL, and they stay at
commit afd0208: the held route (``eco/route.tcl``), the splice of the
routed nets into the patched DEF (``scripts/eco2_splice.py``), the wire
comparison (``scripts/eco2_wires.py``), the gate tables and their
generator. A later metal-only ECO on Release 2.0 takes them from that
commit and names them for what they do. The spare check's table of used
pins (``--used``) stays in ``scripts/check_spares.py``; its bad-input case
on an ECO's layout comes back with the next ECO.

RTL freeze and closing
~~~~~~~~~~~~~~~~~~~~~~

The RTL of the grade differs from Release 1.5's only in ``REVISION``, which
is in the source (commit 82728a1), and is frozen there. Timing needs no
RTL change, so the reference and cycle models change only for
``REVISION``, and the locked benches pass unchanged. The closing run is one
``make signoff`` of this plan from a clean checkout.


Power recovery
--------------

Release 2.1 is Release 2.0 with its memories clocked only in the cycles
that use them. Ports, pins, outline and behaviour stay those of Release 2.0
cycle for cycle (probe latency 8 edges, peak 8, sustained 6.79, merge 0.999,
MBIST 2,566 cycles), and ``REVISION`` reads 0x0000_0201. The grade's power
on the sustained workload at TT must come down from 159.3 mW to at most
125 mW, with every other target of Release 2.0 held. The same die is also
signed off as the 800 MHz part, at 1.25 ns, so that one layout serves both.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below come from sign-off's power report of Release 2.0 (the
``power`` check of the closing build of a68b09f), split by
``scripts/power_split.py``. The power check adds a fixed 4 mW for each
256x64 macro and 3 mW for each 128x64 to what the macros' Liberty states,
and that fixed part does not depend on the design.

==============================  ========
group                           mW
==============================  ========
total                           159.29
memories, fixed count           76.00
memories, their Liberty         67.38
standard cells                  15.91
of which registers              6.84
of which clock network          4.59
of which logic                  4.47
leakage of everything           2.83
==============================  ========

The memories' Liberty charges 1.345 pJ on each rising and each falling
edge at every clock pin, whatever the enable, so 2.69 mW a pin at 1 GHz.
That is 64.6 mW for the 24 clock pins (``clk`` of each 256x64, ``rclk`` and
``wclk`` of each 128x64). The rest of the 67.38 mW is leakage, 0.13 mW a
macro. Over the 21,875 ns of the workload the enables are high far less
often than that:

=======================================  ==========  ===================
memory                                   clock pin   enable high (share)
=======================================  ==========  ===================
code map banks (8 x 256x64)              ``clk``     0.296 to 0.314
payload banks (8 x 256x64)               ``clk``     0.200 to 0.211
build staging (2 x 128x64), read         ``rclk``    0.130
build staging, write                     ``wclk``    0.100
probe staging (2 x 128x64), read         ``rclk``    0.198
probe staging, write                     ``wclk``    0.200
=======================================  ==========  ===================

Gating each pin by its enable leaves 2.69 mW times the duty: about 6.6 mW
for the map banks, 4.5 for the payload banks and 3.4 for the staging
memories, 14.5 mW against 64.6, a saving of about 50 mW. The standard
cells are only a tenth of the total, and by unit (registers, clock gates
and memory wrappers carry their unit's name, the rest of the logic does
not) the largest shares are the clock tree (4.45 mW), the unnamed logic
and buffers (4.29), the merge unit's registers (2.28) and the bank
wrappers (2.38 for the 16 banks).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory clock pin gets a clock gate of its own in the SRAM wrapper,
behind ``mje_clock_gate``. Its enable is the macro's own enable after the
collar's multiplexer, so the gate follows the pin that the macro samples,
in both functional and BIST operation.

================  ==================================  ===========================================
memory            gate                                enable
================  ==================================  ===========================================
256x64            ``u_ram.u_clock_gate``              ``macro_ce``: grant or write, or BIST read
                                                      or write
128x64, read      ``u_ram.u_read_gate``               ``macro_re``: staging read, or BIST read
                                                      below address 128
128x64, write     ``u_ram.u_write_gate``              ``macro_we``: staging write, or BIST write
                                                      below address 128
================  ==================================  ===========================================

What a memory does without an edge. The kit's Verilog view of the 256x64
acts only on a rising ``clk``: with ``ce_in`` high it writes and loads
``rd_out``, with ``ce_in`` low it drives ``rd_out`` unknown and writes
nothing. The project's models of both memories do the same on each port's
clock. With no edge at all, nothing changes and ``rd_out`` keeps the last
word read. So a gated cycle writes what an ungated one writes (nothing),
and after a gated cycle the read data is the previous word where it used to
be unknown. Every reader takes the read data only in the cycle after an
enabled read (the map buffer's ``read_valid``, the payload result's read
flag, the staging readers' landing flags, the collar's ``check_pending``),
so no value that the design uses changes. One register does load in such
cycles: a staging reader's chunk 0 register takes the read data on every
cycle that the decision does not keep it, read or not, but its valid flag is
low in those cycles, so the value is never compared. A value held from an
earlier read is one of the values that "unknown" already allowed, so the
locked benches, which passed with unknown read data in those cycles, see the
same results. An assertion bound into both memory models fails any edge at a
clock pin whose enable was low before the edge, in every bench run, gate
simulation and mutant. Two sign-off faults plant open gates, one in the
256x64 banks and one at both ports of the 128x64 memories, to show that it
fails.

BIST and scan. In BIST the collar's multiplexer drives the enables from the
test bus, so each March C- operation opens the gate in exactly the cycle
that used the macro before, and the sequence still takes 2,566 cycles. The
128x64 collars keep their enables low while address bit 7 is set, so those
cycles are gated too. The macros hold no scan state, so the gates get no
test enable (``test_enable`` tied low). In shift a macro is then clocked
only when the shifted enable happens to be high, where it used to see every
edge. Either way shift leaves the memory contents undefined, as it did
before. In capture the gates follow the enables, as in functional
operation.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate's enable must meet the gate's own setup check at its clock pin,
which lies ahead of the macro pin by the gate's delay. The budget line of
the cycle table becomes (leads as measured on the closing layout at SS):

================================================  ======================================  ==========  ======
path class                                        arithmetic (ps)                         lead        budget
================================================  ======================================  ==========  ======
register to memory gate enable                    1,000 - 35 - 53 - 70 - gate lead        96 to 175   667
register to memory input (grant, collar)          1,000 - 35 - 55 - 70 - macro lead       48 to 121   719
memory output to register (entry select)          1,000 - 35 - 240 + macro lead - 20      48 to 121   753
================================================  ======================================  ==========  ======

The gate lead is the macro's lead over its launching registers plus the
gate's own delay, and 53 ps is the gating setup of the cell at SS. Each
budget is taken at the worst lead. The enable cones are the grant and write
terms, 17 to 19 gates deep, about 500 ps at SS. On the closing layout the
enables' worst setup is +110.2 ps at SS (payload bank 3) and the macro
inputs' +98.2 ps, against +81.5 ps for the macro pins in Release 2.0.

Placement. A script finds each gate by query, from the net of each memory
clock pin, and puts it in the channel beside that pin, just off the macro's
halo, before detailed placement (``flow/place_global.tcl``). The gate's
output is then a stub of about 1 um, and the gate belongs to the channel's
fence, as every cell on a macro pin does. The gates take the SLVT ICGx4 in
place of synthesis's LVT ICGx2, because the gate now lies between the tree
and the macro: into a macro clock pin of 25 fF the ICGx2 took 85 ps at SS
and 37 at FF (trial 1), and the ICGx4 takes 48 to 56 and 24 to 29.

Clock tree. The macros are still clocked early for their hold, at least
25 ps ahead of every register that drives them at FF. The gates' clock pins
leave the tree before clock tree synthesis, as the macro pins did, and each
channel's gates hang on one tap buffer. The tap climbs the register tree
from the launching register nearest the gates until the macros behind the
gates lead by the offset. With the gate's delay added, the taps climb
higher than at Release 2.0, up to the root for the staging memories. Trial
1 left the tap in the channel's mouth, and a tap that climbs to a trunk net
drags that net's wire across the die: the branch that fed the staging taps
arrived 35 ps later than the rest, and register skew rose from 20 to 59 ps
at FF. The tap therefore stands beside the driver of the tree net that
feeds it, so that the tree net gains only a stub and one buffer input, and
the tap's own net carries the wire to the channel. With that the skew came
back to 27.4 ps at FF (trial 6), against 20.4 ps in Release 2.0, where the
taps stood lower in the tree. The leads at FF are 33.2 to 79.4 ps, the
largest for the staging memories, whose taps hang on the root.

Hold at FF. At the gate's enable the data is launched by registers that
are clocked after the gate's clock pin, so hold there has +162.9 ps or
more. At the macro pins the rule of Release 1.0 holds: the macro clock
leads its launching registers by at least 25 ps at FF, and hold repair
covers the rest, as before (+35.7 ps or more). The block's worst hold at FF
is +10.8 ps, an input path from ``probe_data`` into the configuration
input's skid register, 0.8 ps over the 10 ps that Release 2.0 kept as its
floor and 4.0 ps under Release 2.0's +14.8. The input paths' hold counts from
the reference register that the budgets name, and the flow picks that
register before it reads any wires, so its hold fix saw this path at
+15.5 ps and left it alone. The wider register skew plays no part in it
(subsection Clock skew after the memory gates). The flow's own timing of the
final layout reads +12.8 ps of hold at FF.

Standard cells
~~~~~~~~~~~~~~

We add no register clock gating. The standard cells' 15.9 mW include
4.6 mW of clock tree that drives 12,937 flops, 8,852 of them behind the 286
clock gates of Release 1.0, and 6.8 mW of registers. Gating the remaining
free-running registers would need new enables in the merge and decoder
units, an RTL change with its own risk, for at most a few mW, where the
memory gates alone bring the total well under the limit. SLVT cells stay
where repair put them. At TT the standard cells leak about 0.25 mW in all,
so swapping the SLVT cells back to LVT could return a fraction of a mW of
leakage and some internal power, while it would cost the setup margin at
SS that the repair keeps (30 ps on global routes, which covers what
sign-off reads beyond the router's estimate).

Expected figures
~~~~~~~~~~~~~~~~

Power about 159.3 - 50 = 109 mW at TT on the workload, with the gates'
own power about 0.1 mW. The drop analysis charges each macro its power in
the run (Liberty and the fixed figure), so the drop falls with the power,
to about 0.8% on each rail against 3%. The 24 gates add 7.3 um2
(0.02 points of the core), and synthesis ties their test enables low. The
layout moved more than that: the logic reads 55.95% against 55.86% at
Release 2.0 (+0.09 points), 0.05 points (about 20 um2) under the limit, so
the own check on the closing layout decides. The outline stays 273.24 x 150.12 um, fixed from 56%
utilization, and the own check holds the logic to 56%. The 800 MHz part is
the same layout timed at 1.25 ns with the same constraints (the clock is
chosen by one variable): each setup margin grows by 250 ps, hold and the
port budgets in ps are unchanged, and its power is lower, since switching
power scales with the clock.

BIST draws more than the workload. March C- enables every 256x64 in
nearly every cycle, where the workload enables a bank in 20 to 31% of its
cycles, and each 128x64 port in a quarter of them. The memories' own power
is then about three times the workload's, while the idle datapath takes less.
We measured it with sign-off's power and drop checks on the Release 2.1
layout, which Release 2.2 keeps (``make bist-power``, with
``signoff/troyes_mje_1000_bist.toml`` into ``build/signoff/bist_1000`` and
``signoff/troyes_mje_800_bist.toml`` into ``build/signoff/bist_800``).
Each takes the main testbench's mbist run (``+test=mbist
+stuck_macro=payload_bank[5] +stuck_bit=17 +stuck_value=1``) in the mbist
mode at TT. That run also loads and runs jobs around the BIST, so activity
is counted only over edges 1,221 to 3,783, from the controller's start to
done. The testbench prints no time for the BIST and the power check takes
no run of the extra testbenches, so each configuration gives the window in
ns, with edge N at N - 0.5 periods. The window holds all 2,560 operations,
seen as 2,560 clock edges at every 256x64 and 640 at each 128x64 port, and
``scripts/bist_power.py`` fails the target if it does not. The testbench's
2,566 cycles also count the start packet's decoding and the ``STATUS`` read
that sees done.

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

That is 29.8 mW over the grade's workload figure (108.85 mW) and 23.9 mW
over the part's (102.85 mW). The drop stays within 3% and under Release
2.0's 1.34% and 1.58%, since the memories draw 127 mW here against 143 mW
in Release 2.0's workload. The worst places are the macros of
``u_lookup.map_bank[3]`` (``VDD``) and ``u_merge.staging_build[1]``
(``VSS``). Chip integration sizes the supply for the BIST figure.

Routing reserve
~~~~~~~~~~~~~~~

The global router plans with three quarters of each layer's tracks (the
routing adjustment of 0.25). Its overflow count is the number of tracks by
which gcell edges exceed that planned capacity, and the "87 tracks over the
router's reserve" of Release 2.0's run is that count after the router's
extra passes, on 83 gcell edges of one area at the east end. Every one of
those edges still had free tracks of the layer's full capacity ("all have
free tracks", no edge short), 0.1% of the die was above what detailed
routing can fill, and the detailed router then finished with no violation.
So a count over the reserve means that the detailed router must use part of
the quarter kept back there, which it did. The route stage runs the global
router without leave to overflow, so it stops on any edge that lacks
tracks of the full capacity, and detailed routing only starts where every
edge has free tracks. The run record gives the count of each layout.

RTL freeze and closing
~~~~~~~~~~~~~~~~~~~~~~

The RTL of Release 2.1 differs from Release 2.0 in the gates of the SRAM
wrappers and in ``REVISION``, and is frozen at commit 6b4792d (later
commits change two of its comments only). The closing run is one ``make
signoff`` of this plan from a clean checkout, which signs off both parts on
the one layout.

Both parts read ``REVISION`` 0x0000_0201, which names the release of the
die, not the part: the host tells the parts apart by the clock that it
gives them. With this release the 800 MHz part is built from Release 2.1,
not Release 1.5, so the interface specification, the integration notes and
the README name Release 2.1 for both parts, with its figures, its chain map
and the BIST power above.

Clock skew after the memory gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register skew at FF rose from 20.4 ps on the closing layout of Release
2.0 (commit a68b09f) to 27.4 ps on that of Release 2.1 (commit b4b4a6b). We
traced it in sign-off's timer on the final DEF and extraction of each layout
with the FF libraries, which gives both clock reports back to 0.1 ps. The
clock-tree stage builds a new tree on every placement. The two trees share
buffer names but not their nets, and we compare the registers at the two ends
of the spread.

The channel taps play no part in it. Seven of them hang on the trunk net that
feeds the three branches (``clknet_1_0_0_clk``), two on the root net and one
on the west branch, each beside the driver of its net. With their inputs
taken off in the timer the skew stays at 27.4 ps and all registers arrive
about 8 ps earlier, because these nets lie above all the registers or above
neither end. The new tree is the cause. Its root buffer stands 76 um into the
die instead of at the ``clk`` pin, and the registers hang 6.7 cells below the
pin on average against 7.9. Most of them arrive sooner than at Release 2.0
(16 ps sooner without the load of the taps). The registers behind the reorder
buffer's row clock gates at the east end did not follow. Each row gate drives
one buffer, which feeds all the leaf buffers of the row up to 67 um away, and
the far leaves of rows 4 and 12 take 32 to 37 ps on that net
(``clknet_0__014275_`` and ``clknet_0__014283_``, with 35 and 32 fF of
wire) where a leaf stage elsewhere takes about 20 ps. The earliest registers
are bank queues and lanes in the middle of the band, six cells below the pin.

==================  ============================  ============================
clock at FF (ps)    Release 2.0                   Release 2.1
==================  ============================  ============================
earliest register   169.4, map bank 7 queue       156.9, payload bank 5 queue
mean                178.7                         170.3
latest register     189.8, payload bank 3 collar  184.3, row 12 ``row_number``
skew                20.4                          27.4
builder's estimate  18.2                          24.6
==================  ============================  ============================

Counted from the mean, the early end moved out by 4.1 ps and the late end by
2.9 ps. The far leaves of rows 4 and 12 stand 4.0 ps beyond the next latest
register (180.2 ps). Without them the late end would lie 1.1 ps nearer the
mean than at Release 2.0 and the skew would read 23.4 ps. The rise of 7.0 ps
is thus 4.1 ps at the early end and 4.0 ps from those two rows, less 1.1 ps
on the rest of the late end. The tree builder saw the imbalance in its
estimate and passed it under its bound of 25 ps.

The skew costs no hold at FF. Internal paths keep the repair margin (+14.7 ps
against +14.8), and the worst path moved to the inputs, where the clock side
even improved. On ``probe_data[59]`` into ``u_config.u_input.skid_data[59]``
the skid register arrives 9.6 ps before sign-off's reference register
(``u_merge.u_map.group[26][3]``), against 4.6 ps at Release 2.0. The 12.8 ps
by which its late arrival follows the early arrival of the reference is the
derate on both clock paths (22.4 ps) less that lead, and 11.4 ps of the
derate lies on the tree that they share, which sign-off does not credit to a
reference pin. The path fell from +38.0 to +10.8 ps because its three hold
cells (31.4 ps) are gone. The hold fix repairs to 15 ps in the router's
timer, which reads this path at +15.5 ps. The route, hold fix and final
stages read the constraints before any wires, so they pick the reference
register of the budgets on arrivals without wires. At Release 2.1 that
register (``u_lookup.u_rob.row[10].row_number[18]``) arrives 4.5 ps later at
FF than sign-off's once the wires are in, and at Release 2.0 the pick was
1.8 ps earlier. That swing of 6.3 ps is the whole fall of the worst input hold,
from +17.1 to +10.8 ps, and none of the 4.0 ps lost against the +14.8 ps of
Release 2.0 comes from the skew.

The next layout should bound the tree builder at 18 ps (``clock_max_skew``)
instead of 25, and the taps can stay as they are. Run alone on a copy of the
placed layout of Release 2.1, the builder then reports 17.7 ps at a latency
of 283.9 to 301.7 ps (260.3 to 284.9 at 25 ps) with 24 more buffers, about
2 um2. A bound of 20 ps leaves the tree unchanged. Timed at FF on the placement
estimate the two trees read 21.9 and 30.4 ps, where the second reads 27.4 ps
routed, so we expect 19 to 21 ps at FF and a mean arrival near 180 ps, as at
Release 2.0. The routed skew at FF came out 2.2 and 2.8 ps over the figure of
the builder on the two releases, and a new placement can move either end by a
few ps.

The bound alone leaves the input hold to wherever the reference picked
without wires falls, anywhere from about +10 to +17 ps. The route, hold fix
and final stages should therefore read their wires before the constraints, as
sign-off does. With the final extraction read first, the router's timer picks
another register and reads the skid path at +10.84 ps, as sign-off does. The
hold fix would then add a delay cell to each of the 31 input ends that
sign-off reads under 15 ps (29 bits of ``probe_data`` and two ends of
``rst_n``, 52.7 ps short in all), about 2 um2, and we expect +13 to +15 ps of
hold at FF, with the internal paths at +14.7 ps. Neither change has been laid
out.


Derivative with 8,192 build codes
---------------------------------

Some joins bring build dictionaries of more than 4,096 entries, which the
released block refuses. The derivative ``troyes_mje_8k`` takes up to 8,192,
as many as the probe side. Its payload banks are fakeram_256x128 macros
(16.72 x 84.0 um, with the 256x64's access and setup but no write mask)
that hold four entries a word, and the build code grows to 13 bits. It is
one die, signed off as ``troyes_mje_8k_1000`` at 1.0 ns and as
``troyes_mje_8k_800`` at 1.25 ns, and the released parts do not change at
all. The interface specification, section Derivative with 8,192 build
codes, gives every value that differs.

What changes
~~~~~~~~~~~~

==========================  ================================  ==============================================
unit                        released                          derivative
==========================  ================================  ==============================================
configuration decoder       13-bit size, 11-bit pair index    14-bit size, 12-bit pair index (bits 27:16),
                                                              one-cycle hold after a payload write,
                                                              ``BUILD_CAPACITY``, ``REVISION`` 0x0300
merge unit                  build count up to 4,096           build count up to 8,192
map builder, map entries    ``{match, 3'b0, code[11:0]}``     ``{match, 2'b0, code[12:0]}``
map output buffers          12-bit build code                 13-bit build code
payload requests            1-bit entry select                2-bit entry select
payload banks               256x64, 64-bit collar             256x128, 128-bit collar, read-modify-write
entry select at the bank    2:1                               4:1
==========================  ================================  ==============================================

The payload bank stays ``b[3:1]``, the word is ``b[11:4]`` and the entry
``{b[12], b[0]}``, so consecutive pairs still spread over all eight banks
and a code below 4,096 keeps its released bank and word. The entry select
stays at the bank, so crossbar 2's return buses keep their 35 bits.

A pair fills half a word and the macro has no write mask, so each payload
write reads its word, merges the pair into its half and writes the word
back. The packet acts only after every earlier row has left, so no lookup
competes for the bank. The hazard is the packet behind it. The released
decoder takes one every cycle once the lookup is idle, so a second pair of
the same word would read the word before the first pair is written, and a
BIST start would clear the word under the write. The decoder therefore
takes nothing in the cycle after a payload write, and the table loads at
one pair every two cycles. The read data goes from the macro's output
through the merge back to its data input in one cycle, which leaves
1,000 - 35 - 240 - 55 = 670 ps at SS in the grade.

``LANES``, ``ROB_ROWS``, ``QUEUE_DEPTH``, the map banks, the staging
memories, the streams, the port budgets, the pipeline with its 8 edges of
latency, the rates, scan and the clock stay as released. BIST keeps its
2,566 cycles, with 128-bit collars on the payload banks. A full-size merge
is now 8,192 + 8,192 = 16,384 entries, which at 0.99 entries a cycle may
take 16,384 / 0.99 = 16,549 cycles.

RTL
~~~

The released units wrote the build-code width, the size field, the pair
field and the payload word width as literal numbers, so a larger maximum in
the package alone would store a size of 8,192 as 0 and wrap build code
4,096 to 0. The common units now take every such width from package
constants. Each part has its own part package, ``rtl/mje_part_pkg.sv`` for
the released parts and ``rtl/8k/mje_part_pkg.sv`` for the derivative.
``rtl/8k/`` also holds the derivative's top ``troyes_mje_8k``, which wraps
the common top ``troyes_mje`` as ``u_core``, and the 256x128 bank wrapper.
The lookup generates the released ``payload_bank`` only when a word holds
two entries and ``wide_payload_bank`` only when it holds four, so the
released netlist is unchanged. The derivative's payload banks are
``u_core.u_lookup.wide_payload_bank[0..7]``.

The width change lands first, on the released parts alone, once equivalence
shows both released netlists (synthesized and final) unchanged and the
rebuilt final DEF is the same file as Release 2.2's. The derivative's logic
follows, and its flow settings (macro list, walls, channel members, spare
grid, macro power) are its own. The locked testbenches check the released
interface, so the derivative gets a testbench of its own, written from the
interface specification by someone other than the RTL's author, with a
256x128 model that has the stuck-bit options and the memory clock check.

Cells and floorplan
~~~~~~~~~~~~~~~~~~~

The wider collars, the read-modify-write path, the 4:1 select and one more
code bit through the map stage, the queues and the merge add about 3,000 to
4,000 logic cells to the released 53,641, and the limits plan 57,000. The
first synthesis of the derivative counted 56,989 (commit 3f6ebe7), and the
layouts of the RTL freeze count 56,519, so the planned size stands.

==================================  ======================================  ============
item                                arithmetic                              result
==================================  ======================================  ============
map banks (256x64)                  8 x 16.72 x 42.0 um                     5,617.9 um2
payload banks (256x128)             8 x 16.72 x 84.0 um                     11,235.8 um2
staging memories (128x64)           4 x 8.36 x 33.6 um                      1,123.6 um2
all macros                          5,617.9 + 11,235.8 + 1,123.6            17,977 um2
standard cells                      estimate                                11,000 um2
core at 56%                         (17,977 + 11,000) / 0.56                51,745 um2
width at 1.8:1                      sqrt(1.8 x 51,745)                      305 um
height                              51,745 / 305                            170 um
band, payload banks in both walls   170 - 2 x 84.0                          2 um
band, map north, payload south      170 - 42.0 - 84.0                       44 um
wall length                         (2 x 8.36 + 16.2) + 4 x (2 x 16.72      231.48 um
                                    + 16.2)
room east of the walls              305 - 231.48                            73.5 um
==================================  ======================================  ============

The released die has two map pairs and two payload pairs in each wall, but
84 um banks in both walls would leave no band. Every map pair therefore
stands in the north wall behind the build staging pair, and every payload
pair in the south wall behind the probe staging pair, as mirrored pairs on
16.2 um channels. The band is a third narrower than the released 66.12 um.
Crossbar 1 works along the north wall, crossbar 2 crosses the band from the
map output buffers to the payload channels, and the reorder buffer and
output stage take the full height of the east end. A payload channel is
84 um deep and carries twice the pin escapes (2 x 267 = 534 against
2 x 139 = 278) and the collar cells of a map channel, so the first trial
reads the density and congestion maps of both walls before anything is
fixed. The
outline is fixed at the derivative's RTL freeze from its measured area at
56% utilization and never grows. The spare groups get a new grid that keeps
every register within the released 33 um of a spare of each kind.

Power
~~~~~

Each 256x128 is counted at 7 mW when active, the 256x64's 4 mW scaled by
its columns (bit lines, sense amplifiers and write drivers double, decoders
and control do not). The fixed macro power is then 8 x 4 + 8 x 7 + 4 x 3 =
100 mW against 76 mW, so the workload at TT comes to about 108.9 + 24 =
133 mW at 1.0 ns. That is above the released grade's 125 mW goal, which the
derivative does not carry, so its power is reported and not bounded. The
payload banks put 56 mW into the south wall against 32 mW of map banks in
the north wall, so we read the drop per wall, in the workload and in BIST.

In BIST the derivative draws more than in the workload, as the released
die does. ``make PART=troyes_mje_8k bist-power`` runs sign-off's power and
drop checks on the derivative testbench's ``mbist`` run in the mbist mode
at TT. That run loads the whole payload table and a job before the BIST,
so activity is counted only over edges 17,114 to 19,676, from the
controller's start to done. In that window every 256x64 and 256x128 is
clocked 2,560 times and every 128x64 port 640 times, and the target fails
if they are not. The drop is read per wall from sign-off's voltage at
every cell pin. On the closing layout (commit 14f4d7a):

========================================  =================  =================
BIST at TT                                1,000 MHz grade    800 MHz part
========================================  =================  =================
power                                     164.4 mW           152.1 mW
VDD drop, north wall, south wall, rest    1.45, 1.34, 0.79%  1.35, 1.25, 0.67%
VSS drop, north wall, south wall, rest    0.78, 0.78, 0.82%  0.73, 0.73, 0.67%
========================================  =================  =================

That is 33 mW over the grade's workload. The worst point is not in the
payload banks but at the westmost staging memory of the north wall, which
stands about 22 um west of the first VDD feed point. Every drop stays
within 3%.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen as of commit 8e6f112, after its first full
pass (record Derivative first full pass). That pass, on the trial outline
of 305.208 x 169.56 um, measured the area that the outline is fixed from:

==================================  ======================================  ============
item                                arithmetic                              result
==================================  ======================================  ============
standard cells, spares aside        scan flops, tree and repair in          11,206.9 um2
taps                                                                        218.9 um2
macros                                                                      17,977.3 um2
core at 56%                         (11,206.9 + 218.9 + 17,977.3) / 0.56    52,505.5 um2
height at 1.8:1                     sqrt(52,505.5 / 1.8)                    170.79 um
rows                                8 x 79 + 4, the row rule of the walls   636, 171.72 um
sites                               52,505.5 / 171.72 / 0.054, rounded up   5,663, 305.802 um
outline                             305.802 x 171.72 um, 1.78:1             52,512 um2
==================================  ======================================  ============

The first layout in this outline fills 55.96% of it without the spares
(56.13% with them), and the spare grid takes 47 groups. The outline never
grows from here. The band is now 45.72 um tall and 74.32 um of the core's
width lie east of the walls.

The first layout on this outline placed at -159.2 ps, far from the plan's
aim of about 5% of the period, because both crossbars run the full wall
length and the placer drew the bank queues towards the reorder buffer
(design review, rows R30-F1 to R30-F5). Its routed layout missed by
26.6 ps at SS on a port path, so the closing work went into the layout.

Closing layout
~~~~~~~~~~~~~~

The closing layout keeps the frozen RTL and outline and changes four
things (record Derivative closure in the frozen outline).

* Each pair's bank queue registers stand in a fence at their channel's
  mouth. The fence spans the mouth and 12 um past it on either side and
  has rows enough to fill it to 45% before the scan swap, so it is about
  5 um deep and leaves the middle of the 45.72 um band to the lanes and
  the crossbar buses. Only the registers are fenced, because the placer
  keeps every other cell out of a region, and the queues' logic places
  around them.
* The probe port's handshake registers and the reset input register stand
  in a small fence at the west edge, level with the probe pins, where the
  decoder and the reset tree had drawn them 238 um east.
* The payload channels are 21.6 um wide, so the south wall is 253.08 um
  long. Its mouths carry twice a map channel's pin escapes. The band east
  of the shorter north wall is a spare field of its own, and the spare
  grid takes 50 groups.
* Setup repair closes every end that can meet, not only the worst, and
  runs at the router's high effort. Hold is repaired to 16 ps. Detailed routing starts within the
  released 20 ps of setup on global routes.

The placed layout reads -149.6 ps before any setup repair, which still
misses the aim, but the flow repairs setup from the tree on. After the
tree's repair the layout is at -7.3 ps and on global routes at +33.5 ps,
within 5% of the period before detailed routing starts. The skew bound of
18 ps is for the tree's own registers, without the reorder buffer's row
count, which is clocked late on purpose, and the spare flops. They spread
over 16.8 ps at FF. Hold is repaired to 16 ps, so that sign-off, whose
extraction reads a few tenths of a ps less on some scan links, keeps the
15 ps of the released die. The closing layout gives SIGNOFF PASS for both
parts (commit 14f4d7a).


Sizing
------

This estimate of the first plan is for ``LANES`` = 8, ``ROB_ROWS`` = 16 and
``QUEUE_DEPTH`` = 8, with the structures of Release 1.0. Section Logic area
recovery gives the measured counts of Release 1.1. It includes the correction found in the design review
(finding DR-17), in which the reorder
buffer's write selects alone came to about 12,700 cells.

====================================================  =========  ========
unit                                                  registers  cells
====================================================  =========  ========
reorder buffer, compactor, output and skid registers  6,100      23,000
crossbars 1 and 2 with queues and map output buffers  2,900      17,000
merge unit                                            2,700      7,000
MBIST controller and 20 collars                       300        5,000
decoder, lane stage, input registers                  700        4,000
total                                                 12,700     56,000
====================================================  =========  ========

The block thus comes to about 56,000 to 58,000 cells, above the stated
50,000. The count that sign-off compares is the synthesized logic without
buffers and ties. The first synthesis measured 68,797 such cells (69,526 at
RTL freeze), so the limits planned 70,000 cells, and the sign-off size
check allows 1.5 times the plan. Since Release 1.1 (54,279 cells) they
plan 54,000.

The requirements let ``LANES`` move between 6 and 8 after trial synthesis, and
the count alone would point to 7. The specification's limits, however, hold
the bench to 6.0 codes a cycle sustained and 7.9 at peak, which only
``LANES`` = 8 can reach (at 7 lanes the peak is 7 and the sustained rate
5.25). The build is therefore planned at ``LANES`` = 8.


Throughput
----------

At ``LANES`` = 8 the block must take 8 codes a cycle on conflict-free beats
and sustain 6.0 on uniformly spread codes (three quarters of ``LANES``). At
6 codes a cycle each of the 8 map banks serves on average 0.75 requests a
cycle, and the bank queues and the reorder buffer absorb the bursts. The
plan's first estimate, from a cycle model with oldest-first banks and two
lookups of two cycles each, is given below.

============  ===============  ==========================
``ROB_ROWS``  ``QUEUE_DEPTH``  codes a cycle, uniform
============  ===============  ==========================
16            8                about 6.4
12            8                about 6.1
8             8                about 5.6
============  ===============  ==========================

At 16 rows that is about 7% above the target. The project's own cycle
model repeats the estimate (the models' document, section Lookup
throughput): 6.42 codes a cycle at 8 lanes, 16 rows and queues of 8, 6.10
with 12 rows, and about 5.4 at any row count with queues of 4. That fixed
``ROB_ROWS`` at 16 and ``QUEUE_DEPTH`` at 8. A queue must also hold at least
``LANES`` requests, because the lane stage moves a whole row at once and a
row with all its codes on one bank could otherwise never enter.

==============================  =============  ===============
bench figure                    run            limit
==============================  =============  ===============
``sustained_codes_per_cycle``   workload       at least 6.0
``peak_codes_per_cycle``        peak           at least 7.9
``probe_latency_cycles``        peak           at most 11
``merge_entries_per_cycle``     merge_short    at least 0.99
``mbist_cycles``                mbist          at most 29,999
==============================  =============  ===============

Each figure is printed by its own run only.


Ports and budgets
-----------------

The port list is in the interface specification, section Ports. The budgets
below are the time outside the block, and each applies to the stream's
backward signal too (``bdict_ready`` has 500 ps of output delay and
``result_ready`` 625 ps of input delay). What is left inside is the period
minus the outside budget and the 35 ps setup uncertainty.

=================================  =====  ==========  ==========================  =====
interface                          edge   outside     inside (ps)                 pins
=================================  =====  ==========  ==========================  =====
build dictionary (``bdict_*``)     west   500 ps      1,250 - 500 - 35 = 715      136
probe dictionary (``pdict_*``)     west   500 ps      1,250 - 500 - 35 = 715      136
probe stream (``probe_*``)         west   550 ps      1,250 - 550 - 35 = 665      131
result stream (``result_*``)       east   625 ps      1,250 - 625 - 35 = 590      519
scan (``scan_*``)                  west   shift only                              33
clock and reset                    west                                           2
=================================  =====  ==========  ==========================  =====

Every ready and ``result_valid`` comes straight from a register, so each
outgoing crossing has one register and no logic on the inside.
``result_ready`` reaches the output register's enable, the reorder buffer's
retire decision and ``answer_ready``, a few gates each.

The minimum external delay of an input is 0 ps, so the first register
behind an input needs a data delay of at least its hold time, its clock skew
from the mean arrival (from which the budgets count) and the 10 ps
uncertainty. The west end keeps room for those hold buffers. Every output
holds its value for 30 ps past the mean arrival (a minimum output delay of
-30 ps), which gives the chip's capture register its hold time. A
``DFFHQNx1`` behind 20 um of wire needs about 17 ps at FF and 26 ps at SS.

``rst_n`` reaches the ready registers through ``port_enable`` and is
therefore a timed input. The requirements give it no budget, so the
constraints give ``rst_n``, ``scan_en`` and ``scan_in`` 40% of the 800 MHz
period outside the block (500 ps at speed, 4 ns in shift), which the
1,000 MHz grade keeps in ps. That figure must be confirmed at integration.

Other targets: signals up to M7, M8 and M9 for power, SLVT on at most 28% of
the cells with LVT unrestricted.


Main risks
----------

* The crossbar buses cross the macro array, about 140 request bits into
  crossbar 1 (8 lanes of an 8-bit word, a 2-bit entry, a 7-bit tag and a
  valid), 150 into crossbar 2 and 310 return bits. Their wires set the
  crossbar cycles, and only two spare edges exist at ``LANES`` = 8 and none
  below.
* Hold at the macro pins leaves -1 to 4 ps at FF at the minimum tap offset,
  in channels that are already full of collars, output buffers and pin
  escapes.
* The merge decision loop and its prefetch must close in one cycle.
* The reorder buffer's write ports take the largest share of the cells, and
  the estimate is already above 50,000 at ``LANES`` = 8.
* ``rst_n`` is timed into the ready registers, and its 500 ps budget is
  our own choice, not a stated requirement.
