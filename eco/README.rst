Earlier ECOs
============

The block took two functional ECOs on routed databases, and both changes
were later written into the RTL. The current layout is a full layout run
from that RTL, so it needs neither ECO. We keep their patches, steps and
scripts here as a starting point for the next ECO or metal change.

ECO 1 added the read-only register ``PROBE_STALL_COUNT`` (0x10) to
Release 1.2 as a functional change of its routed database. The cones of
the 65 changed and 32 new registers in the patched RTL went into the
database, 382 dead gates came out, and only the new cells were placed,
into free sites around the locked start cells.

ECO 2 added the read-only register ``REVISION`` (0x12, reading
0x0000_0105) to Release 1.4 by metal and vias alone. Ten spare cells of
that layout were connected and 29 nets routed again, and no cell was
added, removed, moved or resized.

=====  ================================  =======  ==============  ===========================
ECO    release                           commit   files           synthesis and equivalence
=====  ================================  =======  ==============  ===========================
1      Release 1.3 (Release 1.2 + ECO)   324a44a  ``eco/eco1/``   ``tools/eco1/``
2      Release 1.5 (Release 1.4 + ECO)   afd0208  ``eco/eco2/``   ``tools/eco2/``
=====  ================================  =======  ==============  ===========================

Below its folder every file keeps the path it had at that commit. For
example, ``eco/eco2/signoff/troyes_mje_eco2.toml`` was
``signoff/troyes_mje_eco2.toml`` at afd0208. Each ECO's synthesis and
equivalence rules name the tools, so they stand under ``tools/`` with the
other tool-specific files. Nothing in the build, CI or sign-off reads
these folders.

Running an ECO again
--------------------

The files run only from a checkout of their own commit, where they sit at
their old paths and the top Makefile includes them. ``git checkout
324a44a`` followed by ``make signoff`` builds and signs off Release 1.2
and then ECO 1 on its final database. ``git checkout afd0208`` does the
same for Release 1.4 and ECO 2. Note that the sign-off command's lock
check fails on both checkouts, for the reasons that the release notes
give. The files will not run from the current tree, because each ECO
starts from the final database of the release it changed, and the gate
tables of ECO 2 name nets of the Release 1.4 netlist.

One file comes from a later commit. ``eco/eco1/scripts/eco_slack.py`` was
added in 040bb52, right after 324a44a, for the run record. It reads the
sign-off timing tables of the start and of the ECO from that closing run.

Records
-------

The run records are kept in ``runs/`` with their pictures, as "ECO 1:
probe stall counter on Release 1.2" and "ECO 2: revision register by
metal alone". The sign-off record holds both ECOs' figures under
``troyes_mje_eco1`` and ``troyes_mje_eco2``. The design of each ECO is in
the design plan, sections ECO 1 and ECO 2.
