ECO 1: probe stall counter
==========================

ECO 1 adds the register ``PROBE_STALL_COUNT`` (address 0x10, interface
specification, section Registers) to Release 1.2 as a functional change of
its routed database. The design and its derivation are in the plan,
section ECO 1, and the run record is ``runs/eco1.rst``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eco1.patch``
     - the change of the RTL, of the reference model and its tests, and
       the testbench file ``tb/troyes_mje_tb_stall.sv``
   * - ``registers.txt``
     - the start's registers whose next state the change reaches
   * - ``settings.tcl``, ``common.tcl``
     - the steps' settings and shared procedures
   * - ``cone.tcl``, ``place.tcl``, ``scan.tcl``, ``repair.tcl``,
       ``reroute.tcl``, ``fix.tcl``
     - the steps, in this order, each on the previous step's checkpoint
   * - ``eco1.mk``
     - the make rules, included by the top Makefile
   * - ``troyes_mje_eco1.json``
     - the design description of the patched copy for the sign-off command

``make eco1-source`` writes the patched copy into ``build/eco1/src``,
``make eco1-layout`` synthesizes it and runs the steps on Release 1.2's
final database into ``build/eco1/flow``, and ``make eco1-signoff`` signs
the result off with ``signoff/troyes_mje_eco1.toml`` and runs the own
checks and views on it. ``make signoff`` runs all of this after Release
1.2's sign-off.

Stall testbench
---------------

``troyes_mje_tb_stall`` runs on the main testbench's harness, as the extra
testbench does, and counts the edges with ``probe_valid`` high and
``probe_ready`` low itself. Its one run, ``stall_count``, reads the
register with the probe stream idle behind the read and expects its own
count exactly: after reset, after a reset in mid-traffic and right after a
reset with a beat offered through it (the fourth edge counts), with
``result_ready`` held low, with the eight codes of each beat on one map
bank, behind a packet that waits for the rows in flight, during BIST and
during a merge. Two reads with ``probe_valid`` low between them must read
equal, and a write to 0x10 must be refused with ``BAD_PACKET`` and leave
the count alone. One long hold lifts bit 13. The 32-bit wrap is not
reached in simulation, and bits 14 to 31 never rise there, so the wrap is
covered by the reference model's tests only.
