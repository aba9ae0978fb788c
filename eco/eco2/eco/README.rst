ECO 2: revision register
========================

ECO 2 adds the register ``REVISION`` (address 0x12, interface
specification, section Registers) to Release 1.4 by metal and vias alone,
through Release 1.4's spare cells. Every cell of Release 1.4 stays the same
cell in the same place, and only connections change. The design and its
derivation are in the plan, section ECO 2, and the run record is
``runs/eco2.rst``. Together they make Release 1.5.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eco2.patch``
     - the change of the RTL, of the reference model and its tests, and
       the testbench file ``tb/troyes_mje_tb_revision.sv``
   * - ``eco2_gates.tsv``, ``eco2_splits.tsv``
     - the gate-level change: each spare gate's function, output and
       inputs, and the nets whose driver moves onto a new net so that a
       spare can sit between driver and loads
   * - ``release_1_4.sha256``
     - checksums of Release 1.4's final DEF and netlist, as its closing
       run wrote them from a clean checkout
   * - ``edit.tcl``, ``route.tcl``, ``load.tcl``, ``timing.tcl``
     - the steps, in this order with the flow's own ``final.tcl`` before
       the last, each on the previous step's checkpoint
   * - ``common.tcl``
     - the chain tracer shared by the steps
   * - ``eco2.mk``
     - the make rules, included by the top Makefile
   * - ``troyes_mje_eco2.json``
     - the design description of the patched copy for the sign-off command

Make targets
------------

``make eco2-source`` writes the patched copy into ``build/eco2/src``.
``make eco2-table`` checks the gate tables against Release 1.4's final
netlist (``scripts/eco2_edit.py``) and writes the odb edit, the edited
netlist, the changed nets and a distance table into
``build/eco2/flow/table``. ``make eco2-table-check`` proves the edited
netlist equivalent to the patched RTL before any layout step. ``make
eco2-layout`` runs the steps into ``build/eco2/flow``, compares the final
DEF with Release 1.4's net by net (``scripts/eco2_wires.py``) and draws the
pictures, and ``make eco2-signoff`` signs the result off with
``signoff/troyes_mje_eco2.toml`` and runs the own checks and views on it.
``make signoff`` runs all of this after Release 1.4's sign-off, and CI runs
the patched copy's model tests, lock, design and bench.

Revision testbench
------------------

``troyes_mje_tb_revision`` runs on the main testbench's harness, as the
stall testbench does. The main reference model refuses 0x12 like any
unused address, so for a read of 0x12 the testbench takes the refusal back
and expects 0x0000_0105. Its run, ``revision``, reads the register after
reset, between probe beats that give results with back-pressure on the
result stream, during and after a merge, during and after BIST and after a
reset in mid-traffic, and compares the whole answer word each time. A read
must leave ``ERRORS`` at 0 and every counter alone. Writes of several
values (0 and all ones among them) must each be refused with
``BAD_PACKET``, move ``REFUSED_COUNT`` by one and leave the value, and
reads and writes of 0x11 and 0x13 must still be refused.
