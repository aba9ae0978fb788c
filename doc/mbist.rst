Troyes-MJE memory test sequence
===============================

The block tests its 20 memories itself, with one March C- run over all of
them in parallel, started and read back by configuration packets on the
probe stream. The test program needs only the functional ports, the clock
at 800 MHz and the packet formats of the interface specification (section
Configuration packets).

Sequence
--------

All packets are beats with ``probe_cfg`` = 1. ``result_ready`` is held high.

==  ==========================================  ===========================================
#   probe_data[127:0]                           expected on the result stream
==  ==========================================  ===========================================
1   reset: ``rst_n`` low for at least one       ``probe_ready`` high from the fourth edge
    cycle, then high                            after the last low sample
2   ``0x...0000_0000_0000_0005`` (BIST_START)   nothing
3   ``0x...0000_0000_0000_0402`` (REG_READ of   one answer: ``result_cfg`` = 1, lane 0
    ``STATUS``), repeated until bit 3 is set    bits 39:32 = 0x04, bit 3 of bits 31:0
                                                is BIST done
4   ``0x...0000_0000_0000_0602`` (REG_READ of   one answer: bits 39:32 = 0x06, bits 19:0
    ``BIST_FAIL``)                              are the 20 fail flags, 0 for a good block
5   ``0x...0000_0000_0000_0502`` (REG_READ of   bit 5 (``PAYLOAD_LOST``) set, which
    ``ERRORS``), then                           the write clears
    ``0x...0000_0020_0000_0501`` (REG_WRITE)
==  ==========================================  ===========================================

Every packet field not shown is zero. The run takes 2,560 operation cycles
(10 operations on each of 256 words) and a short pipeline. With nothing
ahead of it, a ``STATUS`` read transferred 2,564 edges or more after the
``BIST_START`` sees the run done (interface specification, section Memory
test). A status poll every 100 cycles or so is enough, and a single read
after 3,000 cycles also serves.

Fail flags
----------

======  ===========================================  ==============
bits    memory                                       instance
======  ===========================================  ==============
7:0     code-map banks 0 to 7                        ``u_lookup.map_bank[N].u_ram.u_macro``
15:8    payload banks 0 to 7                         ``u_lookup.payload_bank[N].u_ram.u_macro``
17:16   build staging, bits 63:0 and 127:64          ``u_merge.staging_build[N].u_ram.u_macro``
19:18   probe staging, bits 63:0 and 127:64          ``u_merge.staging_probe[N].u_ram.u_macro``
======  ===========================================  ==============

A flag is sticky until the next ``BIST_START`` and is set by any read whose
data differs from the expected all-zeros or all-ones word in any bit. The
place of each memory and of its fail flag's scan flop is in the chain and
collar map (``views/troyes_mje.scan_chains.map``), so a failing flag can also
be read out through the scan chains.

Algorithm
---------

March C- over the 256-word address sequence, one operation a cycle:
⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0). The 128-word
staging memories take part while address bit 7 is 0 and stay idle while it
is 1, so each sees the same sequence over its own 128 words. Data
backgrounds are all zeros and all ones.

After the run
-------------

BIST leaves every word of every memory at zero. The map is absent, so probe
beats give no results until the next merge, and the payload table must be
loaded again before the next job. A ``MERGE_START`` or ``PAYLOAD_WRITE``
sent while BIST runs is refused with the ``BUSY`` flag.
