SRAM clock gates
================

From ``bc94a51`` on, every SRAM is clocked by a clock gate in its wrapper,
enabled by the macro's select, which cuts the workload's power. The layout of
this record was built from that RTL with the flow of the commit that adds
this record, on 8 cores, and judged by
``signoff run --only slack,clocks,electrical,power,placement,routing``.

Changes
-------

The SoC abuts four copies of the block, so the floorplan no longer sizes the
core from the synthesized area. It takes the die (375.3 x 75.06 um) and core
(364.5 x 72.9 um) of release 1.0 from ``flow/settings.tcl``. Macro and pin
placement follow the outline as before, and the abstract's die, pins and M7
straps came out equal to release 1.0's (``make abstract-pins``).

The clock tree stage now takes the gates' clock pins off the tree, and each
macro's clock pin stays on its gate's output. The gates of the two west
macros stand where their ``BUFx6f`` buffers stood. On the sample buffer
spine, the two gates of a pair stand at the point of the pair's former
``BUFx12f``. Each gate is then sized by trial at FF, on the spine as built,
for the largest least lead over all macros and then the earliest clock at its
own macro. It is kept from the repairs and legalized. The DC masters are the
fastest gates but have a 6.8 fF clock pin, which slows every pair beyond
them, so the trial gives ``ICGx4`` to the middle pairs.

The first layout missed the lead at the east pair after routing (21 ps in the
clock report, and hold at FF -7.5 ps into its write data in sign-off). The
spine now starts from the net ahead of the root buffer instead of the root
net, which brings every sample macro about 14 ps earlier.

Results
-------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 302 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  routing      6 of 6 items passed, 533 s
   PASS  power        4 of 4 items passed, 557 s
   PASS  clocks       16 of 16 items passed, 858 s

=================================  ===================  ===================
figure                             release 1.0          this run
=================================  ===================  ===================
utilization after placement        48.2%                48.3%
cells after routing, fill aside    63,962               64,331
setup slack, func SS               +48.8 ps             +47.6 ps
hold slack, func FF                +10.8 ps             +3.5 ps
clock skew, port skew              22.7, 8.7 ps         36.5, 14.9 ps
power, workload at TT              73.9 mW              53.6 mW
router violations                  0                    0
=================================  ===================  ===================

The power includes the 30 mW that the configuration adds for the ten SRAMs.
Of the 23.6 mW that the netlist draws, the flip-flops take 8.0 mW, the
combinational cells 7.1, the SRAMs' own Liberty power 4.3, the clock buffers
4.0 and the 102 clock gates 0.1.

The SRAM clock lead at FF, from the clock report on the final DEF:

=============================  ========  ========  ======  ===============
macro                          clock     drivers   lead    gate
=============================  ========  ========  ======  ===============
sample bank 0, pair 0          57.9      174.6     116.7   ``ICGx6p67DC``
sample bank 0, pair 1          111.6     173.5     62.0    ``ICGx4``
sample bank 0, pair 2          122.7     173.5     50.7    ``ICGx4``
sample bank 0, pair 3          140.6     174.9     34.3    ``ICGx6p67DC``
sample bank 1, pair 0          68.8      174.6     105.8   ``ICGx4``
sample bank 1, pair 1          111.3     173.5     62.3    ``ICGx4``
sample bank 1, pair 2          121.7     173.5     51.7    ``ICGx4``
sample bank 1, pair 3          139.3     174.9     35.6    ``ICGx8DC``
covariance store               54.2      179.2     124.9   ``ICGx6p67DC``
steering store                 50.1      173.0     122.9   ``ICGx6p67DC``
=============================  ========  ========  ======  ===============

The clock tree and global route stages read 83.4 and 63.2 ps at
the east pair and pass their lead check. The clock report on the final DEF
fails at the east pair, but it also fails on release 1.0's final DEF (31.3 ps,
where the release record gives 54.6). Its extraction prices the spine's wide
wires at about three times the resistance that the layout's own extraction
gives, and sign-off's extraction agrees with it: sign-off's worst hold at FF
(+3.5 ps) is at the east pair's write data.

Open
----

- The east pair leads its drivers by 34 ps at FF in the clock report, under
  the 40 ps of the specification, and hold at FF has 3.5 ps against the 10 ps
  that the block keeps for the SoC's top. A repeater at every pair gave no
  gain (33.4 ps).
- Only the listed sign-off checks ran. IR drop, DRC, LVS, equivalence and the
  testbench on the netlists were not run, nor the hand-off views other than
  the abstract and the netlist.
