First whole sign-off run
========================

The first run of the whole sign-off command was made on the layout built from
commit ``cdb8536`` (the RTL of ``e2c981e``, with the SRAM clock taps asked for
85 ps of lead). The layout was rebuilt from synthesis through routing, fill and
GDS, and the run took 20 minutes on 8 cores.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 46 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   FAIL  electrical   7 of 13 items passed, 596 s
           fail slew/func/SS: 7 pins over; worst sram_clock6440/A 0.4365 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 598 s
   PASS  ir           2 of 2 items passed, 1007 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL turin_mvdr (not signed off): 26 passed; failed: structure, electrical, record

==============================  ==================================
figure                          value
==============================  ==================================
setup slack, func SS / TT / FF  +19.8 / +327 / +404 ps
hold slack, func SS / TT / FF   +24.0 / +15.0 / +8.2 ps
setup slack, shift SS           +5,478 ps
clock skew, port skew           35.6 ps, 15.7 ps
clock slew at TT                30.1 ps
router violations               0
power (workload, TT)            74.2 mW, of which macros 54.2 mW
static IR drop                  1.04% (7.3 mV)
die, core area                  30,233 um2, 28,577 um2
placed cells, taps aside       67,762
synthesized cells               59,309
==============================  ==================================

Three items failed. The structure check found the two low address bits of
each AXI4-Lite address unread, which the interface intends, because registers
are whole words. They are now listed under ``[[allow]]`` with that reason
(``b4649db``). The record check needs a first ``runs/signoff.csv``, which a
run with ``--record`` writes.

The electrical failure is real. With 85 ps of lead asked for, the clock tree
stage fed the east sample macros' clock buffers from tree nets near the west
end, so the wire from the tap to each buffer beside its macro is long and the
buffer's input slew reaches 437 ps against Liberty's 320 ps. With the 60 ps aim
of the earlier layouts the taps were nearer, but five sample macros then led
their drivers by only 24 to 39 ps at FF, under the 40 ps of the plan, and the
stage stopped. Placing the buffer halfway along the wire made both worse
(leads down to -74 ps). The fix needs a branch of its own for the SRAM clocks,
driven early from the trunk along the north edge, or a second buffer on each
long tap; neither was tried.

IR drop was judged with every M7 pin shape as a supply, which the sign-off
command does when no feed points are given, so 1.04% is not yet the figure at
the SoC's feed points that the integration notes state. Power and IR drop rest
on the SRAM's typical-only view and its 3 mW, and are estimates.

Gate-level simulation, equivalence, the RTL match, crossings, coverage,
mutants, DRC, LVS, the grid, placement, macros, clocks, timing constraints and
the segment goal (3,472 against 3,544) all passed.

A second whole run on the same layout, after the allowance and with
``--record``, gave the same figures and wrote them to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL turin_mvdr (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
