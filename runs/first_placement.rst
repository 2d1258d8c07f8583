First placement
===============

Commit ``5631059``, the whole design at L = 3: synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement, all
at the SS corner with the flow's constraints (``func`` with ``scan_en``
free), 5% derates, 35 ps setup uncertainty and the scan flops and clock gates
in place.

==========================  ===================================
item                        figure
==========================  ===================================
die                         388.8 x 77.76 um (5.00 : 1)
core                        378.0 x 75.6 um, 28,577 um2
utilization                 48%
placed standard cells       64,104 (3,534 taps besides)
flip-flops                  10,815
worst setup slack           -2.4 ps
total negative slack        -2.4 ps
global route overflow       89 tracks on 84 gcell edges
tightest area               104% of capacity, 0.3% of the die
==========================  ===================================

The worst paths at placement lie in the reciprocal unit's Newton steps and the
lane's normalizing write-back, both carry chains of full-adder cells:

.. code-block:: text

   Startpoint: u_core.u_recip.deviation_7[1]$_DFF_P_
   Endpoint: u_core.u_recip.estimate_8[14]$_DFF_P_
      16   11.4  146.5  119.3  119.3 ^ u_core.u_recip.deviation_7[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    1.2   75.5   47.4 1072.3 ^ _095707_/CON (FAx1_ASAP7_75t_L)
       1    0.6   13.3   48.5 1120.8 v _095708_/Y (XNOR2x2_ASAP7_75t_L)
                            1120.9   data arrival time

Synthesis reported the same endpoints first, at -90.5 ps by ideal clocks, so
placement and repair recovered almost all of it. The clock tree and routing
will take some of this margin back. The carry chains in the reciprocal unit
and the lane's write-back are where margin should be made before the tree is
built, by splitting the Newton product or the normalizing shift across the
stages that have room.

The target for this stage was a worst slack no worse than -59 ps. It is met.
Hold, the clock tree, routing and router DRC were not run.

Three placement densities were tried on an earlier netlist of the same RTL
before this run. At 0.62 to 0.70 the logic bunched toward the west and left
the east end empty, with slacks down to -12.4 ps; 0.45 gave -21.7 ps; 0.55
spread the cells over the die and met on three seeds (+12.1, +34.1 and
+24.2 ps). The flow places at 0.55.
