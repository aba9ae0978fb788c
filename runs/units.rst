Logic cells by unit
===================

The tables below come from ``make units``. It runs the release's synthesis
with every module kept and logic still optimised across the module borders,
and ``scripts/unit_cells.py`` then counts the cells under each instance of
the netlist. Logic cells leave out buffers and ties, as the sign-off size
check does, and a unit's row holds every module below it that no other row
names. Flops are counted inside the logic cells. The kept hierarchy moves a
few buffers, so the total differs slightly from the flat synthesis of the
same commit.

Release 1.0
-----------

Commit 8e50ed2 (RTL unchanged since the RTL freeze). The flat synthesis of
this commit gives 69,526 logic cells.

==================================================  ===========  =======  ============  =======
unit                                                logic cells    flops  cell area um2    share
==================================================  ===========  =======  ============  =======
reset tree                                                    9        6           1.9     0.0%
configuration decoder                                     2,324      653         352.6     3.3%
merge unit: dictionary inputs                               534      329         116.3     0.8%
merge unit: staging collars                                 701       12          62.4     1.0%
merge unit: chunk fetch, both sides                       3,956    1,980         770.0     5.7%
merge unit: map builder                                   2,294      636         335.8     3.3%
merge unit: decision and counters                         1,703       45         192.7     2.5%
lookup: lane stage                                        1,006      230         162.2     1.4%
lookup: map bank queues (crossbar 1)                      6,579    1,168         990.9     9.5%
lookup: map collars                                       1,174       24         137.2     1.7%
lookup: map output buffers                                2,838      592         402.5     4.1%
lookup: payload bank queues (crossbar 2)                  7,669    1,104       1,108.7    11.0%
lookup: payload collars                                   1,184       24         139.6     1.7%
lookup: payload result registers                          1,647      392         266.9     2.4%
lookup: reorder buffer                                   27,505    5,054       4,418.5    39.6%
lookup: output stage                                      4,079    1,036         613.1     5.9%
lookup: crossbar 2 requests and order, compactor          3,149        0         309.0     4.5%
MBIST controller                                            135       31          18.7     0.2%
top level                                                 1,014        0          56.0     1.5%
==================================================  ===========  =======  ============  =======
total                                                    69,500   13,316      10,454.8   100.0%
==================================================  ===========  =======  ============  =======

Buffers and ties left out: 203. Macros: 20.

The reorder buffer holds 40% of the logic. Of its 27,505 cells, 5,054 are
flops (16 rows of eight 31-bit payloads, presence and done flags, row
numbers and the retire register). The other 22,451 are almost all write
selects: every payload bit of every entry is an eight-way AND-OR over the
eight payload banks, 128 entries x 32 bits x 8 ports. The two sets of bank
queues follow with 14,248 cells, where each of the sixteen queues takes up
to eight requests a cycle into any of its eight entries.
