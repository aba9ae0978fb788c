Lane count from the first synthesis
===================================

The first flat synthesis of the full RTL (commit 0d8f886, LANES = 8,
ROB_ROWS = 16, QUEUE_DEPTH = 8) gave 68,797 logic cells without buffers and
ties, against the plan's 50,000. We then synthesized the same RTL with the
lane count at 7 and 6, changing only the package, to see how far the lanes
move the count.

=======  ===========  ======  ==============  ===========
LANES    logic cells  flops   cell area um2   SLVT share
=======  ===========  ======  ==============  ===========
8        68,797       13,312  10,419          3.2%
7        65,902       12,879   9,903          2.7%
6        61,877       12,299   9,265          3.4%
=======  ===========  ======  ==============  ===========

Six lanes would come nearest 50,000, but only by 10%, because the merge
unit, the decoder, the collars and the queue depth do not shrink with the
lanes. It would also break the throughput that the specification asks for.
The lane stage takes one row of LANES codes a cycle, so the peak can never
exceed LANES codes a cycle, against a specified peak of eight (7.9 in the
locked goals). The sustained rate falls with the lanes too. The committed
cycle model of the lookup (``python3 model/lookup_cycles.py``, 12,000
cycles of uniform codes, seed 1) gives, at ROB_ROWS = 16 and
QUEUE_DEPTH = 8:

=======  =====================  ==========================
LANES    sustained codes/cycle  conflict-free codes/cycle
=======  =====================  ==========================
8        6.42                   8.00
7        6.28                   7.00
6        5.86                   6.00
=======  =====================  ==========================

An earlier harness of the lookup unit, which is not in the repository, had
given 5.87 and 6.29 at six and seven lanes. Those figures are replaced by
the model's above. The model is conservative at eight lanes, where the
testbench's workload run on the RTL measured 6.80 against the model's 6.42.
The testbench's scoreboard groups results by probe beat, so it can only
judge the LANES = 8 build and was not run on the others. Six lanes would
give up a quarter of the specified peak and fall under the sustained six
codes a cycle, for about 10% fewer cells.
We therefore keep LANES = 8.

The cell area of 10,419 um2 lies under the plan's estimate of 11,000 um2 for
the standard cells, so the outline arithmetic still holds. Most cells are
small: the reorder buffer's eight-way write selects and the sixteen bank
queues, whose writes come from every lane in one cycle, account for about
two thirds of the count. Of the 68,797 cells, 8,044 are inverters.

What is open: the count is 38% over the specification's estimate of about
50,000. The locked limits now plan 70,000 cells, and the sign-off size
check allows 1.5 times that. A smaller reorder buffer (12 rows) would save
about 7,000 cells, but the cycle model gives 6.10 codes a cycle for it at
eight lanes, too close to 6.0.
