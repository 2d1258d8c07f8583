The 1 GHz layout
================

Runs 32 to 35 built release 1.3's layout for core_clk at 1,000 ps on the die,
pins and straps of release 1.0, from the RTL of commit ``1b69eec`` (metal
revision 1's ``STALL`` taken into the source, ``REVISION`` 0x00001300). The
first step of the plan in :doc:`one_ghz_plan` was to let synthesis and the
layout's repairs work at the new period before touching the RTL. Each stage of
the layout takes under a minute, so every run went to the final DEF.

Run 32: scan enable timed at 1 GHz
----------------------------------

The flow's constraints of release 1.2 left ``scan_en`` free, so that the shift
paths would get hold repair. At 1 GHz that made the layout time the scan
enable as a 1 GHz signal: its 470 ps input delay, its buffer tree to 9,600
flip-flops and the gates that hold ``scan_out`` low in operation. After the
clock tree's repair the worst path was

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_en to scan_out[0], with slack -146.390.
   worst slack max -146.4

and the repair had spent SLVT inverters on the scan enable tree into the
clock gates of host control. None of these paths exists in sign-off's
``func`` mode, which holds ``scan_en`` at 0, and the ``shift`` mode times them
at 100 MHz. Before that, the clock tree stage had stopped once:

.. code-block:: text

   no core_clk tree net leads the drivers of u_buffer.g_bank\[0\].g_pair\[0\].u_sram.u_macro
   (from 171.3 ps) by 85.0 ps, and the root arrives at 47.4 ps

The sample pair nearest the root had its drivers clocked 1.1 ps too early for
every tree net.

Fix (commit ``62e03b6``): the layout reads ``func.sdc``, with ``scan_en`` low.
The scan input pins of the flip-flops keep their hold checks in that mode, so
the shift paths are still repaired for hold. A macro near the root that no tree
net can serve is fed from the net ahead of the root buffer, which is also the
start of the sample spine.

Run 33: the period met, the SRAM lead missed
--------------------------------------------

With the layout timed in operation, the flow's repairs met 1 GHz at every
stage: +46.4 ps after detailed placement (no timing repair there), +17.7 ps
after the clock tree, +26.3 ps after global route and +31.0 ps in the final
timing, with hold +11.8 ps at FF. SLVT stayed at 3.2% of cells and hold
buffers at 4.05% of cell area. The sign-off command's slack, electrical and
clock checks passed at 1 GHz:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 878 s
   figures: period_ns=1 setup_slack_ns=0.037505 hold_slack_ns=0.011182

``make clock-report``, on sign-off's extraction, failed on the SRAM clock lead:

.. code-block:: text

   u_buffer.g_bank[0].g_pair[3].u_sram.u_macro           146.7    184.9     38.2
   FAIL u_buffer.g_bank[0].g_pair[3].u_sram.u_macro leads its drivers by 38.2 ps at fast

This is the case of the design review's G3. The 1 GHz tree reached the sample
macros' drivers at 184.9 ps at FF, 14 ps sooner than release 1.2's 199.1 ps,
while the spine to the farthest pair stayed about as fast (146.7 against
151.3 ps). The tree is not to be made longer for this, so the spine was made
faster.

Fix (commit ``62e03b6``): the spine's repeaters (``BUFx12f``) and the clock
gates on it are slvt. Ten cells change flavor.

Run 34: both grades signed off, spares short of reach
-----------------------------------------------------

The least SRAM lead at FF rose to 52.4 ps (the farthest pair) and the
largest was 107.4 ps. The flow's final timing gave +43.0 ps of setup and
+11.5 ps of hold, and the router left no violation. Sign-off with
``--record`` passed every check for both grades on this layout:

=====================================  ============  ============
figure                                 1 GHz         850 MHz
=====================================  ============  ============
setup at SS                            +53.0 ps      +229.4 ps
hold at FF, at SS                      +10.7, +29.2  +10.7, +29.2
workload power at TT                   49.48 mW      46.77 mW
static IR drop                         1.02%         1.01%
=====================================  ============  ============

``make check-spares`` failed: one hold buffer on the path from ``scan_in[0]``
to the head of chain 0 (``u_ingest.ready_reg``), beside the first sample pair
at the north edge, lay 30.0 to 32.0 um from the nearest unused spare of eight
kinds, against 30 um. The spare clusters follow a k-means of the logic at
global placement, which places the centres by weight and leaves the farthest
cells of a thin region behind. The register stood in the channel west of the
first sample pair, 29.4 um from the nearest spare flip-flop, and its hold
buffers beside it.

Fix (commit ``816cab3``): after the k-means, each 2 um bin of logic that lies
farther than 25 um along the axes from every centre pulls its nearest centre
towards it, the worst bin first. A bin that global placement left over a
macro counts at the macro's nearest edge, and a centre that the macros push
back leaves the bin to the next nearest one. The global placement log names
each move. In this netlist two centres moved, in twelve steps.

Run 35: the release candidate
-----------------------------

On the layout of ``816cab3`` every spare kind lies within 27.6 um of every
placed cell (the farthest is the gate that holds ``scan_out[0]`` low). The
sign-off command with ``--record`` passed both grades, and every project check
of ``make signoff`` passed on the same layout, run by hand beside it:

.. code-block:: text

   figures: ... power_mw=49.523 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=46.81 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare clusters moved the placement, and setup at 1 GHz came out 20.8 ps
lower than in run 34, still positive at every endpoint. The SRAM clock lead
at FF lies between 60.1 ps (the farthest sample pair) and 152.6 ps (the
steering store), below the 160 ps at which the macros' outputs would fail
hold. SLVT holds 1,273 of 65,666 cells (1.9%) and hold buffers 374.2 um2 of
9,782.3 um2 of cell area (3.82%). The global route left 196 tracks over the
derated capacity on 183 gcell edges, and none over the real capacity.

=====================================  ============  ============  ============
figure                                 run 34        run 35        run 35,
                                       1 GHz         1 GHz         850 MHz
=====================================  ============  ============  ============
setup at SS                            +53.0 ps      +32.2 ps      +208.6 ps
hold at FF                             +10.7 ps      +10.9 ps      +10.9 ps
workload power at TT                   49.48 mW      49.52 mW      46.81 mW
least SRAM clock lead at FF            52.4 ps       60.1 ps       60.1 ps
spare reach, worst kind                32.0 um       27.6 um       27.6 um
SLVT share                             3.0%          1.9%          1.9%
hold buffers, share of cell area       4.09%         3.82%         3.82%
=====================================  ============  ============  ============

The final DEF of run 35 (SHA-256 ``aca2ba3dab0b…``) was rebuilt to the same
bytes from an empty build folder with make's defaults, and ``eco/base.sha256``
names it.
