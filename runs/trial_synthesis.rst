Trial synthesis and the lane count
==================================

The whole design was first synthesized at commit ``4cc01e5`` at the SS corner,
LVT with SLVT allowed, against the ``func`` constraints, once for each lane
count the specification allows. The lane count L is the sizing parameter, so
these counts decide it.

====  ===================  ==============================================
L     synthesized cells    segment period (core check at that L, cycles)
====  ===================  ==============================================
2     46,647               4,912
3     60,227               3,472
4     79,003               2,698
====  ===================  ==============================================

Placement adds about 7% to the synthesized count (scan flops, repair buffers
and inverters), so L = 2 would place near 50,000 cells and L = 3 places at
64,104 (run 5). L = 2 is nearer the planned 52,000 placed cells.

The block is built at L = 3 all the same. The requirements fix the register
file at six read and three write ports, which is 2L and L at L = 3 only, and
the segment limit of 3,544 cycles that the sign-off goal holds is the bound
at L = 3. At L = 2 the period would be 4,912 cycles, inside the requirement's
own bound of 4,952 for two lanes but outside the 3,544 that the limits state.
The size overshoot is listed as open.

Where the cells go at L = 3, from the unit synthesis runs:

=======================  ==========  ==========
unit                     estimate    measured
=======================  ==========  ==========
MAC lanes (3)            18,500      17,960
register file            16,000      15,400
beam output              2,000       about 6,000
solve engine and table   2,500       about 8,600
reciprocal unit          3,000       3,118
=======================  ==========  ==========

The beam output holds a registered input stage, four 80-bit beam sums, a
completed sample and the FIFO, and twelve masked 40-bit adds. The solve engine
carries the exponent table with four read and three write ports and a
scoreboard of the file entries. Both are the first places to look for cells.

The worst paths by ideal clocks (-98.5 ps) ran from the lane write register
into the beam output's split-beam accumulator, through a chain of up to three
conditional 40-bit adds. The beam output was then changed to register the lane
results with the beam decoded ahead (``f41b3ca``), which took these paths out
of the worst list.
