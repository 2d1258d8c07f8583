Hold margin and final sign-off
==============================

Run 15 (``release_signoff``) passed with 5.1 ps of hold at FF. Timing at the
SoC's top can read hold inside a block a few picoseconds worse than the block
alone, so every hold repair of the flow now keeps 10 ps (``hold_margin`` in
``flow/corners.tcl``), where the clock tree and global route stages kept 5 ps
and the routed repair 3 ps. The layout stages also stop now when hold buffers
take 8% of cell area or more, or SLVT more than 35% of cells
(``flow/shares.tcl``). Placement is unchanged.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``f3a7d93`` in 18 minutes on 8 cores:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 343 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 945 s
   SIGNOFF PASS turin_mvdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9423 scan flops, 870 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   FAIL placed cells 59338 against 52000 planned (+14.1%), limit 57200
   14 views of turin_mvdr in build/turin_mvdr/views match the final database

=================================  ==============  ==============
figure                             ``cfcd358``     ``f3a7d93``
=================================  ==============  ==============
setup slack, func SS               +45.5 ps        +48.8 ps
hold slack, func FF                +5.1 ps         +10.8 ps
hold slack, func SS                +21.3 ps        +33.6 ps
clock skew, port skew              21.6, 12.8 ps   22.7, 8.7 ps
least SRAM clock lead, FF          52.7 ps         54.6 ps
hold buffers, share of cell area   1.85%           2.97%
SLVT share of cells                2.6%            2.8%
cells after routing, fill aside    62,131          63,962
power, workload at TT              73.9 mW         73.9 mW
static IR drop, feed points        1.75%           1.75%
router violations, DRC             0, 0            0, 0
=================================  ==============  ==============

The reset, scan, views and floorplan checks of the same run passed, and the
placed cell count stays open. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

Own checks seen to fail
-----------------------

Each check was run once on a bad input made from this layout, in a scratch
folder:

=========================================================  ====================================================
bad input                                                  result
=========================================================  ====================================================
final DEF with most gates renamed as hold buffers          hold buffers take 8% of cell area or more (58.5%)
final DEF with every LVT cell swapped for its SLVT twin    slvt holds more than 35% of cells (100%)
synthesized netlist with every cell in SLVT                slvt share 100.0 % is not under 35 %
placed DEF with the die 90 um tall                         FAIL die outline: 4.170 to 1
placed DEF with INVx1 and INVx2 swapped for INVx13         FAIL utilization: 54.4%
placed netlist with one scan input of chain 6 tied low     chain 6: 613 flops expected, first known bit after
                                                           400 cycles, 147 of 257 bits wrong (exit 1)
=========================================================  ====================================================

The reset check failed on the RTL before ``e2c981e`` (``m_axis_tlast`` unknown
after reset), the placed cell check fails on this layout, the SRAM clock lead
check stopped the stages of ``sram_clock_spine`` and ``first_route``, and the
views check failed on swapped SS and FF Liberty files and a missing SDC view
while it was written.
