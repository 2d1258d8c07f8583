Sign-off of the reduced RTL
===========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``cfcd358``, with an empty ``build/``. It rebuilt synthesis, the layout
to the merged GDS, ran the whole sign-off command, then the project's own
checks and the hand-off views, in 18 minutes on 8 cores. The RTL is that of the
cell count reductions (``rtl_area``) and the clock tree has the SRAM clock
spine (``sram_clock_spine``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 542 s
   PASS  ir           2 of 2 items passed, 801 s
           note: static, with ideal supplies: VDD at the 136 points of power.sources; VSS at the 102 points of power.sources
   PASS  mutants      2 of 2 items passed, 893 s
           note: survivor 0 (all): rtl/solve_engine.sv:551: 'clear_address[p] == 7'(e)' inverted, in the logic of u_core.u_solve.pending
           note: survivor 100 (control): rtl/mvdr_core.sv:444: 'lane_raw_tag[k][7:4] == 4'b1111' stuck at 1, in the logic of u_beams.result_valid
   PASS  clocks       16 of 16 items passed, 962 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turin_mvdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable only because the run wrote ``runs/signoff.csv``
afresh, since the reduced RTL moved every figure. Of the project's own checks,
the floorplan check, the four-state reset check (RTL and netlist) and the views
check passed, and two failed:

.. code-block:: text

   FAULT chain 0 ends at 0 scan loads after 613 flops
   FAIL placed cells 59338 against 52000 planned (+14.1%), limit 57200

The scan fault was the check's own. The repairs had given ``scan_en`` a buffer
tree, so the gate that holds each ``scan_out`` low in operation hangs on a
buffer of ``scan_en`` and the trace stopped there. The trace now follows that
tree (``ceedbf9``), and ``make scan-shift`` on the same build passed: 16 chains,
9,423 flip-flops, 613 or 614 a chain on ``core_clk`` and 223 on ``cfg_clk``,
every bit at ``scan_out`` as expected after 870 shift cycles. The placed cell
count stays open in ``signoff/pending``.

=================================  ==============  ==============
figure                             ``cdb8536``     ``cfcd358``
=================================  ==============  ==============
synthesized cells                  59,309          55,625
placed cells, taps aside           63,575          59,338
cells after routing, fill aside    67,762          62,131
die                                388.8 x 77.76   375.3 x 75.06
setup slack, func SS               +19.8 ps        +45.5 ps
hold slack, func FF                +8.2 ps         +5.1 ps
setup slack, shift SS              +5,478 ps       +5,534 ps
clock skew, port skew              35.6, 15.7 ps   21.6, 12.8 ps
clock slew                         30.1 ps         29.1 ps
least SRAM clock lead, FF          46.9 ps         52.7 ps
hold buffers, share of cell area   2.87%           1.85%
SLVT share of cells                4.4%            2.6%
power, workload at TT              74.2 mW         73.9 mW
static IR drop                     1.04% (all M7)  1.75% (feed points)
coverage, lines and branches       \-              99.3%, 98.7%
mutants caught, all and control    \-              96.7%, 95.0%
router violations, DRC             0, 0            0, 0
=================================  ==============  ==============

Power and IR drop rest on the SRAM's typical-only view and the 3 mW a macro of
the specification, and are estimates. The IR drop is now fed only at the
crossings of the SoC's M8 straps with the M7 pins that the integration notes
state, and reads 12.2 mV. The hold margin at FF is small (5.1 ps), with no
failing path. Of the two mutation survivors, the first is a scoreboard that the
static schedule never needs, seen only as a three-cycle shorter period, and the
second loads covariance results into the whole-beam registers, where they are
overwritten before any rounding, so no port shows it. Neither has a test that
catches it.
