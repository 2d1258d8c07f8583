First route
===========

The clock tree of ``clock_tree`` was routed to a final DEF and GDS twice: first
with the routing stages as they stand in ``ddca331`` but no port buffers, then
at ``ddca331`` itself. Each layout was checked by sign-off's ``slack``,
``clocks``, ``electrical`` and ``routing`` checks alone.

Routing
-------

Signals route on M2 to M7 and clock nets on M5 and M6, with every layer's
global-routing capacity cut by 25% for the detailed router. Global routing ends
with some gcell edges over that cut capacity but none over the tracks that
are there:

.. code-block:: text

   [INFO GRT-9010] 363 gcell edges exceed the adjusted capacity by 383 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (264.5, 39.9) (266.8, 42.2) um: 107% of what detailed routing can fill; 1.3% of the die is above 100%.

The crowded edges are horizontal, on M2, M4 and M6, in a column from x = 240
to 290 um over the whole height of the die, while M5 and M7 are 14% and 11%
used. Setup and hold are repaired once more on the global routes, and the
incremental reroute left 223 edges over by 225 tracks. Detailed routing
cleared its 10,290 first violations in five passes, and the router's DRC count
is 0. No wire lies on M8 or M9. The technology LEF has no antenna rules, so
``check_antennas`` finding nothing proves nothing, and no diode was added.

Ports without a buffer
----------------------

The first layout failed ``electrical``:

.. code-block:: text

   fail port_buffers: 74 ports meet logic with no buffer or pad between: m_axis_tready, m_axis_tvalid, s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2] and 69 more

Inputs that feed gates and outputs driven by gates had no cell of their own at
the pin. Ports that reach a register directly, or through an inverter or a
hold buffer, passed. The clock tree stage now puts a ``BUFx2`` on the net of
every signal port that meets a macro or a cell that is neither a buffer, an
inverter nor a register, and keeps it out of the repairs with dont_touch. That
gave 79 buffers, and the check passed on the second layout.

Figures
-------

The layout's own report times ``func`` at SS and FF on the wires that the
router's extraction gives. Sign-off extracts afresh.

===================================  ==============  ==============
figure                               first layout    second layout
===================================  ==============  ==============
worst setup, layout report (SS)      +33.4 ps        +22.5 ps
worst hold, layout report (FF)       +0.6 ps         +0.6 ps
total negative slack, setup / hold   0 / 0           0 / 0
worst setup, sign-off (SS)           +50.3 ps        +35.0 ps
worst hold, sign-off (FF)            +5.0 ps         +6.0 ps
sign-off checks run                  electrical      all four pass
                                     fails
router DRC count                     0               0
signal wire length                   613,221 um      612,974 um
hold buffers                         3,466 (2.33%)   3,520 (2.34%)
SLVT share of cells                  3.3%            2.9%
standard cells (no taps or fill)     67,513          67,675
===================================  ==============  ==============

The hold-buffer share counts every cell that hold repair added, 242 um2 of
10,326 um2 in the second layout, against a limit of 8%. The project's clock
report on the second layout's DEF (mean of early and late at each register,
extracted wires) gave these figures:

===================================  ===============  ===============
figure                               SS               FF
===================================  ===============  ===============
core_clk min / mean / max            291 / 301 / 325  179 / 188 / 199
cfg_clk insertion (mean)             320              184
port registers, worst from the mean  9.9 ps           6.6 ps
cfg_clk after core_clk at crossings  +22.7 ps         -5.7 ps
least SRAM clock lead                \-               46.9 ps
===================================  ===============  ===============

Sign-off's ``clocks`` check passed on both layouts. On the second it gave a
mean ``core_clk`` arrival of 300.7 ps at SS and 197.3 ps at FF, 34.3 ps of
skew, 9.9 ps of port-register skew and a 28.1 ps clock slew. Its SS means
agree with the report above to 0.1 ps.

The same script on the placed DEF, which has no tree, fails as it should, with
``core_clk`` spread over 21,677 ps and six macros clocked after their drivers
(exit status 1):

.. code-block:: text

   FAIL core_clk port register u_reset.core_entry$_DFF_P_ is 13986.2 ps from the mean at slow
   FAIL u_buffer.g_bank[0].g_pair[3].u_sram.u_macro leads its drivers by -4421.7 ps at fast
   Error: clock_report.tcl, 236 8 clock checks failed

Run times on six threads: clock tree and repair 27 s, global route with its
repair 75 s, detailed route 12 s, fill, extraction, reports and the GDS merge
about 80 s. The clock report in OpenROAD takes about 5 minutes on the final
DEF, and the four sign-off checks about 20 minutes.

Left open
---------

Hold at FF is met by 0.6 ps in the layout's own report and 5 to 6 ps in
sign-off's, which is the 5 ps repair margin and little more. The SRAM lead of
the two east pairs fell from 54 ps after the tree to 47 ps after routing.
Neither DRC nor LVS decks, power, IR drop, equivalence of the routed netlist
nor a whole sign-off run were made on these layouts.
