The 2:1 derivative
==================

Runs 37 and 38 built the 2:1 derivative from release 1.3's netlist with the
shared stage scripts and the settings of ``flow/outline_2to1.tcl``, and signed
it off at both grades. The floorplan is the one planned in the specification's
*Floorplan* (``make OUTLINE=2to1 place``, commit ``08b91cb``): a 234.36 x
117.18 um die, every margin 1.08 um, the sample pairs in a column along the
west edge with pair 0 at the north, and the two stores stacked, facing east,
on the south edge about 40 um east of the column. The 5:1 block was rebuilt
with the same scripts first, and its placed and final DEFs were those of
release 1.3 (``make placed-base`` and ``make eco-base``).

First placement
---------------

Run 37 placed the derivative in 22 s. A global route of the placed layout
(``make OUTLINE=2to1 congestion``) met its capacity after nine extra passes,
and the 5:1 block's placement routed the same way for comparison:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (82.1, 59.3) (84.4, 61.6) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 632829 um

==================================================  =============  =============
placement, global route of the placed layout        5:1 block      2:1 derivative
==================================================  =============  =============
utilization after placement                         48.3%          47.8%
wire length                                         705,700 um     632,829 um
gcell edges over capacity after the last pass       160            1
tightest area                                       107%           104%
share of the die above 100%                         1.0%           0.1%
M4 and M6 use                                       41.3%, 39.7%   32.8%, 32.4%
worst setup at SS on the estimates, 1 GHz           \-             +53.0 ps
==================================================  =============  =============

The wire is 10% shorter, and M4 and M6, the two layers that the 5:1 block
crowds most, carry about a fifth less. The one tight area lies just north of
the store column and routed clean. The sample bits cross the western macro of
their pair on M6 as planned: ``s_axis_tdata[10]``, for example, climbs from
its M4 pin to M6 within 0.1 um of the edge and runs on M6 to x = 21.7 um in
pair 0's channel, where its hold buffer stands. The plan needed no change
after the first placement.

Run 37 went on to the final DEF and the sign-off command at 1 GHz. Every check
passed but ``record``, which had no row for the new configuration yet
(setup +44.7 ps at SS, hold +11.2 ps at FF, power 48.76 mW, router DRC 0).
The project's spare check failed on its final layout:

.. code-block:: text

   flop cfg_clk          8      8     0  SDFHx1_ASAP7_75t_L          41.3  u_host.pending$_DFFE_PP_
   FAIL clkbuf_0_core_clk lies 30.4 um from the nearest unused buf spare, over 30.0

Spare cells
-----------

Two faults of the spare placement showed in the new outline.

The cfg_clk flip-flops lie in two groups, host control in the south-west and
its steering-store interface just east of the stores. The
four cfg_clk clusters came from a k-means alone and left a host flip-flop
41.3 um from the nearest spare flip-flop of its clock. The cfg_clk clusters
now get the same coverage pass as the core_clk ones, so every cfg_clk
flip-flop lies within 25 um of a cluster centre along the axes, and in this
outline they form one row of four along the south edge.

The root buffer of core_clk is placed by the tree builder beside the clock
pin, after the spares, at the south-west corner under the sample column, where
global placement had left little logic. The clock pins now count as logic bins
of the coverage pass. That pass then moved one centre back and forth between a
bin west of the stores and one east of them 250 times, because the stores'
keep-out pushed the centre back to their east side each time. Where that
happens, the clusters are taken again from the k-means, and a bin pulls the
nearest centre that reaches it, which here was a centre of the control strip.
The 5:1 block's pass ends without that case, so its layout is unchanged.

.. code-block:: text

   spare cover: bin 3.1 3.1 at 29.3 um moves centre 0 to 27.6 3.1
   spare cover: the closer rule leaves a bin of logic 31.6 um from every centre
   spare cover: bin 79.4 24.0 at 43.4 um moves centre 1 to 64.7 14.2

Run 38 rebuilt the derivative from that change (``a4d1046``). Every spare kind
now lies within 28.8 um of every placed cell, and the cfg_clk spare flip-flops
within 25.3 um of every cfg_clk flip-flop.

Sign-off
--------

Run 38 signed the derivative off with ``--record`` at 1 GHz
(``signoff/turin_mvdr_2to1.toml``) and at 850 MHz
(``signoff/turin_mvdr_2to1_850.toml``), which wrote its rows into
``runs/signoff.csv`` (``94ed8a3``).

.. code-block:: text

   figures: ... power_mw=48.805 period_ns=1 setup_slack_ns=0.067404 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=46.201 period_ns=1.1764 setup_slack_ns=0.2438 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ============  ============  ============
figure                                       run 36, 5:1   run 37, 2:1   run 38, 2:1
===========================================  ============  ============  ============
setup at SS, 1 GHz                           +32.2 ps      +44.7 ps      +67.4 ps
setup at SS, 850 MHz                         +208.6 ps     \-            +243.8 ps
hold at FF                                   +10.9 ps      +11.2 ps      +11.3 ps
workload power at TT, 1 GHz                  49.52 mW      48.76 mW      48.81 mW
workload power at TT, 850 MHz                46.81 mW      \-            46.20 mW
placed cells, taps and fillers aside         65,666        63,906        64,048
cell area                                    9,782 um2     9,569 um2     9,588 um2
routed wire                                  581,065 um    503,005 um    503,946 um
utilization of the final DEF                 50.8%         49.7%         49.8%
core_clk insertion at SS (registers, mean)   348.8 ps      290.1 ps      307.1 ps
port registers against the mean arrival      14.0 ps       7.8 ps        8.4 ps
static IR drop at the 1 GHz power            1.02%         1.11%         1.11%
router DRC                                   0             0             0
spare reach                                  27.6 um       41.3 um       28.8 um
===========================================  ============  ============  ============

The tree's insertion is about 40 ps shorter than the 5:1 block's, on a die
141 um shorter along its length. The paths below 100 ps of setup
slack at 1 GHz in run 38 are listed by ``scripts/path_classes.tcl`` on the
sign-off command's SS parasitics:

==========================================  ==========  =========
path class                                  worst, ps   endpoints
==========================================  ==========  =========
write-back, rounding and saturation         +67.4       90
reciprocal unit                             +71.5       13
SRAM paths                                  +76.7       25
lane multiplier                             +84.2       13
other control                               +86.2       21
register-file read                          +94.3       3
==========================================  ==========  =========

In the 5:1 block the worst class is other control (+32.2 ps) and the lane
write-back keeps +42.4 ps (run 36). In the derivative other control keeps
+86.2 ps and the write-back, now the worst, 25 ps more than there.

The SRAM clock spine runs from a repeater beside the root buffer north up the
sample column's channel and east to the two stores. The gates of pair 3 of bank 0, 49 um from the root,
hang on a tree net. ``make OUTLINE=2to1 clock-report`` gives, on sign-off's
extraction, a least lead of 68.9 ps (pair 0 of bank 0) and a largest of 113.1
ps (pair 3 of bank 0) at FF, inside the 40 to 160 ps.

What stays weak
---------------

- The cfg_clk registers at the crossings arrive 22.4 ps after the core_clk
  registers at SS and 10.9 ps after at FF on sign-off's extraction, against
  5.6 and -8.8 ps in the 5:1 block. The tree stage adds delay buffers at the
  cfg_clk root until core_clk leads by 8 ps or less on the mean of the two
  corners, and each buffer moves the offset by about 18 ps. In the derivative
  the seventh buffer took it to -14.9 ps at SS and -4.0 ps at FF on the
  placement estimates, and routing added the rest. The crossing paths are
  timed with these arrivals and pass, but the balance is looser than the
  specification's *Clock crossings* intends, and a finer last step would
  halve it.
- SLVT is 4.8% of the cells against the 5:1 block's 1.9%, well inside the
  35%, and hold buffers take 3.93% of the cell area.
- The first placement's worst paths were read on estimates only, and the file
  read's slack at placement was not taken apart by class.
