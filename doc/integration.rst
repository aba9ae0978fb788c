Troyes-MJE integration
======================

Troyes-MJE is handed to the chip as a hardened ASAP7 block of 273.24 x
150.12 um with one clock, ``clk``. One die serves two parts: the 1,000 MHz
grade (1.0 ns) and the 800 MHz part (1.25 ns). Its ports are listed
in the interface specification, section Ports. All signal pins are on M4,
the streams, clock, reset and scan on the west edge and the results on the
east edge, and the supplies come in from above on M9.

The views are written by ``make signoff`` from the same routed layout that
it signs off (``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
of one flow folder), so one clean run gives the signed-off layout and every
view. ``make views`` writes and checks them again without the sign-off.
Neither target builds anything new in the layout, both run outside CI, and
both fail when a view is missing, empty or fails its checks.

Every figure in this note comes from the new layout of commit ee192dc, which
is not yet released and which Release 3.0 will carry. For the released die
the figures were taken from a clean ``make signoff`` and ``make bist-power``
of that commit. For the derivative they come from ``make signoff-8k``,
``make PART=troyes_mje_8k views`` and ``make PART=troyes_mje_8k
bist-power``, run on a clean clone of the same commit.

The new layout keeps the signal pins, outline, supply pins and straps that
the die has had since Release 1.3, so the chip's wiring to the block does
not change. Everything inside the pins was laid out again, so the timing
models, the scan chains and the clock arrivals are new. At its ports the
block differs from earlier releases only when a reset meets a packet
(section Reset), and ``REVISION`` reads 0x0000_0300 in both parts
(interface specification, section Registers).

The two parts use the same views but for the constraints. The 1,000 MHz
grade takes ``troyes_mje.sdc`` and the 800 MHz part ``troyes_mje_800.sdc``,
which differ only in the period of ``clk`` in the functional mode. The
timing models hold no period, and the port budgets keep their values in ps
in both parts.


Views
-----

Every view lies in ``build/views``, except the scan chain and collar map,
which is kept under version control in ``views``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``troyes_mje.lef``
     - abstract with the 957 signal pins on M4, ``VDD`` and ``VSS`` on M9,
       and obstructions over the whole die on M1 to M9
   * - ``troyes_mje_ss.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``troyes_mje_tt.lib``
     - timing model at TT (0.70 V, 25 C)
   * - ``troyes_mje_ff.lib``
     - timing model at FF (0.77 V, 0 C)
   * - ``troyes_mje.spef``
     - parasitics of the final layout, extracted with the kit's rules
   * - ``troyes_mje.sdc``
     - the block's functional-mode constraints at 1.0 ns, as signed off
   * - ``troyes_mje_800.sdc``
     - the same at 1.25 ns, for the 800 MHz part
   * - ``troyes_mje.v``
     - final netlist, with the clock tree, repair buffers and scan chains
   * - ``troyes_mje.gds``
     - final layout
   * - ``views/troyes_mje.scan_chains.map``
     - scan chains and BIST collars of the final layout (section Scan)

The kit's extraction rules hold a single model, so the one SPEF serves every
corner. The SRAM macros have no layout in the kit and stay empty cells in
the GDS, so the chip's merge must supply them or treat them as black boxes.
The abstract blocks every layer the block uses, so the top routes nothing
across it. The M9 straps, and with them the supply pins, run 9 nm past the
north and south die edges, as they do in the layout, and the obstructions
run 23 nm past them. A neighbour abutting those edges must allow for that.


Timing models
-------------

Each model is written in a session that has only its own corner's libraries
loaded. With a second corner in the session, the fast model got the slow
clock-to-output and would have hidden hold misses at the top. The ports get
no driving cell in these sessions, because the model would count the driver
into every arc (about 25 ps on ASAP7). The top must therefore time the
block's inputs with its own drivers. Outputs were characterized over loads
up to 23 fF, or up to 92 fF for 61 of them (``bdict_ready`` and
``result_valid`` among them), and each output carries that load as its
``max_capacitance``. The macros have typical views only, which every corner
uses with the 10% derate of the constraints.

The models are written in the functional mode with ``scan_en`` left free.
Every input but ``clk`` has setup and hold arcs from ``clk``, and every
output a clock-to-output arc. One model serves the functional and the shift
mode, because no arc depends on the clock period and the two modes differ
only in the level of ``scan_en``. Held at either level, ``scan_en`` would
lose its own arcs, which time its transitions between capture and shift.
The top sets ``scan_en`` by case analysis in each mode, as the block's
constraints do. The BIST mode only holds the collar select, which removes
paths, so the model is at worst pessimistic there.

The setup and hold arcs include the block's 5% derates. The clock-to-output
arcs and the clock tree paths do not, so the top's own 5% cell derate must
reach the block as it reaches any other cell, and the top must set no check
derate on it.

The arcs count from the ``clk`` pin and so include the block's clock tree.
The top must therefore time the block with a propagated clock. With an
ideal clock, OpenROAD's timer takes the tree back out of the arcs, so the
clock-to-output comes out short by the latest arrival in the table below.
The model gives the tree's earliest and latest arrival at a clock sink on
``clk``, without derate. The port budgets count from the mean register
arrival, which the model does not carry.

======  =============  ===========
corner  earliest (ps)  latest (ps)
======  =============  ===========
SS      116            275
TT      90             213
FF      76             179
======  =============  ===========

The figures are at 20 ps of slew on ``clk``. The mean arrival at the
registers, from which the budgets count, is given in section Clock. The
top's clock tree should reach ``clk`` so that the block's registers line up
with its own. A tree that took the midpoint of the earliest and latest
arrival as the block's insertion delay (195 ps at SS) would clock the
block's registers about 75 ps later than its own at SS, because the
earliest sinks are the memory clock gates, which hang on early taps. The
block's inputs closed hold at FF with +16.6 ps (``probe_data[121]`` into
the configuration input's skid register), so there is little room for a
clock that reaches the block's registers later than the registers that
drive its inputs.

``make model-check`` compares every port of each model with flat timing of
the routed block, on the final layout with the views' parasitics, at the
same corner. It runs in the functional and the shift mode, and leaves
``scan_en`` free in shift on both sides, so that its arcs are compared too.
Both sides time the ports from and to the edge at ``clk``, with 20 ps of
slew on every input and the sign-off load of 5 fF on every output. The flat
side runs in OpenROAD, the timer of sign-off, which reads the layout from
the final DEF. At each pin the check compares, for rising and falling data,
the required time of an input and the arrival at an output. It fails on a
port or arc that either side lacks, and on a difference over the tolerance
that it computes for each model.

The tolerance is the model's interpolation bound plus an allowance of
2.5 ps for the model's own difference from flat timing. The setup and hold
tables have points at 20 ps on both axes, so they need no interpolation.
The clock-to-output tables have no point at 5 fF, so that load falls
between two points (mostly 1.44 or 2.88 fF and 5.76 or 11.52 fF). The error
of linear interpolation there is at most half the product of the distances
to those points times the table's second derivative. The check takes the
largest second derivative that a table shows on either side of the point,
and the largest bound over all tables of the model.

The allowance covers what is left where the bound is zero. At 0 ps of slew
and 0.04 fF of load the tables are read at their first points, and
``make model-zero``, which ``make views`` runs after the model check,
compares the model with flat timing there at every corner and fails on a
difference over the allowance. The largest such difference is 0.82 ps, at
the setup arc of ``bdict_valid`` at SS, so the allowance keeps 1.68 ps
above it. Because the bound is read from the model's own tables, a bent
table widens the tolerance of every arc. A model whose arcs are offset
shows at zero load, where the bound adds nothing.

The check runs for both parts. The model is the same file for both, and
the flat side differs only in its clock period, so the two parts give the
same differences. It passes at every corner in both modes of both parts,
and so does the zero-load run:

=======  =======================  ========================  =========================  ==============
corner   largest difference (ps)  interpolation bound (ps)  zero-load difference (ps)  tolerance (ps)
=======  =======================  ========================  =========================  ==============
SS       0.80                     3.12                      0.82                       5.62
TT       0.48                     2.04                      0.48                       4.54
FF       0.42                     1.48                      0.43                       3.98
=======  =======================  ========================  =========================  ==============

The largest differences at SS and TT are the setup of ``bdict_valid`` and
at FF the setup of ``result_data[186]``, all with the model asking for
more than flat timing.

The model's session has the router time the inputs of a gate that carry
one signal one at a time, as sign-off's timer does (the views hook,
described with the tools). By default the router times them as switching
together, and the model then asks for several ps more setup or hold than
flat timing where one signal enters more than one input of a gate.

``make model-check-cases`` runs the check on edited copies of the SS model
and requires it to fail with the messages that each case names. One case
asks for the data at ``bdict_valid`` 25 ps earlier in its setup arc, which
the check finds as a difference of -25.80 ps against its tolerance of
5.62 ps. The other leaves out the hold arc of ``result_ready``.


Integration test
----------------

``make integration`` puts the block into a wrapper with a register
(``DFFHQNx1_ASAP7_75t_L``) on every port bit and 4.4 fF of wire, about
20 um, on every port net. The block is read only as the views give it, as
its abstract and timing model, and the wrapper is timed in OpenROAD at SS
and FF in the functional and the shift mode, with ``scan_en`` free in shift
as in the model check. The block's clock reaches ``clk`` at the edge with
20 ps of slew. The wrapper's registers have an ideal clock whose latency is
the early and late arrival of the reference register, the register that
the budgets count from. The timer treats them as registers on the chip's
own tree: a wrapper register launches at the late latency for setup and at
the early one for hold, and captures at the early latency for setup and at
the late one for hold.

The block's own slack at each port comes from flat timing of the routed
block with its own constraints at the same corner and mode, in OpenROAD as
in sign-off, with the slew and load that the wrapper gives the pin. The
arrival or required time at every pin must agree with the wrapper's within
6 ps, the model check's largest tolerance (5.62 ps at SS) rounded up. The
rest of the wrapper's slack is the part of the budget that the wrapper
leaves unused. At an input this is the budget less the register's
clock-to-output and the wire. At an output it is the budget less the
register's setup or hold time and the wire, and also less the spread
between the reference register's early and late arrival (37.3 ps at SS and
22.4 ps at FF in the functional mode). The spread appears because sign-off
counts an output budget from the reference register's arrival on the data's
side, late for setup and early for hold, where the wrapper's register
captures on the other side. The test also fails where a slack is negative.

======  =====  ========================================  ========================================
corner  mode   worst setup slack (ps)                    worst hold slack (ps)
======  =====  ========================================  ========================================
SS      func   +464.1 at ``bdict_valid``                 +71.2 at ``result_valid``
               (block +52.1, unused 412.7)               (block +96.3, unused -24.9)
SS      shift  +9469.9 at ``bdict_valid``                +77.0 at ``result_valid``
               (block +9057.9, unused 412.7)             (block +102.6, unused -25.5)
FF      func   +682.8 at ``bdict_valid``                 +25.8 at ``scan_out[15]``
               (block +228.9, unused 454.3)              (block +29.9, unused -3.8)
FF      shift  +9671.5 at ``scan_en``                    +28.9 at ``scan_out[15]``
               (block +5725.5, unused 3946.0)            (block +32.9, unused -3.7)
======  =====  ========================================  ========================================

Every port agrees with flat timing within 0.85 ps at SS (the hold of
``result_count[2]``) and 0.46 ps at FF (the hold of ``scan_out[8]``). The
800 MHz part gives the same hold slacks and differences, and 250 ps more
setup slack at every port in the functional mode (``bdict_valid`` +714.1 ps
at SS and +932.8 ps at FF). In the shift mode the flat session takes other
registers as reference, which gives the wrapper a little more hold at the
outputs.

The block's side runs in sign-off's timer and not in the router's, which
writes the models, because the router reads the budgets' reference pin
differently. It takes the reference register's arrival on the capture
side, late for hold, and credits the clock tree that this register shares
with the port's own register. That credit depends on which register lies
nearest the mean arrival, so the split between block and unused budget
would move from layout to layout.

The minimum output delay of -30 ps in the budgets leaves 30 ps for the hold
time of the chip's register, counted from the reference register's early
arrival. In the wrapper the least hold at FF is +25.8 ps, at
``scan_out[15]``, and +28.2 ps among the result outputs (at
``result_data[246]``), where the register needs about 9 ps. A chip register
that needs more than about 35 ps of hold and wire delay at FF, or that is
clocked later than the reference register's late arrival, needs hold
buffers on those outputs.


Clock
-----

``clk`` enters on the west edge and drives one tree of SLVT buffers and
clock gates to the 12,937 registers. The functional and BIST modes run it
at 1.0 ns in the 1,000 MHz grade and at 1.25 ns in the 800 MHz part, and
the shift mode at 10 ns in both. The arrivals below do not depend on the
period. The chip must time the block with a
propagated clock, as the section Timing models explains, and should
balance its own registers against the mean arrival at the block's
registers, from which the port budgets count. Sign-off measured the
arrivals with the ``BUFx4_ASAP7_75t_L`` of the constraints in front of
``clk``, so they differ a little from what the model gives at 20 ps of
slew.

======  ========================  ==============
corner  mean arrival (ps)         port skew (ps)
======  ========================  ==============
SS      270.4                     15.2
TT      206.9                     11.5
FF      172.1                     9.5
======  ========================  ==============

The port skew is the largest distance from the mean of the arrival at any
of the 1,176 registers on port paths, against a limit of 50 ps (5% of
the 1,000 MHz grade's period). The largest at SS is the reorder buffer's row
count, which has a late clock of its own. Over all registers the final
layout's clock report gives 253.5 to 284.9 ps at SS and 161.3 to 180.5 ps
at FF, and sign-off gives a clock slew of 29.7 ps at the registers at TT.

The macros are not on the register tree. Each macro clock pin is driven
by a clock gate of its own (``ICGx4_ASAP7_75t_SL``) beside it in the
channel, enabled by the macro's own enable. The gates of each channel's
two macros hang on a tap buffer (``BUFx12f_ASAP7_75t_SL``) on a net named
after the channel, such as ``channel_map_bank_0_1_clock``. The clock-tree
stage connects the tap's input to the tree net that puts the macros at
least 25 ps ahead of every register that drives their inputs at FF, and
places the tap beside that net's driver, so that the register tree keeps
its balance. Clocking the macros early gives their inputs the hold time
they need without a wall of hold buffers in the channels. In the final
layout the macros lead those registers by 27.5 to 78.6 ps at FF and by
40.7 to 123.6 ps at SS, the gates take 49 to 54 ps at SS, and the gates'
clock pins are the block's earliest sinks (about 92 ps at SS for the
staging memories, whose taps hang on the root). The gates and taps are
internal, and the chip sees only ``clk``.


Reset
-----

``rst_n`` is a synchronous reset, active low and sampled at every rising
edge of ``clk``, so the clock must run while it is low. It is a timed input
with the budget of the next section, so the chip must drive it from its own
registers on the same clock. One low sample is the minimum reset. It
reaches every register of the block by the third edge after it, and
``probe_ready`` rises at the fourth edge after the last low sample.

Reset sets every register and counter to its reset value, marks the map
absent and ends a merge or BIST run. It leaves the memories alone, so the
payload table survives a reset but the map must be merged again. A beat or
packet that the block takes at the edge that first samples ``rst_n`` low is
dropped with everything in flight. The scan chains are not reset. The port
behaviour in and after reset is given in the interface specification,
section Reset.


Port budgets and pin sides
--------------------------

The budgets are the time that the chip may use outside the block, counted
from the mean clock arrival of the block's registers. Each applies in both
directions of its stream, so ``bdict_ready`` has 500 ps of output delay and
``result_ready`` 625 ps of input delay. Every signal pin is a
0.084 x 0.024 um rectangle on M4 at the die edge. The positions below are
in um from the south die edge, and the abstract gives each pin exactly.

==================  =====  ==================  =====  ======================
ports               edge   position (um)       pins   outside the block
==================  =====  ==================  =====  ======================
``bdict_*``         west   95.39 to 113.92     136    500 ps
``clk``             west   84.44               1
``probe_*``         west   65.05 to 77.92      131    550 ps
``rst_n``           west   75.13               1      500 ps, 4 ns in shift
``scan_*``          west   57.08 to 64.96      33     500 ps, 4 ns in shift
``pdict_*``         west   36.06 to 54.20      136    500 ps
``result_*``        east   41.34 to 92.22      519    625 ps
==================  =====  ==================  =====  ======================

The minimum external delay is 0 ps on every input. Every output holds its
value for at least 30 ps past the mean arrival (a minimum output delay of
-30 ps), which covers the hold time of a chip register such as
``DFFHQNx1_ASAP7_75t_L``. Sign-off read the least output hold at
``result_data[251]``, +30.2 ps at FF. In the shift mode the streams keep
their budgets, which bind nothing at 10 ns. ``rst_n`` and the scan ports
keep the budgets of the 800 MHz part, 500 ps at speed and 4 ns in shift,
in place of a share of the shorter period. These budgets are our own
choice and must be confirmed by the chip. The block was signed off with a
``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output, and
``troyes_mje.sdc`` keeps both. Its port delays name the register nearest
the mean arrival as their reference pin.


Power
-----

``VDD`` and ``VSS`` are pins on M9, in 1.6 um straps that run north to
south over the whole die at 5.4 um per net, the two nets alternating. The
first ``VSS`` strap starts 1.2 um and the first ``VDD`` strap 3.9 um from
the west edge, which gives 50 ``VDD`` and 51 ``VSS`` straps. M8 carries
straps of the same width and pitch across them, and neither layer holds
signals.

The chip must supply 0.7 V, the voltage of the typical libraries (the SS
and FF models assume 0.63 and 0.77 V). Sign-off puts the 1,000 MHz grade's
power at 108.5 mW in the workload run at TT, about 155 mA. Of this, 76.0 mW
is the specification's fixed count for the macros, 17.1 mW the macros as
their Liberty states them, and 15.3 mW the standard cells (4.13 mW of it
the clock network), with 2.85 mW of leakage in all.
The 800 MHz part's workload run at 1.25 ns gives 102.5 mW (76.0, 14.2 and
12.3 mW in the same split), since only the switching share follows the
clock.

The workload is not the block's heaviest case. March C- enables every
256x64 memory in nearly every cycle of the BIST and each 128x64 port in a
quarter of them, so the memories' own power is about three times the
workload's. Sign-off's power and drop checks give the figures below over
the BIST alone, at TT in the mbist mode (``make bist-power``, which runs
``signoff/troyes_mje_1000_bist.toml`` into ``build/signoff/bist_1000`` and
``signoff/troyes_mje_800_bist.toml`` into ``build/signoff/bist_800``). The
design plan, section Power recovery, gives the run and its window. Chip
integration should size the supply for the BIST figure, 138.4 mW or about
198 mA for the grade and 126.5 mW or about 181 mA for the part.

=========================  ====================  ====================
BIST at TT                 1,000 MHz grade       800 MHz part
=========================  ====================  ====================
power (mW)                 138.4                 126.5
memories, fixed count      76.0                  76.0
memories, their Liberty    51.2                  41.5
standard cells             11.2                  9.0
drop on ``VDD``            0.94%, 6.58 mV        0.85%, 5.96 mV
drop on ``VSS``            0.90%, 6.28 mV        0.84%, 5.85 mV
=========================  ====================  ====================

The block was analysed for static drop on an assumed array of copper
micro-bumps at 40 um pitch with 20 um pads. Every bump over the block is a
supply bump, ``VDD`` and ``VSS`` alternate in a checkerboard, and the array
is centred on the die with a ``VDD`` bump in the middle, which puts 17
``VDD`` and 18 ``VSS`` bumps over the die. Each pad feeds the straps of its
net along the chord that it covers.

=======  ===============  ==================================================
net      static drop      worst place
=======  ===============  ==================================================
``VDD``  0.88%, 6.14 mV   clock buffer ``clkbuf_leaf_78_clk``, band, west
``VSS``  0.74%, 5.18 mV   ``u_merge.staging_build[0]`` macro, north-west
=======  ===============  ==================================================

The limit is 3% of 0.7 V, or 21 mV, on each net. The drop rests on the
assumed array, on the workload run's activity and on the macros' power,
which is an estimate. The phase of the real array against the block is not
known, and a shift of the array moves the drop. A chip whose bumps differ
from this array, or that puts signal bumps over the block, must analyse the
drop again. No dynamic drop was analysed.


Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``,
shifted at 100 MHz with ``scan_en`` high. ``scan_en`` is also the test
enable of every register clock gate, and it must be low in normal
operation. The memory clock gates have no test enable, because the memories
hold no scan state, so in shift a memory sees an edge only when its
shifted enable is high and its contents are undefined afterwards.

===============  =====  ==========================================
port             width  use
===============  =====  ==========================================
``scan_en``      1      shift enable, held low in normal operation
``scan_in``      16     chain inputs
``scan_out``     16     chain outputs, not reset
===============  =====  ==========================================

Nine chains hold 809 flops and seven hold 808, 12,937 in all, of which 76
are the spare flops (``spare_gNN_SDFHx1_I``), whose D is tied low. Every
scan flop has only an inverting output, so each stage inverts what it
shifts, and the nine chains of odd length invert overall. The test program must
follow the chain and collar map ``views/troyes_mje.scan_chains.map``, which
matches the final layout. It has three kinds of line:

* ``chain INDEX IN_PORT OUT_PORT LENGTH INVERTED``, one for each chain,
* ``flop INDEX POSITION INSTANCE X_UM Y_UM POLARITY``, one for each flop in
  shift order, where the polarity is the bit that reaches the flop against
  the bit at ``scan_in``,
* ``collar BIST_FAIL_BIT MACRO X_UM Y_UM ORIENTATION FAIL_FLAG CHAIN
  POSITION``, one for each of the 20 memories.

A collar line ties a bit of ``BIST_FAIL`` to its macro and to the chain
position of its fail flag, so a failing memory can be found from a scan
dump as well as from a register read. For example, the line
``collar 8 u_lookup.payload_bank[0].u_ram.u_macro ... 3 801`` says that
payload bank 0 reports in bit 8 and that its fail flag is flop 801 of
chain 3.

The chains were stitched afresh for the new layout, so the map is new, and
both parts use it. A die of an earlier release must be tested with the map
committed at that release's commit, which the release notes give.



Memory test
-----------

The block tests its 20 memories itself with one March C- run, started and
read back by configuration packets on the probe stream, so the test program
needs only the functional ports and ``clk`` at the part's clock. The packets and the
answers to expect are given in the memory test sequence, section Sequence,
and the memory behind each ``BIST_FAIL`` bit in its section Fail flags. A
run took 2,566 cycles from the start packet to done in the testbench, about
2.6 us. It leaves every memory at zero and the map absent, so the payload
table must be loaded and the map merged again before the next job. The BIST
mode was signed off with the functional mode, both closing setup at SS with
+44.8 ps at 1.0 ns and +294.8 ps at 1.25 ns. Each memory's clock gate opens
in exactly the cycles in which March C- uses it.


Checks
------

``make views``, and with it ``make signoff``, reads every view back and
checks it before it passes. Every check runs even where an earlier one
failed.

The abstract must have a pin for every port bit of the RTL top with the
same direction, ``VDD`` as power and ``VSS`` as ground on M9, and
obstructions on every routing layer up to M9. It is then held to the final
DEF by ``scripts/check_abstract.py``. The outline must equal the die, and
every signal pin must have exactly the rectangles, layer and direction of
the DEF's pin and lie on the die edge. Each supply pin must have exactly
the straps of its net on the top layer of the DEF's special wiring (the 50
and 51 M9 straps), because that is where the chip's grid meets the block.
Every routing layer that holds a wire, a pin or a cell shape of the block
must be blocked over the whole die.

The netlist is linked, the SPEF read onto it and the SDC read after both,
and every driver with a load must have parasitics. Each Liberty file is
read by OpenROAD and must give every port with its direction, an arc from
``clk`` on every other port, the supply pins, and the voltage and
temperature of its corner's cell libraries. The clock tree's latest arrival
must fall from SS to TT to FF, which a model written with a second corner
loaded would not do. The netlist and GDS must equal the final layout's.
The model check and the integration test of the sections above follow.
The target prints the summary of these checks and the size of every view.

``make lef-check-cases`` spoils copies of the abstract and requires the
abstract check to fail on each with the messages that the case names.
``make signoff`` runs it, and ``make model-check-cases``, after the views. One
case moves ``rst_n`` by 0.48 um along the west edge. The other cuts one
``VSS`` strap 2 um short of the north edge and drops the M3 obstruction.


Estimates
---------

These figures rest on assumptions that the chip must confirm:

* The SRAM macros have typical timing views only, which every corner uses
  with a 10% derate, so every path to or from a macro pin is an estimate.
  Their power is what their Liberty states, in the workload and in BIST.
* The bump array is assumed, and with it the static drop.
* The budgets of ``rst_n`` and the scan ports, kept from the 800 MHz part,
  are our own choice.


Troyes-MJE 8K
-------------

The derivative ``troyes_mje_8k`` is the block for joins whose build
dictionaries have up to 8,192 entries. Its top wraps the released top as
``u_core``, so every instance inside the block is named with ``u_core.`` in
front, and its payload table sits in eight 256x128 banks of four entries a
word. It is a die of its own, 305.802 x 171.72 um, signed off as
``troyes_mje_8k_1000`` at 1.0 ns and as ``troyes_mje_8k_800`` at 1.25 ns.
``make PART=troyes_mje_8k views`` writes its views from its own final
layout into ``build/8k/views`` and runs every check of section Checks on
them.

For the chip the derivative is the released block in a larger outline.
The ports have the same names, widths and directions, and the constraints
are the same files, with the same budgets, modes, grades and output hold.
Clock, reset, scan and the memory test behave as the sections above
describe, the models are written and checked in the same way, and the
tolerances of the model check and the integration test are unchanged. The
signal pins are on M4, the streams, clock, reset and scan on the west edge
and the results on the east edge. ``VDD`` and ``VSS`` are 1.6 um straps on
M9 at 5.4 um per net, the first ``VSS`` strap 1.2 um and the first ``VDD``
strap 3.9 um from the west edge, and the straps run 9 nm past the north and
south edges as on the released die. The table gives what differs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - released parts
     - derivative
   * - outline
     - 273.24 x 150.12 um
     - 305.802 x 171.72 um
   * - pin list
     - ``views/troyes_mje.pins``
     - ``views/troyes_mje_8k.pins``
   * - M9 straps
     - 50 ``VDD``, 51 ``VSS``
     - 56 ``VDD``, 57 ``VSS``
   * - payload banks
     - eight 256x64
     - eight 256x128
   * - build codes
     - 4,096
     - 8,192
   * - payload writes
     - back to back
     - one pair every two cycles
   * - ``BUILD_CAPACITY`` (0x13)
     - refused with ``BAD_PACKET``
     - 0x0000_2000
   * - workload power, grade at TT
     - 108.5 mW
     - 131.3 mW
   * - static drop, workload
     - 0.88% ``VDD``, 0.74% ``VSS``
     - 1.37% ``VDD``, 0.76% ``VSS``
   * - scan flops
     - 12,937
     - 13,071
   * - chain and collar map
     - ``views/troyes_mje.scan_chains.map``
     - ``views/troyes_mje_8k.scan_chains.map``

Views
~~~~~

The views are those of section Views under the derivative's name, and
``troyes_mje_8k.sdc`` and ``troyes_mje_8k_800.sdc`` serve the two parts as
the released pair does. The GDS leaves the ``fakeram_256x128`` banks empty
like the other macros.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``build/8k/views/troyes_mje_8k.lef``
     - abstract with the 957 signal pins on M4, the supplies on M9 and
       obstructions over the whole die on M1 to M9
   * - ``build/8k/views/troyes_mje_8k_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS, TT and FF
   * - ``build/8k/views/troyes_mje_8k.spef``
     - parasitics of the final layout
   * - ``build/8k/views/troyes_mje_8k.sdc``, ``troyes_mje_8k_800.sdc``
     - functional-mode constraints at 1.0 ns and at 1.25 ns
   * - ``build/8k/views/troyes_mje_8k.v``, ``troyes_mje_8k.gds``
     - final netlist and layout
   * - ``views/troyes_mje_8k.pins``
     - the pins of the final layout, for the chip's wiring
   * - ``views/troyes_mje_8k.scan_chains.map``
     - scan chains and BIST collars of the final layout

Pins
~~~~

The derivative's pins are not at the released positions. They sit about
the middle of the taller west edge, where the pin placer put them on the
derivative's first closing layout (commit 14f4d7a), and
``views/troyes_mje_8k.pins`` records them. The list was written from that
layout's final DEF by ``make PART=troyes_mje_8k pins-reference``. The
floorplan places every signal pin from the list, as the released die's
floorplan does from its own, and the pin check of ``make
PART=troyes_mje_8k checks`` holds the final layout to it, pin by pin and
strap by strap. The new layout keeps every pin of the list. The positions
below are in um from the south die edge.

==================  =====  ==================  =====
ports               edge   position (um)       pins
==================  =====  ==================  =====
``bdict_*``         west   112.00 to 124.96    136
``probe_*``         west   90.49 to 102.97     131
``rst_n``           west   90.40               1
``clk``             west   81.28               1
``scan_*``          west   68.03 to 76.00      33
``pdict_*``         west   47.00 to 67.93      136
``result_*``        east   70.72 to 134.46     519
==================  =====  ==================  =====

Registers and payload loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host that serves both dies tells them apart by reading ``BUILD_CAPACITY``
at 0x13, which answers 0x0000_2000 on the derivative and is refused with
``BAD_PACKET`` on the released parts. ``REVISION`` reads 0x0000_0300 on
every part, so it does not tell the dies apart. ``BUILD_SIZE`` takes 0 to
8,192.

The payload banks have no write mask, so every ``PAYLOAD_WRITE`` is a
read-modify-write of one word. ``probe_ready`` is low in the cycle after
each ``PAYLOAD_WRITE`` transfers, so the table is loaded at most one pair
every two cycles, and all 8,192 entries take 4,096 packets and about 8,192
cycles (8.2 us in the grade). A host that sends payload writes back to back
sees ``probe_ready`` drop after each one. The interface specification,
section Derivative with 8,192 build codes, gives the field layout and the
order of a write against the packets behind it.

Power
~~~~~

The eight 256x128 banks raise the macros' fixed count from 76 to 100 mW.
Sign-off puts the grade's workload power at 131.3 mW at TT, about 188 mA
at 0.7 V, and the 800 MHz part's at 125.6 mW. The static drop on the same
assumed 40 um bump array, centred on the larger die (17 ``VDD`` and 22
``VSS`` bumps over it), is 1.37% on ``VDD`` (about 9.6 mV) and 0.76% on
``VSS`` (about 5.3 mV), against the same 3% limit. On both nets the worst
place is the build staging memory in the north-west corner
(``u_core.u_merge.staging_build[0]``).

As on the released die, the BIST is the heaviest case and sizes the
supply, at 164.3 mW or about 235 mA for the grade and 152.0 mW or about
217 mA for the part. ``make PART=troyes_mje_8k bist-power`` gives:

=========================  ====================  ====================
BIST at TT                 1,000 MHz grade       800 MHz part
=========================  ====================  ====================
power (mW)                 164.3                 152.0
memories, fixed count      100.0                 100.0
memories, their Liberty    51.4                  41.6
standard cells             12.9                  10.4
drop on ``VDD``            1.45%, 10.17 mV       1.36%, 9.49 mV
drop on ``VSS``            0.78%, 5.46 mV        0.73%, 5.11 mV
=========================  ====================  ====================

Timing models and clock
~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches 13,071 registers. The models give the earliest and
latest arrival at a clock sink on ``clk`` at 20 ps of slew, each later than
on the released die (116 to 275 ps at SS):

======  =============  ===========
corner  earliest (ps)  latest (ps)
======  =============  ===========
SS      241            355
TT      189            277
FF      160            233
======  =============  ===========

The mean arrival at the registers, from which the budgets count, is
327.8 ps at SS, 256.5 ps at TT and 216.7 ps at FF, read the same way (20 ps
of slew on ``clk`` and no driver). The released die gives 251.0, 194.9 and
163.6 ps read so, which puts the derivative's registers about 77 ps later
at SS. The chip's tree must allow for that when it balances its own
registers against the block. Sign-off closed setup at SS with +26.8 ps in
the grade and hold at FF with +15.3 ps, the latter at an input
(``probe_data[106]`` into the configuration input's skid register).

The model check and the zero-load run pass at every corner in both modes
of both parts. As on the released die, both parts give the same
differences:

=======  =======================  ========================  =========================  ==============
corner   largest difference (ps)  interpolation bound (ps)  zero-load difference (ps)  tolerance (ps)
=======  =======================  ========================  =========================  ==============
SS       1.04                     3.76                      1.09                       6.26
TT       0.81                     2.21                      0.80                       4.71
FF       0.68                     1.35                      0.68                       3.85
=======  =======================  ========================  =========================  ==============

At every corner the largest difference is an output's setup
(``result_valid`` at SS, ``result_data[407]`` at TT and
``result_data[470]`` at FF), where the model is the pessimistic side.

The integration test passes at SS and FF in both modes of both parts, and
every port agrees with flat timing within 1.04 ps at SS (the setup of
``result_valid``) and 0.71 ps at FF (the setup of ``probe_data[5]``). The
test keeps its tolerance of 6 ps, although the model check allows 6.26 ps
at SS on this die. The grade's worst slacks are these:

======  =====  ========================================  ========================================
corner  mode   worst setup slack (ps)                    worst hold slack (ps)
======  =====  ========================================  ========================================
SS      func   +415.2 at ``probe_data[9]``               +70.0 at ``scan_out[12]``
               (block +122.9, unused 292.4)              (block +100.8, unused -30.4)
SS      shift  +9414.2 at ``probe_data[9]``              +69.0 at ``scan_out[12]``
               (block +9121.9, unused 292.4)             (block +100.3, unused -31.0)
FF      func   +640.6 at ``probe_data[9]``               +24.2 at ``scan_out[12]``
               (block +205.5, unused 435.1)              (block +33.0, unused -8.7)
FF      shift  +9639.3 at ``probe_data[9]``              +22.9 at ``scan_out[12]``
               (block +9204.2, unused 435.1)             (block +31.0, unused -8.0)
======  =====  ========================================  ========================================

The 800 MHz part gives the same hold slacks and 250 ps more setup slack in
the functional mode (``probe_data[9]`` +665.2 ps at SS and +890.6 ps at
FF). The least output hold in the wrapper at FF is +24.2 ps in the
functional mode and +22.9 ps in the shift mode, both at ``scan_out[12]``,
where the released die keeps +25.8 and +28.9 ps (``scan_out[15]``). The
result outputs keep +42.4 ps or more in the functional mode
(``result_data[235]``), against +28.2 ps on the released die. A chip
register that is clocked later than the reference register, or that needs
more hold than ``DFFHQNx1_ASAP7_75t_L`` behind 20 um of wire, therefore has
up to 6 ps less room on the derivative's scan outputs and more on its
result outputs.

Scan and memory test
~~~~~~~~~~~~~~~~~~~~

The derivative has the 16 chains of section Scan, 13,071 flops in all:
fifteen chains of 817, which invert, and one of 816, which does not. 100
of them are spare flops. The test program must follow
``views/troyes_mje_8k.scan_chains.map``, which has the released format with
``u_core.`` in front of every instance. Sign-off holds the committed map to
the one that the flow writes. For example, the line ``collar 8
u_core.u_lookup.wide_payload_bank[0].u_ram.u_macro ... 14 111`` says that
payload bank 0 reports in bit 8 and that its fail flag is flop 111 of
chain 14.

``BIST_FAIL`` keeps the released positions: map banks in bits 7:0, payload
banks in bits 15:8 and staging memories in bits 19:16. A payload bank's
flag covers all 128 bits of its words. March C- runs over 256 words as on
the released die and takes as many cycles (2,566 in the testbench), and
the packets of the memory test sequence are unchanged.
