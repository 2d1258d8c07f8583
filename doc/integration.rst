Integration notes
=================

``turin_mvdr`` is a flat ASAP7 hard macro of 375.3 x 75.06 um that sits in
the channel between the digital front-end on its north edge and the range-FFT
cluster on its south edge. The SoC carries four of them, one for each
receiver group of eight channels. Its ports, registers and reset behavior are
given in the chapter *Interface*, and its structure in the chapter
*Specification*.

Hand-off views
--------------

``make views`` writes the views into ``build/turin_mvdr/views/``, all from
the final database of one run, and ends with a check of them. The SRAM macros
have a typical view only and are derated by 10%, and they are empty cells in
the GDS. Any figure that rests on them, in the timing models too, is an
estimate.

The ten ``fakeram7_128x64`` macros stand in for the SoC's production SRAM. A
macro that replaces them must hold its read data while its chip enable is low,
until the next read, because the beams are computed from those held outputs
(chapter *Specification*, Memories). Its timing must also fit the budgets of
that chapter's SRAM paths.

========================  ==================================================  ==================  ========================
file                      content                                             corner              made by
========================  ==================================================  ==================  ========================
``turin_mvdr.gds``        layout merged with the standard cells                                   copy of the final GDS
``turin_mvdr.lef``        outline, signal pins, VDD and VSS straps on M7                          ``write_abstract_lef``
                          as pins, M1 to M7 obstructed over the block
``turin_mvdr.v``          scan-stitched routed netlist, without filler and                        ``write_verilog``
                          tap cells or supply connections
``turin_mvdr_ss.lib``     timing model of the block as one cell               SS (0.63 V, 100 C)  ``write_timing_model``
``turin_mvdr_tt.lib``     timing model of the block as one cell               TT (0.7 V, 25 C)    ``write_timing_model``
``turin_mvdr_ff.lib``     timing model of the block as one cell               FF (0.77 V, 0 C)    ``write_timing_model``
``turin_mvdr_ss.spef``    resistance and capacitance of every routed net,     SS                  ``extract_parasitics``
                          couplings included
``turin_mvdr_tt.spef``    the same                                            TT                  ``extract_parasitics``
``turin_mvdr_ff.spef``    the same                                            FF                  ``extract_parasitics``
``turin_mvdr_func.sdc``   constraints of mode ``func`` as plain commands                          ``write_sdc``
``turin_mvdr_shift.sdc``  constraints of mode ``shift`` as plain commands                         ``write_sdc``
``timing_ss.rpt``         ``func`` worst slack and TNS of setup and hold,     SS                  ``report_checks``
                          the five worst setup paths of each clock
``timing_tt.rpt``         the same, with the worst paths of both checks       TT                  ``report_checks``
``timing_ff.rpt``         the same, with the worst hold paths                 FF                  ``report_checks``
========================  ==================================================  ==================  ========================

Each corner is timed in a session of its own with only that corner's
libraries loaded, because with several corners loaded a fast timing model can
take the slow clock-to-output and hide hold faults at the SoC. The session
extracts the routed wires, writes the SPEF and reads it back, writes the
timing model and then times mode ``func`` for the report.

The timing models are written from the flow constraints without the driving
cell of the inputs (``constraints/views.sdc``), so that no driving cell on the
clock ports can count into every arc of the model. ``scan_en`` is left free
in them, so the models also hold the ``scan_in`` and ``scan_en`` checks and
the arcs to ``scan_out``, and the SoC sets ``scan_en`` in its own modes. The
arcs include the block's on-chip variation derate of 5% and the SRAM derate,
but no clock uncertainty, which appears only in the minimum period of each
clock. The SoC should therefore leave the block's cell out of its own derate.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. They differ only in the last digit of a few hundred of about four
million values.

The mode constraints are read with both corners loaded, as in the final stage
of the flow, and written out by ``write_sdc``. The project's own SDC files
source a helper of the sign-off tool and place the port budgets against the
clock pin of the register whose arrival lies nearest the mean of its clock.
The written files name that pin with ``-reference_pin`` and read without the
helper. Because they name internal pins, they apply to the block's netlist
(flat timing and budgeting) and not to its Liberty view.

The check (also ``make check-views``) fails when any of the following holds:

* a view is missing, empty or older than the final database
* the GDS differs from the final GDS
* a Liberty file is not at its corner's nominal voltage, or a report was not
  timed with its corner's libraries
* the LEF differs from the final DEF in size or in the number of M7 straps of
  VDD or VSS, or it has shapes above M7
* a mode's SDC gives ``core_clk`` another period or ``scan_en`` another value,
  or sources another file
* the netlist holds filler or tap cells

Clocks
------

==============  ========  ==============================================================
clock           period    requirement
==============  ========  ==============================================================
``core_clk``    1176 ps   850 MHz
``cfg_clk``     2352 ps   divided from the source of ``core_clk``, rising with every
                          other ``core_clk`` rise
==============  ========  ==============================================================

The two clocks are timed as synchronous inside the block, with no
synchronizer. The rising edges of ``core_clk`` and ``cfg_clk`` must arrive at
their pins within 10 ps of each other on the shared edges, at every corner.
The block's crossing paths are timed with those 10 ps added to their setup and
hold uncertainty. The Liberty view does not show these internal paths, so
the SoC must check the arrival difference at the two pins itself. A difference
above 10 ps can fail hold on a crossing path in silicon at any clock speed.

Resets
------

Both resets are synchronous and active low, and the SoC's reset controller
times each to its own clock. Either can be asserted alone or both together,
at any time.

==============  ======================  ==============================================
reset           minimum length          ports ready again after the reset ends
==============  ======================  ==============================================
``core_rst_n``  4 ``core_clk`` cycles   ``s_axis_tready`` within 4 ``core_clk``
                                        cycles, the slave within 4 ``cfg_clk`` cycles
``cfg_rst_n``   2 ``cfg_clk`` cycles    the slave within 4 ``cfg_clk`` cycles
==============  ======================  ==============================================

A core reset alone keeps the host settings and the steering store, so the
host need not program the block again. A configuration reset alone clears the
host settings and the bank bits, so the host must commit a steering set and
set ``LOADING`` and ``CONTROL`` again before segments give beams.

Pins
----

All signal pins are on M4 or M5, and the supply pins are the M7 straps. The
east edge has no pins.

=====  =======================================================  ====  =======  ==========
edge   ports                                                    pins  layer    external
                                                                               delay
=====  =======================================================  ====  =======  ==========
north  ``s_axis_*``                                             259   M5       470 ps
south  ``m_axis_*``                                             131   M5       470 ps
west   ``s_axil_*``                                             106   M4       1290 ps
west   ``core_clk``, ``cfg_clk``, ``core_rst_n``,               37    M4       470 ps
       ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``                   (resets)
=====  =======================================================  ====  =======  ==========

The block's constraints assume a minimum input and output delay of 0 ps on
every port, inputs driven by ``BUFx2_ASAP7_75t_L``, and output loads of 4 fF
(10 fF on ``s_axil_*``). The ``s_axis_tdata`` pins of each channel pair lie
directly above the SRAM pair that stores it. Every data port is registered
next to its pin.

Power
-----

The block's supply pins are its VDD and VSS straps on M7, which run north to
south. The block uses no metal above M7, and M8 and M9 over the block are free
for the SoC grid.

The block's static IR drop is held to 3% of the supply per rail (21 mV at TT,
0.7 V), from its M7 pins down to the cells. That figure assumes ideal sources
where the SoC's M8 straps cross the block's M7 straps, with an M8 strap of
each rail every 20 um across the block's height, which gives at least three
rows of feed points. The analysis centers the VDD straps at y = 10, 30, 50 and
70 um and the VSS straps at y = 20, 40 and 60 um, which gives 136 VDD and 102
VSS feed points on the 34 M7 straps of each rail (signoff/feed_points.toml,
written from the final DEF by ``make feed-points``). The drop in the SoC grid
above M7, from the bumps to those crossings, is budgeted at SoC level and adds
to the block's share. A sparser M8 grid than stated invalidates the block's
figure.

For the SoC's own analysis every SRAM draws 3 mW (30 mW for the ten), and the
logic draws what the workload activity gives in the TT power report.

Scan
----

Scan shifts at 100 MHz on both clocks with ``scan_en`` high and both resets
inactive. Each of the 16 chains runs from ``scan_in[n]`` to ``scan_out[n]``,
lies in one clock domain and starts and ends at the west edge. One chain serves
``cfg_clk`` and 15 serve ``core_clk``. The SRAM chip enables are held off
during shift, and ``scan_out`` is driven low in operation.

=====  ============  ===================  ===============
chain  domain        length (flip-flops)  ``scan_out``
=====  ============  ===================  ===============
0      ``core_clk``  613                  inverted
1      ``core_clk``  613                  inverted
2      ``core_clk``  614                  as shifted in
3      ``core_clk``  613                  inverted
4      ``core_clk``  613                  inverted
5      ``core_clk``  614                  as shifted in
6      ``core_clk``  613                  inverted
7      ``core_clk``  613                  inverted
8      ``cfg_clk``   223                  inverted
9      ``core_clk``  614                  as shifted in
10     ``core_clk``  613                  inverted
11     ``core_clk``  613                  inverted
12     ``core_clk``  614                  as shifted in
13     ``core_clk``  613                  inverted
14     ``core_clk``  613                  inverted
15     ``core_clk``  614                  as shifted in
=====  ============  ===================  ===============

Every scan flip-flop passes its scan input on inverted, and no inverter lies
between the flip-flops of a chain, so a chain of odd length delivers the bits
at ``scan_out`` inverted. The 16 chains hold all 9,423 flip-flops. The lengths
were measured by ``make scan-shift`` on the layout of the sign-off run of
commit ``f3a7d93``.
