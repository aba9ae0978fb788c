Troyes-MJE interface
====================

Troyes-MJE joins a probe column to a build column whose dictionaries are both
sorted. The host first streams the two dictionaries into the block, which
merges them into a code map (probe code to build code). Probe codes then pass
through that map and a payload table, and every matching row leaves on the
result stream in probe order. Everything the host sees is described here:
ports, the probe stream and its configuration packets, registers, counters,
error flags, the result format, and what happens when two requests meet.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready stream happens at a rising edge where both ``valid`` and ``ready``
are high. Once ``valid`` is high it stays high, with its data stable, until the
transfer, or until ``rst_n`` is sampled low, after which the source may
withdraw the beat. ``ready`` may rise and fall at any time.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - 1,000 MHz clock, or 800 MHz for the 800 MHz part (the same die from
       Release 2.1; Release 1.5 and earlier were 800 MHz only)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``bdict_valid``
     - in
     - 1
     - build dictionary beat on offer
   * - ``bdict_ready``
     - out
     - 1
     - block takes the beat; comes straight from a register
   * - ``bdict_data``
     - in
     - 128
     - up to 16 bytes of one entry, byte 0 in bits 7:0
   * - ``bdict_len``
     - in
     - 5
     - bytes carried in this beat, 0 to 16
   * - ``bdict_last``
     - in
     - 1
     - last beat of the entry
   * - ``pdict_valid``, ``pdict_ready``, ``pdict_data``, ``pdict_len``, ``pdict_last``
     - 
     - 
     - probe dictionary stream, as the build dictionary stream
   * - ``probe_valid``
     - in
     - 1
     - probe beat or configuration packet on offer
   * - ``probe_ready``
     - out
     - 1
     - block takes the beat; comes straight from a register
   * - ``probe_data``
     - in
     - 128
     - eight 16-bit probe codes, or a configuration packet
   * - ``probe_cfg``
     - in
     - 1
     - the beat is a configuration packet
   * - ``result_valid``
     - out
     - 1
     - result beat on offer; comes straight from a register
   * - ``result_ready``
     - in
     - 1
     - the aggregator takes the beat
   * - ``result_data``
     - out
     - 512
     - eight 64-bit result lanes, or an answer in lane 0
   * - ``result_count``
     - out
     - 4
     - valid result lanes in this beat, 1 to 8; 0 on an answer
   * - ``result_cfg``
     - out
     - 1
     - the beat is an answer to a register read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held low in normal operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The dictionary and probe ports sit on the west edge and the result ports on
the east edge. The timing budgets at the ports are 500 ps outside the block
for both dictionary streams, 550 ps for the probe stream and 625 ps for the
result stream, in both directions of each stream.


Dictionary streams
------------------

Each dictionary entry is a byte string of 0 to 64 bytes, sent as one or more
beats. Every beat but the last of an entry carries exactly 16 bytes; the last
carries 0 to 16 and has ``last`` set. An empty string is one beat with
``len`` = 0 and ``last`` set. A string of 16, 32 or 48 bytes may also end
with an empty last beat, and is then the same string and not malformed.
Bytes compare as unsigned numbers, byte 0 first,
and a proper prefix sorts before the longer string. Entry ``j`` of the build
dictionary (counting from 0) has build code ``j``. Entry ``i`` of the probe
dictionary is the map entry for rebased probe code ``i``.

Both dictionaries must be strictly increasing. If one is not, the map is
undefined for that job, but the merge still takes exactly the configured
number of entries on each side and ends normally.

The block accepts dictionary beats only while a merge is active, and on each
side only up to the last beat of the entry count given by ``PROBE_SIZE`` or
``BUILD_SIZE``. ``bdict_ready`` and ``pdict_ready`` are low at every other
time, so entries of the next job wait in the source until their merge-start
packet has acted.

Malformed entries are counted in ``DICT_ERROR_COUNT`` and set the error flag
``DICT_FORMAT``, both two edges after the entry's last beat is transferred.
The merge goes on with a defined entry:

* A beat without ``last`` that carries fewer than 16 bytes is padded with zero
  bytes to 16.
* A ``len`` above 16 is taken as 16.
* An entry of more than four beats keeps its first 64 bytes, and the further
  beats are accepted and dropped, even when they are empty.

A malformed entry counts once, however many of these rules it breaks.

Merge rate
~~~~~~~~~~

Every cycle the merge compares one 16-byte chunk of the current probe entry
with the same chunk of the current build entry, and then retires one entry or
steps both entries to their next chunk. Strings of 16 bytes or less therefore
retire one entry a cycle, and an equal pair takes two cycles for its two
entries. Of a longer entry the merge holds only chunk 0 ahead of time. Its
later chunks are read from staging once it is the current entry of its side,
one read a cycle on each side, and a chunk can be compared two cycles after
its read. Each side's staging holds up to 32 entries, so entries wait there
whenever the merge falls behind their stream.

An entry has C chunks and is sent in C beats (2 for 17 to 32 bytes, 3 for 33
to 48 and 4 for 49 to 64), or in C + 1 when it ends with an empty last
beat. P is the number of leading chunks that it shares
with the entry it is compared against, so the order is decided in chunk P.
Entries decided in chunk 0 (P = 0) need only the chunk 0 that is read ahead,
and they retire one a cycle as long as they wait in staging, like short
strings. Once staging runs empty, the streams set the pace, which is one entry
every C cycles on each stream.

For P of 1 or more, the table gives the cycles per retired entry in steady
state, for entries of one length sent with beats back to back on both
dictionary streams. Sides alternate when every entry sorts between two
entries of the other side. A run is a series of unmatched entries on one side
that all sort below the current entry of the other side.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - dictionaries
     - cycles per retired entry
   * - equal, every probe entry matched
     - (C + 3) / 2, for any P
   * - sides alternate
     - P + 2.5 for C = 2 or 4, and for C = 3 either P + 2 or P + 3,
       depending on how the series starts
   * - run, P = C - 1
     - P + 2
   * - run, P from 1 to C - 2
     - P + 3 for entries that wait in staging (4.06 measured at C = 3,
       P = 1 and 4.94 at C = 4, P = 2); C when the run arrives from the
       streams into empty staging (3.0 at C = 3 and 4.0 at C = 4)

For example, take 64-byte probe entries that all sort below the current build
entry and share their first 16 bytes with it (C = 4, P = 1). A probe entry
that becomes current at cycle t has chunk 0 compared at t, while that cycle's
staging read fetches chunk 0 of the entry behind it. Chunk 1 is read at t + 1
and compared at t + 3, which retires the entry, and the next entry is current
at t + 4. Chunks 2 and 3 are still being read at t + 2 and t + 3, so every
entry of the run starts the same way and takes 4 cycles. A run of 100 such
entries adds 400 cycles to the merge, which is also the pace of the probe
stream at four beats an entry. Had the same entries differed from the build
entry in their first 16 bytes (P = 0), those waiting in staging would have
retired one a cycle.

The start of a merge and the map builder's last writes add cycles of their
own, and the last writes depend on how many probe entries the last group of
32 holds. A rate is best measured as the difference between two merges that
differ only in the length of one series, with the same number of probe
entries in their last group, or with 24 or fewer in both.


Probe stream
------------

A beat with ``probe_cfg`` = 0 carries eight probe codes, code ``k`` in
``probe_data[16k+15:16k]``. Code 0 is the earliest row. Each code is one row
of the probe column.

The rows are numbered from 0, and the numbering restarts at 0 when a
merge-start packet is accepted (and at reset). The row number advances by one
for every probe code accepted, whether the code gives a result, is out of
range, or is dropped because the map is absent. The row number is 32 bits wide
and wraps.

For each code ``c`` the block computes the rebased code ``p = c - CODE_BASE``.
A code with ``c < CODE_BASE`` or ``p >= PROBE_SIZE`` is out of range: it gives
no result and is counted in ``RANGE_MISS_COUNT``. Otherwise map entry ``p``
is read. An entry without a match gives no result. An entry with a match
gives build code ``b``, and payload entry ``b`` is read. The row gives a
result when that entry's presence bit is set.

The map and the payload table are each spread over eight memory banks so
that consecutive codes land on different banks. Map entry ``p`` lies in map
bank ``p[2:0]``, and payload entry ``b`` in payload bank ``b[3:1]``. Two
codes of one beat meet on a bank when they share one of these bank numbers,
which costs latency and throughput but never changes a result.

A probe beat meets one of three map states:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - map state
     - outcome for the beat
   * - valid
     - looked up as above
   * - absent, merge active
     - the beat waits in the input register until the merge is done and
       the map is valid, then is looked up (see Results for the register
       behind it)
   * - absent, no merge active
     - the beat is taken at once and gives no results; its eight codes are
       counted in ``NO_MAP_COUNT``, never in ``RANGE_MISS_COUNT``, and set
       the error flag ``NO_MAP``

The map is absent after reset, after a BIST run, and from an accepted
merge-start until that merge is done.


Configuration packets
---------------------

A beat with ``probe_cfg`` = 1 is a configuration packet. A packet is a
barrier: it waits in the input register until every earlier probe row has
left the block (its results, if any, transferred to the result register
stage), and only then acts. Register writes therefore never change the rules
under rows in flight, and an answer never overtakes a result. The barrier
holds back only the probe stream. Dictionary streams and a running merge go on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - opcode
   * - 15:8
     - register address (``REG_WRITE``, ``REG_READ``)
   * - 26:16
     - payload pair index ``w`` (``PAYLOAD_WRITE``)
   * - 63:32
     - value (``REG_WRITE``)
   * - 95:64
     - payload entry for build code ``2w`` (``PAYLOAD_WRITE``)
   * - 127:96
     - payload entry for build code ``2w+1`` (``PAYLOAD_WRITE``)

Bits that a packet does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - opcode
     - action
   * - 1
     - ``REG_WRITE``
     - writes ``value`` to the register; no answer
   * - 2
     - ``REG_READ``
     - answers with one beat that carries the register's value
   * - 3
     - ``PAYLOAD_WRITE``
     - writes payload entries ``2w`` and ``2w+1``; no answer
   * - 4
     - ``MERGE_START``
     - starts a merge with the configured sizes; no answer
   * - 5
     - ``BIST_START``
     - starts a March C- run over all 20 memories; no answer

A payload entry is ``{presence, payload[30:0]}``, presence in bit 31.
Opcodes 0 and 6 to 15 are refused with the error flag ``BAD_PACKET`` and do
nothing else.

A packet that cannot be obeyed does nothing except count in
``REFUSED_COUNT`` and set its flag:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - packet
     - flag
   * - ``PROBE_SIZE`` above 8,192 or ``BUILD_SIZE`` above 4,096
     - ``SIZE_RANGE``
   * - ``MERGE_START``, or a write to ``PROBE_SIZE`` or ``BUILD_SIZE``, while
       a merge is active
     - ``BUSY``
   * - ``MERGE_START``, ``PAYLOAD_WRITE`` or ``BIST_START`` while BIST runs
     - ``BUSY``
   * - ``BIST_START`` while a merge is active
     - ``BUSY``
   * - ``REG_WRITE`` to a read-only or unused address, ``REG_READ`` of an
       unused address, unknown opcode
     - ``BAD_PACKET``

A refused ``REG_READ`` still answers, with value 0, so that the host never
waits for a missing answer.

Accepted ``MERGE_START`` clears the map-valid flag, sets the merge active,
restarts the row numbering at 0 and opens both dictionary inputs for the
configured entry counts. The merge is done when all ``PROBE_SIZE`` probe
entries and all ``BUILD_SIZE`` build entries have been taken and retired
(build entries left over after the probe side ends are read and discarded),
and the last word of the map has been written. Only then is the map marked
valid and the merge inactive. A merge with ``PROBE_SIZE`` = 0 still takes and
discards its build entries. Raising ``PROBE_SIZE`` after a merge brings codes
into range whose map entries that merge never wrote; their results are
undefined until the next merge. A merge with both sizes 0 is done at once: a
``STATUS`` read transferred 4 or more edges after the ``MERGE_START`` finds
the merge done and the map valid.

Accepted ``BIST_START`` marks the map absent, sets the ``PAYLOAD_LOST`` flag,
clears the 20 fail flags and runs March C- on every memory of the block. The
memories are all zero afterwards, so the payload table must be loaded again
before the next job. While BIST runs, probe beats are treated as for an absent
map with no merge active, so packets behind them still act. A status read
during BIST is answered.


Registers
---------

Every register is 32 bits wide; unused bits read as 0 and are ignored on a
write. The size limits are the one exception: a write to ``PROBE_SIZE`` or
``BUILD_SIZE`` is checked on its whole 32-bit value, so that a value such as
16,384 is refused instead of wrapping to 0. Reset sets every register to its
reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 54

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``CODE_BASE``
     - RW
     - 0
     - bits 15:0, subtracted from every probe code
   * - 0x01
     - ``PROBE_SIZE``
     - RW
     - 0
     - bits 13:0, probe dictionary entries, 0 to 8,192
   * - 0x02
     - ``BUILD_SIZE``
     - RW
     - 0
     - bits 12:0, build dictionary entries, 0 to 4,096
   * - 0x03
     - ``JOIN_KIND``
     - RW
     - 0
     - bit 0: 0 for an inner join, 1 for a semi-join
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 map valid, bit 1 merge active, bit 2 BIST running, bit 3 BIST
       done since the last ``BIST_START``
   * - 0x05
     - ``ERRORS``
     - RW1C
     - 0
     - sticky error flags, below; writing 1 to a bit clears it, but a flag
       set in the same cycle as that write stays set
   * - 0x06
     - ``BIST_FAIL``
     - RO
     - 0
     - bits 19:0, one sticky fail flag per memory, below
   * - 0x08
     - ``ROW_COUNT``
     - RO
     - 0
     - current row number, which is the number of probe codes accepted since
       the last merge-start
   * - 0x09
     - ``RESULT_COUNT``
     - RO
     - 0
     - result lanes transferred since reset
   * - 0x0A
     - ``RANGE_MISS_COUNT``
     - RO
     - 0
     - out-of-range probe codes since reset
   * - 0x0B
     - ``NO_MAP_COUNT``
     - RO
     - 0
     - probe codes dropped for an absent map since reset
   * - 0x0C
     - ``DICT_ERROR_COUNT``
     - RO
     - 0
     - malformed dictionary entries since reset
   * - 0x0D
     - ``REFUSED_COUNT``
     - RO
     - 0
     - refused packets since reset
   * - 0x10
     - ``PROBE_STALL_COUNT``
     - RO
     - 0
     - edges at which the probe stream was held back since reset (from
       Release 1.3)
   * - 0x12
     - ``REVISION``
     - RO
     - 0x300
     - bits 15:8 major and bits 7:0 minor release number of the layers
       that the die carries (from Release 1.5)
   * - 0x13
     - ``BUILD_CAPACITY``
     - RO
     - 0x2000
     - derivative only: build codes that the part takes, 8,192. Unused on
       the released parts.

Counters are 32 bits wide and wrap. ``RESULT_COUNT`` counts lanes one cycle
after their beat is transferred, so a read can miss up to two result beats:
one still waiting in the output stage and one transferred in the cycle
before the read acts. The other counters count when the event happens, so a
read behind a probe beat always includes that beat.

``PROBE_STALL_COUNT`` is present from Release 1.3; earlier releases refuse a
read of 0x10 with ``BAD_PACKET``. It counts every rising edge of ``clk`` at
which ``probe_valid`` is high and ``probe_ready`` low, whatever holds the
stream back: bank conflicts, a packet waiting for the rows in flight,
back-pressure from the result stream, BIST or a merge in progress. Like the
other event counters it counts at the edge itself, so a read includes every
stalled edge before the packet acts. Reset holds it at 0 up to the third
edge after the last low sample of ``rst_n``. The fourth edge counts if
``probe_valid`` is high, because ``probe_ready`` only rises there (section
Reset).

``REVISION`` is present from Release 1.5. Earlier releases refuse a read of
0x12 with ``BAD_PACKET``. Bits 31:16 read 0. The value names the release of
the die's layers, so a later metal-only change of the block brings its own
value. Releases 2.0 and 2.1 behave at their ports exactly as Release 1.5
does, cycle for cycle, and this register is how the host tells them apart.
Release 3.0 differs from them only at a reset that meets a packet (section
Reset). The register names the release of the die, not the part: one die
serves both the 1,000 MHz grade and the 800 MHz part, so the host knows the
part by the clock that it gives it, and the derivative by
``BUILD_CAPACITY``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - release
     - ``REVISION``
     - major, minor
   * - 1.5
     - 0x0000_0105
     - 1, 5
   * - 2.0
     - 0x0000_0200
     - 2, 0
   * - 2.1
     - 0x0000_0201
     - 2, 1
   * - 3.0
     - 0x0000_0300
     - 3, 0

A read is answered like any other and moves no counter, and a write is
refused with ``BAD_PACKET`` as for every read-only register. Addresses 0x07,
0x0E, 0x0F, 0x11 and every address from 0x14 up stay unused, and so does
0x13 on the released parts.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - bit
     - flag
     - set by
   * - 0
     - ``NO_MAP``
     - a probe beat taken while the map is absent and no merge is active
   * - 1
     - ``DICT_FORMAT``
     - a malformed dictionary entry
   * - 2
     - ``SIZE_RANGE``
     - a size write above its limit
   * - 3
     - ``BUSY``
     - a packet refused because a merge or BIST is active
   * - 4
     - ``BAD_PACKET``
     - an unknown opcode or a bad register access
   * - 5
     - ``PAYLOAD_LOST``
     - an accepted ``BIST_START``

The memories in ``BIST_FAIL`` are numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - memories
   * - 7:0
     - code-map banks 0 to 7
   * - 15:8
     - payload banks 0 to 7
   * - 17:16
     - build staging memories, low and high half of the 128-bit word
   * - 19:18
     - probe staging memories, low and high half


Results
-------

A result beat carries the results of one row group, which is the
``LANES`` consecutive probe codes that the block looks up together.
``LANES`` is 8 on every part, so a row group is one probe beat. Its
results are packed into lanes 0 to
``result_count - 1`` in increasing row order, lane ``k`` in
``result_data[64k+63:64k]``. The other lanes are 0. A group with no result
gives no beat, and the block never holds results back to fill a beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - lane bits
     - field
   * - 63:32
     - row number
   * - 31
     - presence, always 1 in a result
   * - 30:0
     - payload; 0 in a semi-join

An answer to ``REG_READ`` is a beat with ``result_cfg`` = 1 and
``result_count`` = 0. Lane 0 carries the value in bits 31:0 and the register
address in bits 39:32; every other bit is 0.

Results and answers leave in the order of the probe beats and packets that
caused them. When ``result_ready`` is low the block holds the offered beat,
fills its internal buffers and then lowers ``probe_ready``. Dictionary
streams are not held back by the result stream.

The probe input has two registers. A beat or packet that cannot leave
waits in the input register, one more item is taken into a register behind
it, and ``probe_ready`` falls only when both are full.

With ``result_ready`` held high, and no two codes on one memory bank within
any beat in flight, probe items leave the input register in order, each by
its due edge. The last result of a beat is transferred at most 7 edges after
its due edge, and the answer to a ``REG_READ`` at most 2 after. An item's
due edge is the latest of:

- the edge after its own transfer;
- the due edge of the item ahead plus 1, or plus 2 when that item is a
  ``REG_READ``, whose answer the next item waits for, or, on the
  derivative, a ``PAYLOAD_WRITE``, after which the decoder idles for one
  cycle;
- for a packet, which waits at the barrier, the last result of every beat
  ahead, taking a beat that gives no result at its due edge plus 7.

Every term comes from the ports: the transfers, the opcodes and the
results. Where nothing ahead holds it back, a beat taken at edge 0 is due at
edge 1, so its last result is transferred at edge 8 or earlier, whether the
beats come singly or back to back. The block's requirement allows 11. For
example, with beat A taken at edge 0, a ``REG_READ`` at edge 1 and beat B at
edge 3, the due edges are 1, 8 and 10, and A's result, the answer and B's
result are transferred at edges 8, 10 and 17. With three ``REG_WRITE``
packets offered back to back from edge 1 in place of the read, and B behind
them, B is due at edge 11 and its result is transferred at edge 18, 10 edges
after A's.

A beat that waits for a merge (see Probe stream) holds the input register
until the merge is done. The item taken into the register behind it waits
with it and leaves in order after it, and later items are held at the port.
The waiting beat counts as due at the edge before the first transfer that
follows the item behind it, and the items behind it are due as above.

The block sustains at least 6 codes a cycle on uniformly spread codes:
every code equally likely over the rebased probe range, a map in which
half of the probe entries match, 80% of the payload entries present, and
``result_ready`` held high, as in the testbench's ``workload`` run.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - two codes of one beat on one map bank
     - served one after the other, the lower lane first; the results are the
       same, only later
   * - codes of different beats on one map bank
     - served in arrival order; results still leave in row order
   * - codes on one payload bank
     - served one at a time in the order in which their map reads reach
       crossbar 2; those that reach it in the same cycle enter the older
       row first, then the lower lane. The results are the same, only later,
       and still leave in row order
   * - map builder writes and lookups
     - never meet, because lookups run only while the map is valid and the
       builder writes only while it is absent
   * - a packet and rows in flight
     - the packet waits until the rows have left
   * - ``PAYLOAD_WRITE`` and lookups
     - never meet, because the packet waits for the rows in flight and holds
       back the beats behind it
   * - ``PAYLOAD_WRITE`` during a merge
     - accepted; the payload banks are not used by the merge
   * - ``REG_WRITE`` of ``CODE_BASE`` or ``JOIN_KIND`` during a merge
     - accepted; it applies to the beats behind it
   * - BIST and probe beats
     - beats during BIST are dropped as for an absent map
   * - BIST and a merge
     - never meet: each start is refused while the other runs
   * - back-pressure on the dictionary streams
     - the merge waits; the probe beats behind it wait too
   * - back-pressure on the result stream
     - see Results; a merge still completes
   * - several refusals for one packet
     - one count in ``REFUSED_COUNT``; every flag that applies is set


Reset
-----

``rst_n`` is sampled at every rising edge. The block's own reset is the
registered input, fanned out through a register tree of two stages, so the
logic behind it resets three edges after the first low sample. The minimum
reset is one cycle: one low sample at edge R reaches every register of the
tree and the pipeline by edge R+3, and the handshake outputs stay low until
the whole tree has released, so no transfer can be taken by logic that is
still to be reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - in and after reset
   * - ``bdict_ready``, ``pdict_ready``, ``probe_ready``
     - low after the first edge that samples ``rst_n`` low, and until the
       fourth edge after the last low sample; ``probe_ready`` is then high,
       the dictionary readies stay low until a merge-start
   * - ``result_valid``
     - low after the first edge that samples ``rst_n`` low; an offered beat
       is dropped
   * - ``result_data``, ``result_count``, ``result_cfg``
     - undefined while ``result_valid`` is low
   * - ``scan_out``
     - chain contents; not reset

A beat or packet that the block takes at the edge that first samples
``rst_n`` low is dropped with everything in flight, whatever its opcode. A
result beat transferred at that edge is delivered. An access in the first
cycle that a ready is high again is taken normally.

Reset sets the registers and counters to their reset values, marks the map
absent, ends a merge or BIST run, and restarts the row numbering. It leaves
the contents of all memories alone, so the payload table survives a reset but
the map must be built again. After a reset during a merge the host sends
both dictionaries again, from their first entry, behind a new merge-start;
the beats of the cut merge that were already taken are lost. After a reset
during BIST the memory contents are undefined, and a payload entry is
undefined until it is first written. A payload write taken before the edge
that first samples ``rst_n`` low may still complete in the three cycles
before the logic resets.


Memory test
-----------

``BIST_START`` runs March C- on all 20 memories in parallel, with the 256-word
address sequence. The 128-word staging memories take part while address bit
7 is 0 and are idle while it is 1. The sequence, with ``w0`` and ``w1``
writing all zeros and all ones and ``r0`` and ``r1`` expecting them, is
⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0), ten operations a
word, one a cycle. A read whose data differs from the expected word in any
bit sets that memory's fail flag. The run takes 2,560 operation cycles and
a short pipeline. With nothing ahead of it, a ``STATUS`` read transferred
2,564 or more edges after the ``BIST_START`` sees bit 3 set, and the fail
flags can then be read in ``BIST_FAIL``. One transferred 2,563 edges after
it still sees BIST running.


Derivative with 8,192 build codes
---------------------------------

The derivative ``troyes_mje_8k`` is a second part of the block that takes
build dictionaries of up to 8,192 entries, as many as the probe side. Its
payload banks are 256x128 memories holding four entries a word, and a build
code has 13 bits. The top module has the ports of section Ports, with the
same names, widths and directions. Like the released die, it is signed off
twice on one layout, as ``troyes_mje_8k_1000`` at 1.0 ns and as
``troyes_mje_8k_800`` at 1.25 ns.

This section gives every value of the derivative that differs from the
released parts (``troyes_mje_1000`` and ``troyes_mje_800``). Everything
else is as in the sections above, including the probe side, the result
format, latency, peak and sustained rates, the merge rate, the MBIST cycle
count, the ports and their budgets, the modes and scan.

Codes and formats
~~~~~~~~~~~~~~~~~

Build entry ``j`` has build code ``j`` for ``j`` from 0 to 8,191. A merge
takes up to 8,192 build entries, so a full-size merge retires 8,192 probe
and 8,192 build entries. Lookups and semi-joins work as released for every
build code from 0 to 8,191, and a semi-join reads the presence bit of the
selected payload entry. The map entry keeps its 16 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - map entry field
   * - 15
     - match
   * - 14:13
     - zero
   * - 12:0
     - build code ``b``

A payload entry is still ``{presence, payload[30:0]}``, presence in bit 31.
The payload table is spread over eight banks of 256 words of 128 bits.
Build code ``b`` lies in bank ``b[3:1]``, word ``b[11:4]`` and entry
``e = {b[12], b[0]}`` of that word, and entry ``e`` occupies word bits
``[32e+31 : 32e]``. The bank is still ``b[3:1]``, so consecutive pairs
spread over all eight banks. For a code below 4,096 (``b[12]`` = 0), bank
and word are those of the released parts, and the entry lies in bits 63:0
of the word.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - ``b``
     - binary
     - bank
     - word
     - entry
   * - 37
     - ``0_0000_0010_0101``
     - 2
     - 2
     - 1 (bits 63:32)
   * - 4,096
     - ``1_0000_0000_0000``
     - 0
     - 0
     - 2 (bits 95:64)
   * - 4,097
     - ``1_0000_0000_0001``
     - 0
     - 0
     - 3 (bits 127:96)
   * - 8,191
     - ``1_1111_1111_1111``
     - 7
     - 255
     - 3 (bits 127:96)

Codes 0, 1, 4,096 and 4,097 thus share word 0 of bank 0.

Payload writes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - ``PAYLOAD_WRITE`` field
   * - 3:0
     - opcode 3
   * - 27:16
     - pair index ``w``, 12 bits
   * - 95:64
     - payload entry for build code ``2w``
   * - 127:96
     - payload entry for build code ``2w+1``

Pair ``w`` lands in bank ``w[2:0]``, word ``w[10:3]``. It fills entries 0
and 1 (bits 63:0) when ``w[11]`` is 0, and entries 2 and 3 (bits 127:64)
when ``w[11]`` is 1. Pairs ``w`` and ``w`` + 2,048 therefore share one word.
For example, pair 5 (codes 10 and 11) and pair 2,053 (codes 4,106 and
4,107) both go to word 0 of bank 5, in the lower and the upper half.

The memory has no write mask, so each payload write is a read-modify-write
of one word in its bank. The block reads the word, merges the pair into its
half and writes the word back, and the other half keeps its contents.

In the cycle after a payload write is taken, the block takes neither a
packet nor a probe beat. At the port, ``probe_ready`` is low in the cycle
after any ``PAYLOAD_WRITE`` transfers, and inside, the decoder takes
nothing in the cycle after it accepts one, so that a beat already waiting
in the input registers is held too. Payload writes are therefore taken at
most one every two cycles. The next packet of any kind (a second pair into
the same word, a register read, ``MERGE_START``, ``BIST_START``) or probe
beat is taken two cycles after the payload write at the earliest. Loading
all 8,192 payload entries thus takes 4,096 packets and about 8,192 cycles.
A payload write refused while BIST runs still gets its idle cycle at the
port, but not in the decoder. The hold changes timing only, and the
results are those of every packet acting in order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - taken right behind a ``PAYLOAD_WRITE``
     - outcome
   * - the other pair of the same word (``w`` + 2,048 or ``w`` - 2,048)
     - both pairs are stored, and neither half is lost
   * - the same pair again
     - the later packet's entries remain
   * - a probe beat with a code of the pair
     - the lookup or semi-join sees the new entries
   * - ``BIST_START``
     - acts once the write is complete, as released: the map is marked
       absent, ``PAYLOAD_LOST`` is set, and March C- leaves every payload
       word at zero

A reset that meets a read-modify-write leaves the word either with the new
pair or as it was before the write. The other half of the word is kept in
both cases. The reset rules of the released parts apply otherwise.

Size and identity registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 54

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x02
     - ``BUILD_SIZE``
     - RW
     - 0
     - bits 13:0, build dictionary entries, 0 to 8,192
   * - 0x12
     - ``REVISION``
     - RO
     - 0x300
     - major 3 in bits 15:8, minor 0 in bits 7:0
   * - 0x13
     - ``BUILD_CAPACITY``
     - RO
     - 0x2000
     - build codes that the part takes, 8,192

A write to ``BUILD_SIZE`` is checked on its whole 32-bit value, as on the
released parts. A value of 8,192 is accepted and reads back as 0x0000_2000.
A value of 8,193 or more (16,384, for example) is refused with
``SIZE_RANGE``, adds one to ``REFUSED_COUNT`` and leaves the register
unchanged.

The host tells the derivative from the released parts by reading address
0x13, which answers 0x0000_2000 on the derivative. On the released parts
0x13 stays unused, so the read is refused with ``BAD_PACKET``, counts in
``REFUSED_COUNT`` and answers 0. A write to 0x13 is refused with
``BAD_PACKET`` on every part, as for any read-only register. From Release
3.0 the released parts read ``REVISION`` 0x0000_0300 too.

BIST flags
~~~~~~~~~~

BIST runs March C- over 256 words as released and takes as many cycles
(2,566 in the testbench). ``BIST_START`` marks the map absent and sets
``PAYLOAD_LOST`` as released, and March C- leaves every payload word at
zero. ``BIST_FAIL`` keeps one flag for each of the 20 memories in the
released positions: code-map banks in bits 7:0, payload banks 0 to 7 in
bits 15:8 and staging memories in bits 19:16. A payload bank's flag covers
all 128 bits of its words, so a stuck bit at bit 100 sets that bank's flag
as a stuck bit below bit 64 does.
