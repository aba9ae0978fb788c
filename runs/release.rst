Release 1.0
===========

The sign-off command's release run (``signoff run
signoff/troyes_mje.toml --release``) on the build of the closing run: a
clean checkout of commit 8e50ed2, built into an empty folder by ``make
signoff`` (1,220 s, record `closing <closing.rst>`_), then the release run
on that same build (1,119 s). Both ran on this machine, one after the
other, with nothing else running.

The verdict was SIGNOFF PASS with the release bars, so nothing is open and
``signoff/pending`` stays absent::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 483 s
  PASS  mutants      2 of 2 items passed, 688 s
  PASS  drc          3 of 3 items passed, 703 s
  PASS  ir           2 of 2 items passed, 794 s
  PASS  clocks       15 of 15 items passed, 1108 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS troyes_mje: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of the closing run and of ``runs/signoff.csv``:
setup +103.7 ps at SS, hold +5.9 ps at FF, 69,526 logic cells, die area
45,291 um2, drop 1.64% on VDD and 1.47% on VSS, 143.8 mW in the workload
run, 6.797 codes a cycle sustained, 8 at peak, a probe latency of 9 cycles,
0.9993 merge entries a cycle and 2,566 BIST cycles.

The own checks are those of the closing run on the same build, all passed:
the floorplan and scan targets, equivalence of the final netlist, scan
shift through the 16 chains, the four-state reset check of the RTL and the
final netlist, the SLVT share (3.0%) and utilization (55.5%), the views
check, the abstract check, the model check at SS, TT and FF and the
integration test at SS and FF, and the bad-input cases of the abstract and
model checks. They were not run a second time for the release run, whose
build they share.

Not judged: no ``[[fault]]`` is listed, the kit has no antenna rules, and
``frozen`` and ``levels`` do not apply. Even at release, the DRC deck ran
on 93 of the die's 464 windows, and the SRAM macros are black boxes taken
as their LEF pins.
