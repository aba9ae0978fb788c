Reset-edge fix and new layouts of both dies
===========================================

A reset test showed that a ``PAYLOAD_WRITE`` transferred at the edge that
first samples ``rst_n`` low (edge R) still reached the payload table, on the
released die and on the derivative. The packet is loaded into the probe
input's head register at R, because ``probe_ready`` only falls there, and
the decoder's ``packet_go`` needed the head, an idle lookup and no answer
or payload hold, but not the reset. It accepted the packet in the cycle
after R, ``pay_wr_valid`` rose at R+1 and the bank wrote at R+2, one edge
before the units reset at R+3. On the derivative the read-modify-write
completed the same way. The interface specification drops such a packet
and keeps the payload table across a reset.

Fix
---

The reset tree now gives the decoder ``tree_idle``, which is low from the
edge that first samples ``rst_n`` low until the units have reset (the OR of the
input register, the tree stage and the four unit resets, all registers),
and ``packet_go`` needs it. A packet taken at R therefore waits in the
head until the reset clears it, whatever its opcode. ``port_enable`` is now
``rst_n & tree_idle``, the same logic as before. ``rst_n`` itself stays out
of the decoder's term, so its 500 ps input budget reaches no more than the
ready registers.

A first version also held probe beats in the head. Beats write no memory,
and the reset at R+3 clears every counter, flag and lookup that such a beat
starts, so the reset-edge cases pass either way. That version gave a
netlist 18.5 um2 larger from synthesis and a released layout at 56.14%
utilization, over the 56% of the own check (table below), and it was
dropped for the one that gates only ``packet_go``.

``REVISION`` reads 0x0000_0300 on the released die as well, since its
layers change (interface specification, section Registers). The reference
model and the revision testbench follow.

Tests
-----

A testbench of its own on the released harness (``troyes_mje_tb_reset_edge``,
an extra bench of both released parts) and new cases in the derivative's
``reset`` run transfer an item of every kind at R, with ``rst_n`` low for
one sample: payload writes, register writes and reads, ``MERGE_START``,
``BIST_START``, refused packets and probe beats with and without a map,
some of them in the skid register behind a packet that waits in the head.
After the reset every register must read its reset value, and a merge and
lookups of the first 64 build codes must return the entries loaded before
it.

On the RTL before the fix both fail: the released run on the payload
writes of pair 1, of pair 14 and 6 and 7 edges behind the waiting packet,
the derivative's on pairs 1, 2,049 and 10 and 7 edges behind. The first
failing line on each top is the lookup of code 2 right after the reset,
here the released top's::

  BENCH FAIL edge 484 (483750): result lane 0: expected row 0 presence 1
  payload 1bd92701, seen row 0 presence 1 payload 55c51709 (beat taken at
  edge 338)

Both pass on the fixed RTL in Verilator and in the simulator. The fault
case ``tests/cases/reset_edge_decoder.patch`` takes ``tree_idle`` out of
``packet_go`` again, and the ``faults`` check of all four configurations
sees it fail.

Layouts
-------

Both dies were laid out again from the new RTL with the released flow at 8
threads. The netlist moves every cell, and the own utilization check sat
within a few tenths of a point of its 56% limit on both dies, as it has
since Release 1.5 (design plan, section Cells and utilization). The trials
below changed one input each and were read at the flow's final timing.

==================================================  =========  ============  ===========  ===========
released die                                        logic      setup at SS   hold at FF   synthesis
                                                    (own)      (flow, ps)    (flow, ps)   area (um2)
==================================================  =========  ============  ===========  ===========
Release 2.2 (commit d03d1ef, same flow)             55.95%     +57.4         +12.8        8,337.0
beats and packets held                              56.14%     +53.1         +14.9        8,352.4
as above, skew bound 18 ps, wires read first        56.10%     +27.3         +15.0        8,352.4
as above, setup repair gives slack for area         56.18%     +54.6         +15.1        8,352.4
beats and packets held, slack for area              56.13%     +46.2         +15.0        8,352.4
packets held (kept)                                 55.96%     +49.7         +15.0        8,333.9
==================================================  =========  ============  ===========  ===========

==================================================  =========  ============  ===========  ===========
derivative                                          logic      setup at SS   hold at FF   synthesis
                                                    (own)      (flow, ps)    (flow, ps)   area (um2)
==================================================  =========  ============  ===========  ===========
closing layout (commit 14f4d7a, same flow)          55.90%     +50.3         +16.1        8,606.6
beats and packets held                              56.16%     +40.5         +16.0        8,643.1
as above, setup repair gives slack for area         56.22%     +36.6         +16.1        8,643.1
packets held, pins from the pin placer              55.84%     +15.3         +15.8        8,619.0
packets held, pins from the committed list (kept)   55.90%     +22.7         +16.0        8,619.0
==================================================  =========  ============  ===========  ===========

Logic is the standard cells and taps without the spares, over the core, as
the own utilization check reads it. Setup and hold are the flow's final
timing on its own extraction, which sign-off reads within a few ps.

The released layout of the packet-only fix places 0.3 um2 more than
Release 2.2's. It has 1,410 more inverters (+85.7 um2), from synthesis
(+496) and from the placement repair's buffering, and 54 um2 less other
logic and 21 um2 fewer buffers. The trials with a skew bound of 18 ps and
the wires read first, and those in which setup repair gives slack back for
area, moved the area by less than the spread between netlists and were
not kept. The released flow's settings are those of Release 2.2.

On the derivative the pin placer moved 685 of the 959 pins with the new
netlist, so the pin check failed against the list of the closing layout
(commit 14f4d7a). The derivative's floorplan now places its pins from that
list, as the released die's does from Release 1.3's, and the pin check
passes. Its other settings are those of the closing layout.

Sign-off
--------

The closing runs were ``make signoff SIGNOFF_FLAGS="--record -j 8"`` and
``make signoff-8k SIGNOFF_FLAGS="--record -j 7"``, each from its own clean
clone of commit ee192dc into an empty build folder, side by side on this
machine with the layout stages on 8 threads (cores 0 to 7 and 7 to 14).
Both final DEFs are the same files as those of the working builds of the
same commit. ``make signoff`` took 7,876 s, views included, and ended with
exit status 0; ``make signoff-8k`` took 6,679 s and ended with exit status
0. ``make bist-power`` then ran on each build, and
``make PART=troyes_mje_8k views`` on the derivative's (1,391 s, 2,765 s
and 1,574 s, each with exit status 0). The build folders came to 9.7 GB and
11 GB in the end.

=============================  ============  ============  ============  ============
figure                         troyes_mje    troyes_mje    troyes_mje    troyes_mje
                               _1000         _800          _8k_1000      _8k_800
=============================  ============  ============  ============  ============
verdict (30 checks passed)     PASS          PASS          PASS          PASS
setup at SS, func and mbist    +44.8 ps      +294.8 ps     +26.8 ps      +276.8 ps
hold at FF, every mode         +14.8 ps      +14.8 ps      +15.3 ps      +15.3 ps
workload power at TT           108.5 mW      102.5 mW      131.3 mW      125.6 mW
drop, VDD and VSS              0.88, 0.74%   0.75, 0.71%   1.37, 0.76%   1.29, 0.71%
BIST power at TT               138.4 mW      126.5 mW      164.3 mW      152.0 mW
drop in BIST, VDD and VSS      0.94, 0.90%   0.85, 0.84%   1.45, 0.78%   1.36, 0.73%
mutants, all and control       30/30, 20/20  30/30, 20/20  30/30, 20/20  30/30, 20/20
lines, branches                737/737,      737/737,      769/769,      769/769,
                               293/294       293/294       312/313       312/313
=============================  ============  ============  ============  ============

The ``faults`` check of every part saw the testbenches fail on the decoder
without ``tree_idle``, and the released parts' also on their planted
clock-gate faults. The
release figures of Release 2.2 for comparison: grade +67.3 ps setup and
+10.8 ps hold, 108.9 mW; the derivative's closing layout +51.0 ps and
+15.7 ps, 131.3 mW.

Own checks, on both dies: floorplan and scan targets 13 of 13, final
netlist EQUIVALENT to the RTL, scan shift through all 16 chains, four-state
reset on RTL and netlist, SLVT 16.7% and 19.1%, utilization 55.96% and
55.90% without spares (56.13% and 56.08% with), 608 spares in 38 groups
and 800 in 50 within 33 um of every register, and all 959 pins where the
committed lists put them. Register skew at FF is 19.2 ps on the released
die (31.4 ps at SS), and 17.2 ps for the derivative's tree registers
(22.3 ps over all registers).

The released views pass every check at every corner and mode of both
parts: the model is within 0.82 ps of flat timing (zero-load within
0.82 ps), the integration test within 0.85 ps, with a least hold of
+25.8 ps at a chip register at FF (``scan_out[15]``, where Release 2.2 had
+34.6 ps at ``result_data[283]``), and the abstract and model bad-input
cases fail as they must. The derivative's views, from
``make PART=troyes_mje_8k views`` on its build (2,765 s, exit status 0),
pass every check of both parts too: the model within 1.04 ps of flat
timing (zero-load within 1.09 ps), the integration test within 1.04 ps and
a least hold of +24.2 ps at a chip register at FF (``scan_out[12]``).

Not run: the release runs (``signoff run --release``) of any part, and
Release 3.0 itself. CI (``.ci/run`` with only the system paths and an
empty home folder) passed on a clean clone of commit d8f14fe in 1,102 s,
with the BIST runs sharing the machine. That commit holds every change of
the RTL, testbenches, flow and configurations; the later ones change
documents and run records.
