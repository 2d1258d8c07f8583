SRAM clock spine
================

The first whole sign-off run (``first_signoff``) failed the electrical check on
the input slew of the sample macros' clock buffers, up to 437 ps against 320 ps.
Each buffer stood beside its macro and hung on a long bare wire from a tree net
near the west end, which the 85 ps lead aim had chosen. The layouts here were
built on the RTL of ``e2c981e`` from commit ``e128ad1``.

Cause and fix
-------------

The eight sample macros stand in pairs along the north edge, 70 to 340 um east
of the clock root, and must be clocked at least 40 ps ahead of their driving
flip-flops at FF. The tree reaches those flip-flops at about 170 ps, so the east
pair's clock pins must arrive by about 130 ps.

The clock tree stage now gives the sample macros a spine of their own
(``flow/clock_tree.tcl``). A repeater beside the root buffer drives a wire
along the north edge. At every pair a buffer drives the pair's two clock pins,
and a repeater at every other pair drives the next stretch. The spine nets take
a non-default rule of five times the least width on M5 to M7 (the kit's next
allowed width), which cuts their resistance to a fifth of the tree's wires. The
west macros near the root keep their own buffers on the nearest early tree net.

The spine was judged at the clock tree stage, with arrivals at FF on placement
estimates, and then taken through routing. Each step below was made because of
the delay that the last one showed on the path to the east pair:

=============================================  ============  ==================
spine                                          east pair     least lead, final
=============================================  ============  ==================
buffer at each pair, the pair's pins on it,    241 ps        not routed
M5
repeaters every 45 um, buffer at each macro,   195 ps        not routed
M5
one repeater a pair on M6, least width         167 ps        not routed
same, M6 at 0.16 um                            138 ps        not routed
first repeater beside the root, pair driver    124 ps        38.7 ps
on the spine wire, M5 to M7 at five widths
repeater every other pair (kept)               115 ps        47.3 ps
=============================================  ============  ==================

The global route estimate prices a wire at its layer's least width and does not
see the rule's width, so it reads the east pair 17 to 25 ps later than the
placement estimate or the extracted layout. The kept spine passes the stage's
40 ps lead check there as well (42.8 ps).

Results
-------

``signoff run --only slack,electrical,clocks`` on the routed layout of
``e128ad1`` (old RTL):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 248 s
           fail pending/slew/*: nothing fails under the pending row turin_mvdr:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 720 s

=================================  ==============  ==============
figure                             ``cdb8536``     ``e128ad1``
=================================  ==============  ==============
worst clock buffer input slew, SS  437 ps          within limits
least SRAM clock lead (FF)         46.9 ps         47.3 ps
setup slack, func SS               +19.8 ps        +38.6 ps
hold slack, func FF                +8.2 ps         +3.7 ps
clock skew, port skew              35.6, 15.7 ps   35.9, 15.9 ps
=================================  ==============  ==============

The slew row was taken off ``signoff/pending``. The layout's own final report
now reads the extracted parasitics once for each corner, as the closing notes
of the sign-off command advise, and its hold at FF (+4.1 ps) agrees with
sign-off's (+3.7 ps) within half a picosecond, where it read about 7 ps worse
before (-0.7 ps against +6.4 ps on the layout of ``2ee8d35``). The hold margin
at FF is thin. The repair stages keep 3 to 5 ps, and no margin was added.
