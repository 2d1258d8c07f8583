RTL cell count
==============

The placed layout of ``e2c981e`` held 63,575 standard cells against the plan's
52,000, and the project's own check allows 57,200. The lane count stays at
three (see ``trial_synthesis``), so the RTL was searched for cells that the
function does not need at this clock. The interface, the register map, the
arithmetic, the segment schedule of 3,472 cycles and the clock were kept.

Where the cells were
--------------------

A scratch synthesis that kept the hierarchy gave these counts for the RTL of
``d2244ae``, against the plan's estimates:

==========================================================  ========  ========
unit                                                        cells     plan
==========================================================  ========  ========
register file                                               12,237    16,000
lanes (three lanes with their multipliers)                  17,700    18,500
beam output                                                 6,382     2,000
exponent table, solve engine, sequencer and core control    11,765    2,500
reciprocal unit                                             3,112     3,000
covariance store                                            1,645     500
normalizer                                                  1,391     \-
channel crossbar                                            1,219     2,500
host control                                                1,019     2,000
sample buffer, sample ingest                                799, 773  500, 1,500
==========================================================  ========  ========

Changes
-------

Each row is the flat synthesis of the commit. The flat count moves by about
500 cells either way on edits that keep the function, because synthesis
chooses the polarity of the large multiplexer trees differently, so area and
register counts show the trend better.

=========  ===============================================================  ======  =========  =======
commit     change                                                           cells   registers  area
                                                                                               (um2)
=========  ===============================================================  ======  =========  =======
d2244ae    before                                                           59,319  10,815     12,196
a04ee51    whole beams taken from their lanes, only the split beam summed   56,707  10,226     11,808
5d1f814    beam rounding in two steps, shift then round                     55,706  10,266     11,743
c516983    one normalizer shifter for both parts, a cycle apart             56,149  10,266     11,738
37cb246    no read-vector register, the read request is registered          56,214  10,018     11,668
6936c6f    covariance part's sign extended at the macro pins                55,305  9,994      11,618
76f5fb7    lane multiplier holds its operands at c+1, two rows at c+2       56,036  9,598      11,561
fa43432    beam exponents taken from the solve engine                       55,299  9,549      11,506
2155933    accumulation exponent carried in the lane's fixed-shift field    55,635  9,423      11,498
=========  ===============================================================  ======  =========  =======

After every change the model and unit testbenches passed, and after four of
them ``signoff run --only lock,design,bench,mutants,coverage`` passed with the
segment at 3,472 cycles. The beam output and lane unit testbenches were
extended, and each new check was seen to fail on a bad input (a 5-cycle gap
between samples, a wrongly staged exponent).

Smaller ideas were measured and dropped: one shifter for the lane's write-back
(about 50 cells more), shared comparators for the exponent table's running
maxima (59 fewer), fewer decoded address bits in the file reads (33 fewer).
Others would change the interface, the arithmetic or the schedule: a shorter
beam FIFO, exponents under 12 bits, or an iterative reciprocal unit.

Result
------

The layout of ``cfcd358`` holds 59,338 placed cells (taps and macros aside),
14.1% over the plan and still over the check's 57,200, so ``placed_cells``
stays in ``signoff/pending``. The die shrank with the cells from 388.8 x 77.76
um to 375.3 x 75.06 um. Mutation survivors changed: the sample buffer's read
enable has no register left to mutate, and a new survivor in ``mvdr_core``
(the raw-tag compare held at 1) loads covariance results into the whole-beam
registers, where they are overwritten before any rounding, so no port shows it.

Placement repairs
-----------------

Timing-driven global placement keeps the buffers and inverters of its repair
passes (321 um2, 3.7% of the cell area, about 3,700 cells). With
``-keep_resize_below_overflow 0`` it leaves the netlist alone, which was tried
from the placement of ``f3a7d93`` in a scratch build:

===============================  ================  ==============================
figure                           kept repairs      repairs dropped
===============================  ================  ==============================
placed cells, taps aside         59,338            57,371
setup slack after placement      +11.4 ps          -87.0 ps
setup, hold after the tree       +15.8, +10.0 ps   +6.1, +10.0 ps
least SRAM clock lead, tree, FF  68.4 ps           39.6 ps, the stage stopped
===============================  ================  ==============================

The count still misses 57,200, and the tree stage stopped on the SRAM clock
lead, so the placer keeps its repairs. With the lane count and the RTL
reductions this is the third attempt at the placed cell count.
