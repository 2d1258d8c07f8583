Clock tree
==========

Commit ``dfcbf74``, from the placed layout of ``92849bd`` (worst slack -5.4
ps at SS). The tree is built with clock wires priced on M5 (19 ohm/um against
the platform's 51), both clocks are balanced to a 25 ps limit, and setup and
hold are then repaired with the SS and FF libraries loaded together. Arrivals below are the mean of
early and late at each register clock pin, with placement estimates, as
``scripts/clock_report.tcl`` prints them.

SRAM clock pins
---------------

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
hung back on it afterwards, ahead of the flip-flops that drive the macros.
The drivers of every macro turned out to be the sequencer's address and
control registers at the west end, so the lead is set against those. Three
ways of hanging the pins were tried in the same session.

=====================================  ==============  =================  ============
hanging                                core_clk at SS  SRAM lead at FF    result
=====================================  ==============  =================  ============
pin straight on the nearest tree net   up to 490 ps    not measured       rejected
own BUFx6f, fed from any tree net      309 to 370 ps   18.6 to 122 ps     three short
own BUFx6f, fed from BUFx10 and up     309 to 340 ps   54.0 to 151 ps     kept
=====================================  ==============  =================  ============

With the pins straight on the tree, the 25 fF of each macro clock pin and its
wire loaded branches of the trunk, and the latest lane registers moved from
about 320 to 490 ps. With a buffer at each macro but taps on any tree net, one
of them was a ``BUFx3`` that then drove 20.8 fF at a 93 ps slew:

.. code-block:: text

     3   20.8   93.2   64.9  240.7 ^ clkbuf_4_4_0_core_clk/Y (BUFx3_ASAP7_75t_L)

Taps are now limited to tree nets driven by ``BUFx10`` or larger, and the
allowance for the wire and the macro's own buffer is 40 ps at FF, which the
first trials measured. The lead aimed at is 60 ps, so that routing can take
some of it before the 40 ps bound.

cfg_clk against core_clk
------------------------

The two trees share no buffer. ``cfg_clk`` serves 223 registers at the west
end and was built two levels deep, so its registers were clocked about 200 ps
before the ``core_clk`` registers on the crossing paths (83 against 287 ps at
SS, 47 against 178 at FF). A chain of ``BUFx4`` is put at the ``cfg_clk`` root
until the mean offset of the two corners is under 8 ps. The chain scales less
than the trunk from SS to FF, so the offset is split between the corners
rather than closed at one. Ten buffers were needed.

Figures
-------

========================================  ===============  ===============
figure                                    SS               FF
========================================  ===============  ===============
core_clk insertion (min / mean / max)     309 / 318 / 340  198 / 207 / 216
cfg_clk insertion (mean)                  325              189
port registers, worst from the mean       18.2 ps          5.2 ps
cfg_clk after core_clk at crossings       +12.2 ps         -17.2 ps
least SRAM clock lead                     \-               54.0 ps
worst setup slack                         +10.9 ps         +87.6 ps
worst hold slack                          +19.3 ps         +5.0 ps
========================================  ===============  ===============

Hold repair took the HB delay cells, freed for that step alone, and added
2,040 hold buffers (155.7 um2, 1.52% of the cell area of 10,216 um2), with a
5 ps margin. SLVT was 3.5% of the cells. The stage took 27 s on six threads.
