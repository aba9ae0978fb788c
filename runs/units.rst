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

==================================================  ===========  =======  =============  =======
unit                                                logic cells    flops  cell area um2    share
==================================================  ===========  =======  =============  =======
reset tree                                                    9        6            1.9     0.0%
configuration decoder                                     2,324      653          352.6     3.3%
merge unit: dictionary inputs                               534      329          116.3     0.8%
merge unit: staging collars                                 701       12           62.4     1.0%
merge unit: chunk fetch, both sides                       3,956    1,980          770.0     5.7%
merge unit: map builder                                   2,294      636          335.8     3.3%
merge unit: decision and counters                         1,703       45          192.7     2.5%
lookup: lane stage                                        1,006      230          162.2     1.4%
lookup: map bank queues (crossbar 1)                      6,579    1,168          990.9     9.5%
lookup: map collars                                       1,174       24          137.2     1.7%
lookup: map output buffers                                2,838      592          402.5     4.1%
lookup: payload bank queues (crossbar 2)                  7,669    1,104        1,108.7    11.0%
lookup: payload collars                                   1,184       24          139.6     1.7%
lookup: payload result registers                          1,647      392          266.9     2.4%
lookup: reorder buffer                                   27,505    5,054        4,418.5    39.6%
lookup: output stage                                      4,079    1,036          613.1     5.9%
lookup: crossbar 2 requests and order, compactor          3,149        0          309.0     4.5%
MBIST controller                                            135       31           18.7     0.2%
top level                                                 1,014        0           56.0     1.5%
total                                                    69,500   13,316       10,454.8   100.0%
==================================================  ===========  =======  =============  =======

Buffers and ties left out: 203. Macros: 20.

The reorder buffer holds 40% of the logic. Of its 27,505 cells, 5,054 are
flops (16 rows of eight 31-bit payloads, presence and done flags, row
numbers and the retire register). The other 22,451 are almost all write
selects: every payload bit of every entry is an eight-way AND-OR over the
eight payload banks, 128 entries x 32 bits x 8 ports. The two sets of bank
queues follow with 14,248 cells, where each of the sixteen queues takes up
to eight requests a cycle into any of its eight entries.

Release 1.1
-----------

Commit 572526f, the last RTL change of Release 1.1. The flat synthesis of
this commit gives 54,279 logic cells.

==================================================  ===========  =======  =============  =======
unit                                                logic cells    flops  cell area um2    share
==================================================  ===========  =======  =============  =======
reset tree                                                    9        6            1.9     0.0%
configuration decoder                                     2,277      653          349.7     4.2%
merge unit: dictionary inputs                               538      329          117.0     1.0%
merge unit: staging collars                                 690       12           62.2     1.3%
merge unit: chunk fetch, both sides                       4,054    1,980          771.0     7.5%
merge unit: map builder                                   2,307      636          336.0     4.3%
merge unit: decision and counters                         1,654       45          195.3     3.0%
lookup: lane stage                                          999      230          161.4     1.8%
lookup: map bank queues (crossbar 1)                      6,645    1,168          989.6    12.2%
lookup: map collars                                       1,213       24          141.8     2.2%
lookup: map output buffers                                2,759      592          395.5     5.1%
lookup: payload bank queues (crossbar 2)                  5,205    1,104          802.2     9.6%
lookup: payload collars                                     949       24          107.8     1.7%
lookup: payload result registers                          2,698      712          412.4     5.0%
lookup: reorder buffer                                   11,719    4,765        2,248.1    21.6%
lookup: output stage                                      4,515      518          644.3     8.3%
lookup: crossbar 2 requests and order, compactor          4,690        0          461.0     8.6%
MBIST controller                                            141       31           19.2     0.3%
top level                                                 1,211        0           81.5     2.2%
total                                                    54,273   12,829        8,298.1   100.0%
==================================================  ===========  =======  =============  =======

Buffers and ties left out: 173. Macros: 20.

Before and after
~~~~~~~~~~~~~~~~

Each row of the kept hierarchy, Release 1.0 (commit 8e50ed2) against
Release 1.1 (commit 572526f).

==================================================  =========  =========  ========  =========  =========
unit                                                1.0 cells  1.1 cells    change  1.0 flops  1.1 flops
==================================================  =========  =========  ========  =========  =========
reset tree                                                  9          9        +0          6          6
configuration decoder                                   2,324      2,277       -47        653        653
merge unit: dictionary inputs                             534        538        +4        329        329
merge unit: staging collars                               701        690       -11         12         12
merge unit: chunk fetch, both sides                     3,956      4,054       +98      1,980      1,980
merge unit: map builder                                 2,294      2,307       +13        636        636
merge unit: decision and counters                       1,703      1,654       -49         45         45
lookup: lane stage                                      1,006        999        -7        230        230
lookup: map bank queues (crossbar 1)                    6,579      6,645       +66      1,168      1,168
lookup: map collars                                     1,174      1,213       +39         24         24
lookup: map output buffers                              2,838      2,759       -79        592        592
lookup: payload bank queues (crossbar 2)                7,669      5,205    -2,464      1,104      1,104
lookup: payload collars                                 1,184        949      -235         24         24
lookup: payload result registers                        1,647      2,698    +1,051        392        712
lookup: reorder buffer                                 27,505     11,719   -15,786      5,054      4,765
lookup: output stage                                    4,079      4,515      +436      1,036        518
lookup: crossbar 2 requests and order, compactor        3,149      4,690    +1,541          0          0
MBIST controller                                          135        141        +6         31         31
top level                                               1,014      1,211      +197          0          0
total                                                  69,500     54,273   -15,227     13,316     12,829
==================================================  =========  =========  ========  =========  =========

Optimisation across the module borders gives shared logic to one side, and
the new structures moved some of it between rows. The return buses and
their oldest-first choice (module ``mje_lookup_return``, which keeps no
register and so is not kept) land in the lookup's own row and in the
reorder buffer, and the head-row select, which fed the retire register in
1.0, now lands in the output stage. Taken together, the reorder buffer, the
payload results, the output stage and the lookup's own row went from 36,380
to 23,622 cells (-12,758), and the payload queues from 7,669 to 5,205
(-2,464). The three changes and their counts are described in the design
plan, section Logic area recovery.
