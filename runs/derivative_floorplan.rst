Derivative trial floorplan and first placement
==============================================

The derivative's first floorplan is the plan's (section Derivative with
8,192 build codes): every map pair in the north wall behind the build
staging pair, every payload pair in the south wall behind the probe staging
pair, mirrored pairs on 16.2 um channels, and the reorder buffer and output
stage over the full height of the east end. The trial outline came from
17,977.3 um2 of macros and an estimated 11,000 um2 of cells at 56% and
1.8:1: 628 rows of 5,652 sites, 305.208 x 169.56 um. Both walls are
231.48 um long, which leaves 73.73 um of the core's width east of them,
and the band between the walls is 43.56 um tall. The pins are placed by
ranges about the middle of the west edge and along the east edge, and 45
spare groups cover the fields.

.. image:: derivative_floorplan.png

The picture is the first full layout on this outline (commit 8e6f112, see
the record Derivative first full pass). The map banks are light blue, the
payload banks light green, the staging memories dark grey, the merge unit
blue, the lanes and queues green, the reorder buffer orange, the output
stage red and the spare groups magenta.

First placement
---------------

The flow ran through detailed placement on the RTL of commit 8e6f112, with
the released die through the same flow beside it for comparison. Setup is
at SS with placement parasitics and ideal clocks, after the placement's
electrical repair and before any timing repair.

=================================  ==================  ===============
figure                             derivative          released die
=================================  ==================  ===============
utilization without spares         54.93%              
setup WNS func / mbist             -176.1 / -145.4 ps  -62.6 ps func
setup TNS func                     -75,424 ps          -525 ps
failing endpoints func             2,120               32
global route over the plan         153 tracks          0
=================================  ==================  ===============

The routing congestion map of the placed layout shows the usage of the
global routes against the tracks, with a quarter of each layer held back as
in the flow (``make PART=troyes_mje_8k congestion-map``):

.. image:: derivative_congestion.png

The 153 tracks over the plan lie on 147 gcell edges, every one with free
tracks of its full capacity: 90 on M6, 28 on M4, 15 on M2, 11 on M5, 8 on
M3 and 1 on M7. The tightest area, 103% of the plan, is the mouth of
payload channel 2/3 at about (106, 83) um. The band is 38.9% full, with
20 um columns from 20 to 46%. Most of its horizontal overflow (94 of the
153 tracks) lies at x 220 to 240 um, where the return buses meet the
reorder buffer, and at x 160 to 200 um. The east end is 50.3% full in its
middle strip, 40.9% in the south and 23.4% in the north. Each map channel
holds about 80 um2 of collars and output buffers (11.5 to 11.8% of its
rows), as on the released die. Each payload channel holds 100 to 104 um2
(7.4 to 7.6%), packed into its upper half near the mouth, and its lower
half holds only its two spare groups.

Neither map called for another floorplan before the first full pass. The
congestion is local to the band's east end and one channel mouth, every
channel has room, and detailed routing later finished clean. The floorplan
was kept for the first full pass, and its review afterwards named the
changes for the next layout (section Review of the derivative RTL and
floorplan of the design review).

Placement timing
----------------

The plan asks for setup at placement within about 5% of the period
(-50 ps). The derivative misses that by far, where the released die
passes it, and the endpoints by class (start unit to end unit) show why:

============================================================  ==========  =========
class                                                         worst (ps)  endpoints
============================================================  ==========  =========
reorder-buffer head to payload queues, results and macros         -152.0        191
map output buffers to payload result registers and macros         -145.5        100
map builder's write to the map bank queues                        -141.6        136
lane stage to the map bank queues                                 -112.3        117
map output buffers to map output buffers (crossbar 2 pop)         -111.3        392
map output buffers to payload queues                               -77.4        704
============================================================  ==========  =========

These were read on the placement of commit 3f6ebe7, whose logic on these
paths is the same. Every class crosses the die: the map banks now span the
whole north wall and the payload banks the whole south wall, so crossbar 1
and crossbar 2 run along the full wall length, where the released die kept
the map pairs in the west half of both walls and the payload pairs in the
east half. The review found a second cause: the placer pulls the payload
and map bank queues east towards the reorder-buffer head that orders their
requests, up to 146 um from their channel mouths.

One RTL trial kept each reorder-buffer slot's distance from the head in
registers, so that crossbar 2's ordering needed no subtraction from the
east end. On the frozen outline it placed at -258.0 ps against -159.2 ps
without it, so it was dropped. The routed layouts reach -26 ps at SS in the
flow and -23.6 ps in sign-off, on a port path, so the RTL was frozen as it
is, and the placement aim stays open for the closing layout, with queue
regions at the channel mouths as its first change.
