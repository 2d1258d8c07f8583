Spare cells
===========

Runs 22 and 23 lay out the same netlist, synthesized from ``714d524``, which
adds the REVISION register and its eight kept tie cells. Run 22 uses the flow
of that commit and has no spares. Run 23 uses the flow of ``234a275``, which
places the spare-cell clusters and the revision twins of the specification's
*Spare cells* after global placement. Both were built from an empty build
folder to the final DEF and GDS with the layout's six threads, and both final
DEFs were judged by ``signoff run --only slack,electrical``. Run 23 was also
judged by ``signoff run --only equiv``, since its spare flip-flops have live
scan inputs and enables.

Changes
-------

The global placement stage places 96 clusters of 19 cells on ``core_clk`` and
four of two flip-flops and a tie on ``cfg_clk``, 1,836 cells and 225.6 um2,
and one opposite tie beside each of the eight revision ties (0.35 um2). The
spare gates, their ties and tie nets, and the revision ties and their nets are
kept from the repairs from the start, and the spare flip-flops once the clock
tree is built. The scan stitch puts the 200 spare flip-flops on the chains of
their clocks like any other flip-flop.

The placed-cell check leaves the spares and twins out of both of its counts
and lists them apart, and ``make check-spares`` checks them (in continuous
integration on the placed DEF, and in ``make signoff`` on the final one).

Results
-------

=============================================  ===============  ===============
figure                                         run 22           run 23
=============================================  ===============  ===============
placed cells, spares and twins apart           56,397           56,416
spare cells, revision twins                    none             1,836, 8
utilization after placement                    47.1%            47.9%
setup after placement, ideal clocks            +17.3 ps         -7.3 ps
setup SS, hold FF at global route (flow)       +4.2, +10.0 ps   +26.2, +10.0 ps
overflow, first route and last incremental     231, 149         279, 183
tracks short of real capacity                  0                0
router violations                              0                0
hold buffers after routing, of cell area       4.46%            3.99%
cells after routing, fill aside                63,882           64,627
utilization of the final DEF                   49.5%            50.1%
sign-off setup SS, hold FF                     +43.0, +9.5 ps   +61.7, +11.1 ps
=============================================  ===============  ===============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 301 s
   PASS  slack        36 of 36 items passed, 302 s
   figures: period_ns=1.1764 setup_slack_ns=0.061733 hold_slack_ns=0.011073
   PASS  equiv        6 of 6 items passed, 53 s
         note: compared only with scan_en = 0

In both runs the overflow lies between 200 and 320 um from the west edge and
15 to 45 um up, in the densest part of the logic, and the density pictures of
the two runs (``scripts/picture.tcl`` on their final DEFs) differ only in the
shape of the gaps between placed logic. Nine of the 170 overfull gcell edges
of run 23 carry a spare's tie or scan net.

The only new miss was at placement, where ``scan_en`` reaches the ``scan_out``
gates 7.3 ps late on ideal clocks. Its buffer tree gained the 200 spare
flip-flops' enables, one more stage on the way to the gates. The clock tree
stage times the port on its budget and repairs the path, and from there on
run 23 met setup with more margin than run 22. The differences in slack and
hold buffers between the runs are within what a changed placement gives, since
every stage from global placement on starts from other cell positions.

Checks on run 23:

.. code-block:: text

   floorplan: 10 passed, 0 failed
   PASS utilization: 47.9% of a 26572.1 um2 core, target 48% within 1.5 points
   PASS scan chains: 9630 flops in 16 chains of 231 to 627, each in one domain and ending at its west end
   scan shift: 16 chains, 9630 scan flops, 883 cycles
   counted apart: 1844 revision twin 8, spare aoi21 96, spare aoi22 96, spare buf 192, ...
   PASS placed cells 56416 against 59338 planned (-4.9%), limit 65272
   spares: PASS
   Verdict: EQUIVALENT (exit 0)
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   PASS  constrained  19 of 19 items passed, 174 s
   SIGNOFF PARTIAL turin_mvdr (not signed off): 5 passed; not run: ...

The last two lines are from ``make early`` on the placed DEF, which passed its
lock, placement, exceptions, constrained and sdc checks, and ``make reset-x``
passed on the RTL and the placed netlist.

``make equivalence`` proved the placed netlist, spares included, equal to the
RTL without any change to the check or to how the netlist is prepared. With
``scan_en`` held at 0 the spare flip-flops' outputs reach only scan inputs, so
nothing that is compared depends on them.

The spare check on the final DEF found every kind within 24.5 um of every
placed cell, the ``core_clk`` spare flip-flops within 20.6 um of every
``core_clk`` flip-flop and the ``cfg_clk`` ones within 9.6 um of every
``cfg_clk`` flip-flop, against the 30 um of the specification. Every spare kept
its cell through the repairs, and each revision twin stands 0.2 to 0.7 um from
its live tie.

The spare check failing
-----------------------

A copy of run 23's placed DEF without the 19 cells of cluster 39 (161.6,
60.9 um), written by the layout tool after deleting them, failed:

.. code-block:: text

   aoi21                    95  AOI21x1_ASAP7_75t_L           39.0  u_buffer.g_bank\[0\].g_pair\[1\].u_sram.u_gate.u_icg
   flop core_clk           190  SDFHx1_ASAP7_75t_L            35.0  u_ingest.write_data\[73\]$_DFF_P_
   1817 spares, reach from 56416 placed cells, limit 30.0 um, in build/scratch/cluster_39_removed.def
   FAIL rebuffer4457 lies 37.7 um from the nearest nand2 spare, over 30.0
   FAIL u_ingest.write_data\[73\]$_DFF_P_ lies 35.0 um from the nearest spare flip-flop of core_clk, over 30.0
   spares: FAIL

It also failed, with exit status 1, on a path with no file, on a copy of the
DEF without its NETS section, on run 22's placed DEF (no spare of any kind, no
revision twin), and on a copy in which one spare NAND2 input was taken off its
tie. Given run 22's cell report against run 23's DEF, the placed-cell check
failed on the count of 56,416 cells against 54,553. The spare script stopped
with "0 live revision ties found, 8 expected" on the global placement database
of run 21, whose netlist has no REVISION register.

Not checked
-----------

A cluster lost from the middle of the logic does not fail the spare check,
since its neighbours stand within the 30 um. Of the 96 clusters, only the 8 or
so at the edges and in the gaps between the sample pairs leave a cell beyond
30 um when removed. The check holds the reach that the plan states, not the
number of clusters. A spare flip-flop of ``cfg_clk`` moved onto ``core_clk``
is reported in the count by clock but does not fail the check.

The whole sign-off, among it the structure check of the open spare outputs
and the workload power with the 200 added clock sinks, the bench runs, the
hand-off views and the abstract were not run. The integration notes' chain
table and flip-flop count, written from run 21, change with the spare
flip-flops and are renewed by the next release run. The placed utilization
check passes at 47.9%, but the final DEF stands at 50.1%, above the band, as
run 22's does at 49.5% and run 21's at 49.3%, because hold and tree buffers
come after the placement that the check reads.
