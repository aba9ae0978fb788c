Released parts on the part package
==================================

Before any derivative logic went in, every width that the derivative
changes moved out of the unit files into a part package,
``rtl/mje_part_pkg.sv``: the build code (12 bits), the ``BUILD_SIZE``
field (13), the payload-write pair index (11), the payload word (64) and
its entry select (1), and the ``REVISION`` value. The derivative's package,
``rtl/8k/mje_part_pkg.sv``, gives the same names its own values. The
released parts had to come out of this exactly as they were, so each step
was held to Release 2.2's files.

How it was checked
------------------

Synthesis of the released top ran into a scratch folder at each RTL
commit, on 8 cores, and its netlist was compared with the netlist of the
Release 2.2 closing build (commit d03d1ef, ``build/synth/troyes_mje.v``).
Equivalence then compared the RTL of commit 6400301, the width change
alone, with Release 2.2's synthesized netlist and with its final netlist
(``make equivalence NETLIST=...`` in a scratch checkout). Last, the whole
released flow ran from synthesis to the final layout into a scratch
folder, on cores 4 to 11 with the flow's 8 threads, and its final DEF was
compared with Release 2.2's.

=====================  =========================  ===========================
RTL commit             synthesized netlist        final DEF (SHA-256)
=====================  =========================  ===========================
4b8ab37 (before)       same file as Release 2.2   d7264321...b85528
6400301 (widths)       same file                  not laid out
3f6ebe7 (derivative)   same file                  d7264321...b85528
6fcdd33 (port hold)    same file                  not laid out
8e6f112 (RMW select)   same file                  d7264321...b85528
a664391 (records)      same file                  d7264321...b85528
=====================  =========================  ===========================

The last row is a clean clone of commit a664391, after its CI run, with the
layout stages on 8 threads.

Equivalence of commit 6400301's RTL ended EQUIVALENT (exit 0) against both
of Release 2.2's netlists, with the 20 macros compared at their pins and
``scan_en`` held at 0. The final netlist's 141,888 physical and buffer
instances drop out of the comparison as they do in every release.

One expression needed care. The released payload result selected its entry
with ``read_entry ? read_data[63:32] : read_data[31:0]``. Written as an
indexed part-select, ``read_data[32*read_entry +: 32]``, it gave a
different netlist (53,633 logic cells against 53,641), so the select is
now a loop over the entries that compares the entry number, which
synthesizes to the released netlist again. Every derivative-only block is
a generate branch that the released constants switch off (the
``payload_gap`` hold in the decoder and the port, the ``BUILD_CAPACITY``
read, the ``wide_payload_bank`` loop), so none of it reaches the released
netlist.

The sign-off command's function checks of the released grade then ran on
commit 3f6ebe7 (``--only lock,design,bench,coverage,mutants``, 7.6
minutes): all passed, with 30 of 30 and 20 of 20 mutants caught and
737 of 737 lines and 293 of 294 branches covered, as in Release 2.2.

Released sign-off after the derivative
--------------------------------------

Last, ``make signoff`` ran from a clean clone of commit 5f277aa, with the
derivative's RTL, bench, flow and configurations all in: 80 minutes, exit
status 0. Both released parts gave SIGNOFF PASS (31 checks passed each,
record within its tolerance), every own check passed, the views were
written and passed every check (abstract, model check at every corner and
mode of both parts, zero-load run, integration test), and the bad-input
cases of the abstract and model checks failed as they must. Its final DEF
is again Release 2.2's file (d7264321...b85528).
