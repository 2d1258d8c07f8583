Clock layers
============

Commit ``2ee8d35``. The routed layouts of ``first_route`` kept the clock trunk on
M5 and M6, but the router's clock layer range covers only nets that reach no
register or macro pin, so the nets into the registers were routed on the
signal layers. Measured on the routed database of ``ddca331``, the clock nets
had 11.9 mm of wire on M2 to M4 and 1.4 mm on M7, against 9.8 mm on M5 and M6.

The global route stage now gives every clock net the M5 to M6 range one by
one, and the detailed route stage repairs timing once more on its own
extraction. A global route with the clock nets held there was judged first:
its overflow over the derated capacity (397 tracks, then 280 after the
incremental route) and its slacks were as before, so the layout was routed.

=======================================  ==============  ==============
figure                                   ``ddca331``     ``2ee8d35``
=======================================  ==============  ==============
clock wire on M5 and M6                  9.8 mm          23.0 mm
clock wire on M2 to M4 and M7            13.3 mm         0.5 mm
router DRC count                         0               0
worst setup, sign-off (SS)               +35.0 ps        +44.2 ps
worst hold, sign-off (FF)                +6.0 ps         +6.4 ps
worst hold, layout report (FF)           +0.6 ps         -0.7 ps
least SRAM clock lead (FF)               46.9 ps         52.0 ps
cfg_clk after core_clk at crossings, SS  +22.7 ps        +31.3 ps
cfg_clk after core_clk at crossings, FF  -5.7 ps         -5.9 ps
hold buffers                             3,520 (2.34%)   3,512 (2.35%)
SLVT share of cells                      2.9%            4.7%
=======================================  ==============  ==============

What is left on M2 to M4 is the way into the register pins. The SRAM lead
and setup both gained from the lower resistance.

The layout's own report, on the router's extraction with couplings grounded,
now shows one hold miss at FF, inside a lane's multiplier, where sign-off finds
all of hold met:

.. code-block:: text

   Startpoint: u_core.g_lane[2].u_lane.u_multiplier.partial_im[98]$_DFF_P_
   Endpoint: u_core.g_lane[2].u_lane.u_multiplier.redundant_im[32]$_DFF_P_
                              -0.7   slack (VIOLATED)

The repair after detailed routing reads the same path at +6.3 ps, with the
flow's constraints and its own extraction, exact or selective, and so changes
nothing. The two reports differ by about 7 ps of hold at FF on every layout so
far, with sign-off on the side of the repair. The cause was not found.

This layout went through sign-off's ``slack``, ``clocks``, ``electrical``,
``routing``, ``drc``, ``lvs``, ``placement``, ``grid``, ``macros`` and
``antenna`` checks in 18 minutes, and all passed but ``antenna``, which is not
applicable because the kit has no antenna rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 890 s
         note: the deck ran on 63 of the die's 312 windows; --seed draws others
         note: 36497 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 1052 s
   figures: die_area_um2=30233 core_area_um2=28577 cell_area_um2=10304 wire_length_um=6.1367e+05 period_ns=1.1764 setup_slack_ns=0.044191 hold_slack_ns=0.006353

Sign-off's clock figures were 33.3 ps of skew, 12.7 ps of port-register skew,
a 30.7 ps clock slew, and mean arrivals of 301.0 ps (``core_clk``) and 322.9 ps
(``cfg_clk``) at SS. The utilization it reads is 49.1%. The testbench, the
gate-level runs, equivalence, crossings, the constraint checks, power and IR
drop were not run on this layout, and neither was a whole sign-off.
