Release 1.2.1 at 1 GHz
======================

Run 31 timed the routed layout of release 1.2.1 (the final DEF of run 30,
built for 850 MHz) with the constraints of the 1 GHz grade: ``func.sdc`` with
core_clk at 1,000 ps and cfg_clk at 2,000 ps, everything else as signed off.
No layout was made. The script reads the final DEF with the SS parasitics that
the sign-off command extracted in run 30 and lists every setup endpoint below
0 ps at SS, with its worst path:

.. code-block:: text

   PATHS_DEF=<run 30>/turin_mvdr_rev1/final/turin_mvdr.def \
   PATHS_SPEF=<run 30>/signoff/turin_mvdr_rev1/parasitics/SS.spef \
   PATHS_OUT=run31.tsv openroad -exit scripts/path_classes.tcl
   python3 scripts/path_classes.py run31.tsv

Hold does not depend on the period, and the shift mode keeps its 100 MHz, so
only setup in ``func`` was read.

Failing endpoints
-----------------

393 endpoints failed, all of them on core_clk and inside the core. No port
path and no cfg_clk path failed, and no SRAM path other than the steering
store's write data.

=======================================================  ==========  =========
path class                                               worst, ps   endpoints
=======================================================  ==========  =========
lane write-back, rounding and saturation                 -114.7      96
lane multiplier (carry-save to product)                  -112.1      53
other control (solve engine issue, sequencer counters)   -105.8      100
reciprocal unit (estimate to product, deviation)         -104.3      29
accumulator loop                                         -91.1       22
SRAM paths (operand address to steering store data)      -72.9       32
register-file read to lane operand                       -45.6       6
crossbar                                                 -31.0       3
write into the register file                             -24.3       52
port paths                                               none        0
cfg_clk paths                                            none        0
=======================================================  ==========  =========

By unit of the endpoint, the lanes hold 177 of the endpoints (worst -114.7
ps), the core's issue registers 47 (-105.8), the reciprocal unit 29 (-104.3),
the solve engine 27 (-102.0), the steering store 32 (-72.9), the beam output
15 (-60.2), the sequencer 10 (-43.6), the register file 52 (-24.3) and the
covariance store 1 (-2.6). The worst paths were:

.. code-block:: text

   -114.7  u_core.g_lane[0].u_lane.accumulator_re[29] -> u_core.g_lane[0].u_lane.held_re[4]
   -112.1  u_core.g_lane[1].u_lane.u_multiplier.redundant_im[0] -> ...u_multiplier.product_im[31]
   -105.8  u_core.u_solve.lane_slot[*] -> u_core.shift[*]
   -104.3  u_core.u_recip.estimate_2[*] -> u_core.u_recip.product_3[*]
   -102.0  u_core.u_solve.job_slot[*] -> u_core.u_solve.job_align[*]
    -91.1  u_core.g_lane[*].u_lane.first_stage[*] -> u_core.g_lane[*].u_lane.accumulator_im[*]
    -72.9  u_core.read_a[*] -> u_store.u_sram.u_macro/wd_in[*]

Reading
-------

The worst path needs 114.7 ps, 11.5% of the new period, on a layout whose
repair stopped as soon as 850 MHz was met: its SLVT share was 3.6% and its
worst path sat at +61.7 ps. The failing classes are spread over every unit of
the core at nearly the same depth (-90 to -115 ps), which is what a layout
repaired to another period gives, rather than one stage that is too long. No
single path stands far below the rest that would call for a change of RTL, and
the lane's three one-cycle paths are among them at the same depth, inside
their window.

The plan taken from this run, cheapest first:

1. Build the layout for the 1 GHz period as it is, and let synthesis and the
   layout's repairs spend SLVT and sizing on the failing cones. Judge it at
   placement and global route, with the SLVT share and the hold buffers read
   at each stage.
2. Where a class still fails, retime it inside its stage (the write-back's
   rounding and the carry-save adder of the multiplier are the first
   candidates) without changing a cycle count.
3. Then the floorplan and placement, where wires dominate.

Step 1 met the period (runs 32 to 34, :doc:`one_ghz_layout`), so steps 2
and 3 were not needed, and no RTL was retimed.
