Integration notes
=================

``turin_mvdr`` is a flat ASAP7 hard macro of |die_width| x |die_height| um that
fills the channel between the digital front-end on its north edge and the
range-FFT cluster on its south edge. The SoC carries four of them, one for each
receiver group of eight channels. One layout serves two grades, with
``core_clk`` at 1 GHz or at 850 MHz (the standard grade). Its ports, registers
and resets are specified in *Interface*, and its structure in *Specification*.
Release 1.4 adds a derivative of the same netlist in a 2:1 outline for a
second SoC, and the section Derivative in the 2:1 outline gives what differs
for it. Release 1.4.1 is metal revision 1 of each outline, which adds the clip
flag ``STATUS.CLIPPED`` (section Changes of release 1.4.1 from release 1.4),
release 1.4.2 is metal revision 2, which keeps the flag and mends two faults
of the resets (section Changes of release 1.4.2 from release 1.4.1), and
release 1.4.3 is metal revision 3, which keeps both and mends the refusal of
steering writes (section Changes of release 1.4.3 from release 1.4.2). Every
figure of the other sections is taken from the hand-off views, final reports
and sign-off runs of metal revision 3 of each outline, which the sections
Source of the figures and Views and figures name.

Outline
-------

The die is |die_width| um wide and |die_height| um tall (|die_area| um2, a
|die_ratio| to 1 rectangle). The views describe the block in orientation N,
with the sample pins on the north edge toward the front-end and the control,
clock and scan pins on the west end. FN, mirrored about the vertical axis, puts
the west pins on the east end and can be used where the control and clocks
come from that side. Any other orientation turns the sample pins away from the
front-end or the rows across the kit's preferred direction.

The abstract obstructs M1 to M7 over the whole block, so the SoC crosses it on
M8 and M9 only. The block itself uses no metal above M7.

Pins
----

Every signal pin is on M5 on the north and south edges and on M4 on the west
edge, and the east edge has none. The north edge holds |pins_north| pins, the
south edge |pins_south| and the west edge |pins_west|. Positions are pin
centers measured from the lower left corner of the block, along the edge (x on
the north and south edges, y on the west edge). The clock column names the
clock that a port is timed to, and the last two columns give the maximum and
minimum external delay that the constraints of each grade leave to the SoC, as
input delay on inputs and output delay on outputs. The budgets are the same
number of ps at both grades.

.. figures: pins, written by scripts/integration_figures.py

=====  =========================  ===  ====  =====  ==================  ============  ======================  ===============
edge   port                       dir  pins  layer  position (um)       clock         max, min at 1 GHz (ps)  at 850 MHz (ps)
=====  =========================  ===  ====  =====  ==================  ============  ======================  ===============
north  ``s_axis_tdata[63:0]``     in   64    M5     73.212 to 78.924    ``core_clk``  470, 0                  470, 0
north  ``s_axis_tdata[127:64]``   in   64    M5     157.164 to 162.924  ``core_clk``  470, 0                  470, 0
north  ``s_axis_tdata[191:128]``  in   64    M5     241.068 to 246.828  ``core_clk``  470, 0                  470, 0
north  ``s_axis_tdata[255:192]``  in   64    M5     325.068 to 330.780  ``core_clk``  470, 0                  470, 0
north  ``s_axis_tvalid``          in   1     M5     200.988             ``core_clk``  470, 0                  470, 0
north  ``s_axis_tlast``           in   1     M5     201.996             ``core_clk``  470, 0                  470, 0
north  ``s_axis_tready``          out  1     M5     203.004             ``core_clk``  470, 0                  470, 0
south  ``m_axis_tdata``           out  128   M5     35.388 to 368.604   ``core_clk``  470, 0                  470, 0
south  ``m_axis_tvalid``          out  1     M5     199.452             ``core_clk``  470, 0                  470, 0
south  ``m_axis_tlast``           out  1     M5     201.996             ``core_clk``  470, 0                  470, 0
south  ``m_axis_tready``          in   1     M5     204.588             ``core_clk``  470, 0                  470, 0
west   ``core_clk``               in   1     M4     36.492              ``core_clk``  \-                      \-
west   ``cfg_clk``                in   1     M4     35.484              ``cfg_clk``   \-                      \-
west   ``core_rst_n``             in   1     M4     37.020              ``core_clk``  470, 0                  470, 0
west   ``cfg_rst_n``              in   1     M4     35.004              ``cfg_clk``   470, 0                  470, 0
west   ``s_axil_awaddr``          in   12    M4     59.964 to 65.580    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_awvalid``         in   1     M4     58.956              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_awready``         out  1     M4     59.436              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_wdata``           in   32    M4     42.636 to 58.428    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_wstrb``           in   4     M4     40.092 to 41.628    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_wvalid``          in   1     M4     39.564              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_wready``          out  1     M4     42.108              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_bresp``           out  2     M4     38.028 to 38.556    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_bvalid``          out  1     M4     37.548              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_bready``          in   1     M4     39.036              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_araddr``          in   12    M4     28.860 to 34.476    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_arvalid``         in   1     M4     27.852              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_arready``         out  1     M4     28.332              ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_rdata``           out  32    M4     11.532 to 27.324    ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_rresp``           out  2     M4     9.996 to 10.524     ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_rvalid``          out  1     M4     9.516               ``cfg_clk``   1290, 0                 1290, 0
west   ``s_axil_rready``          in   1     M4     11.004              ``cfg_clk``   1290, 0                 1290, 0
west   ``scan_en``                in   1     M4     36.012              ``core_clk``  470, 0                  470, 0
west   ``scan_in``                in   16    M4     1.836 to 73.740     ``core_clk``  470, 0                  470, 0
west   ``scan_out``               out  16    M4     1.356 to 73.212     ``core_clk``  470, 0                  470, 0
=====  =========================  ===  ====  =====  ==================  ============  ======================  ===============

.. end of figures

The least distance between pin centers is |pitch_north| um on the north edge,
|pitch_south| um on the south edge and |pitch_west| um on the west edge. The 64
``s_axis_tdata`` bits of each channel pair drop straight into the channel
between the pair of SRAMs that stores them. The constraints drive every input
with ``BUFx2_ASAP7_75t_L`` and load the outputs with |output_loads| fF, the
larger load on the AXI4-Lite outputs.

Every data port is registered next to its pin. The stream ready and valid
outputs are gated by the core reset's hold, the OR of its entry register and
the two registers behind it, so that they are low from the first edge that
samples ``core_rst_n`` low until the core logic leaves reset. The AXI4-Lite
readies are gated by the carried copy of that hold and by the slave's reset, and
the AXI4-Lite valids by the slave's reset.
The names are those of the netlist, without the suffix that synthesis adds.
Hold buffers sit between an input pin and its register where the 0 ps minimum
input delay needs them.

======================================  ==============================================  ==========================
ports                                   register at the pin                             between pin and register
======================================  ==============================================  ==========================
``s_axis_tdata``, ``s_axis_tlast``      ``u_ingest.write_data``, ``u_ingest.tlast_q``   none, on a gated clock
``s_axis_tvalid``                       ``u_ingest.tvalid_q``                           none
``s_axis_tready``                       ``u_ingest.ready_reg``                          gated by the reset hold
``m_axis_tdata``, ``m_axis_tlast``      ``u_beams.m_axis_tdata``,                       none, on a gated clock
                                        ``u_beams.m_axis_tlast``
``m_axis_tvalid``                       ``u_beams.out_valid``                           gated by the reset hold
``m_axis_tready``                       beam FIFO state and output clock gate           the FIFO's pop logic
``s_axil_awaddr``, ``s_axil_wdata``,    ``u_host.aw_word``, ``u_host.w_data``,          load enable from the ready
``s_axil_wstrb``, ``s_axil_araddr``     ``u_host.w_strobe``, ``u_host.ar_word``
``s_axil_awvalid``, ``s_axil_wvalid``,  ``u_host.awvalid_q``, ``u_host.wvalid_q``,      none
``s_axil_arvalid``                      ``u_host.arvalid_q``
``s_axil_awready``, ``s_axil_wready``,  ``u_host.awready_reg``, ``u_host.wready_reg``,  gated by both resets
``s_axil_arready``                      ``u_host.arready_reg``
``s_axil_bvalid``, ``s_axil_rvalid``    ``u_host.bvalid_reg``, ``u_host.rvalid_reg``    gated by the slave reset
``s_axil_bresp``, ``s_axil_rdata``,     ``u_host.s_axil_bresp``,                        none
``s_axil_rresp``                        ``u_host.s_axil_rdata``,
                                        ``u_host.s_axil_rresp``
``s_axil_bready``, ``s_axil_rready``    slave response state                            the response handshake
``core_rst_n``, ``cfg_rst_n``           ``u_reset.core_entry``, ``u_reset.cfg_reset``   inversion
``scan_in``                             first flip-flop of its chain                    none
``scan_out``                            last flip-flop of its chain                     gated by ``scan_en``
======================================  ==============================================  ==========================

Clocks
------

The SoC sets the clocks of one grade. Each grade has its own constraints and
timing reports in the views, and the GDS, the abstract, the netlist, the
Liberty models and the SPEF files are the same for both.

.. figures: clocks, written by scripts/integration_figures.py

========  =============  =====  ============  =====  ==========================  ======================================================================
grade     core_clk (ps)  (MHz)  cfg_clk (ps)  (MHz)  constraints                 timing reports
========  =============  =====  ============  =====  ==========================  ======================================================================
1 GHz     1000           1000   2000          500    ``turin_mvdr_func.sdc``     ``timing_func_ss.rpt``, ``timing_func_tt.rpt``, ``timing_func_ff.rpt``
standard  1176.4         850    2352.8        425    ``turin_mvdr_func850.sdc``  ``timing_func850_ss.rpt``, ``timing_func850_ff.rpt``
========  =============  =====  ============  =====  ==========================  ======================================================================

.. end of figures

``cfg_clk`` is divided by two from the source of ``core_clk``, so its period is
exactly twice that of ``core_clk`` and it rises with every other rise of
``core_clk``. The block times every path between the two clocks as
synchronous, with no synchronizer and no exception. The ``core_clk`` edges on
which ``cfg_clk`` also rises are the shared edges. Every figure of *Interface*
that is counted in clock cycles holds at both grades.

The SoC must deliver the rising edges of the two clocks to the ``core_clk`` and
``cfg_clk`` pins within 10 ps of each other on every shared edge, at every
corner. The block's constraints add these 10 ps to the uncertainty of every
path between the clocks (45 ps for setup and 18 ps for hold), and the two trees
inside the block are balanced against each other at the crossing registers.
The abstract can't show the requirement, because the Liberty model holds only
the arcs between each clock pin and the ports, and none of the paths inside the
block that run from one clock to the other. Timing at the SoC therefore sees
nothing that ties the two clock pins together, and the SoC must build and check
the 10 ps itself, as skew between the two pins. A larger difference can fail
hold on a crossing path in silicon at any clock frequency.

The insertion delay from each clock pin, in the func mode of each grade at
each corner, is given below in ps. The layout and the parasitics are the same,
so the two grades give the same delays. The mean is taken over the flip-flops
and the range runs from the earliest to the latest clock pin with the 5%
derates. The earliest ``core_clk`` pins are those of the SRAMs, each behind its
own clock gate inside the block. They are fed ahead of the tree, and one macro
near the root from the net ahead of the root buffer, so that each leads its
driving flip-flops by |sram_lead| to |sram_lead_most| ps at FF. The SoC's
production macro must accept this lead. The figures come from ``make
clock-report``, whose extraction gives the same SPEF as sign-off's. The
Liberty models hold the same latencies in their arcs.

.. figures: insertion, written by scripts/integration_figures.py

========  ======  =============  ==============  ============  ==============
grade     corner  core_clk mean  core_clk range  cfg_clk mean  cfg_clk range
========  ======  =============  ==============  ============  ==============
1 GHz     SS      348.8          75.6 to 393.8   348.9         324.4 to 373.3
1 GHz     TT      266.9          59.4 to 299.1   257.7         238.5 to 276.8
1 GHz     FF      220.7          50.8 to 247.4   203.6         187.3 to 219.9
standard  SS      348.8          75.6 to 393.8   348.9         324.4 to 373.3
standard  FF      220.7          50.8 to 247.4   203.6         187.3 to 219.9
========  ======  =============  ==============  ============  ==============

.. end of figures

The registers at the ports lie within |port_spread| ps of their clock's mean
arrival at SS and FF. The mean arrival of ``cfg_clk`` less that of the
``core_clk`` registers on crossing paths is |crossing_offset_ss| ps at SS and
|crossing_offset_ff| ps at FF.

Resets
------

Both resets are synchronous and active low, and each is timed to its own clock
with the budgets of the pin table. Either can be asserted alone or both
together, at any time.

==============  ======================  ========================================================
reset           minimum length          asserted alone
==============  ======================  ========================================================
``core_rst_n``  4 ``core_clk`` cycles   clears the data path, the segment in progress and the
                                        counters, and keeps the host settings and the steering
                                        store
``cfg_rst_n``   2 ``cfg_clk`` cycles    clears the host settings and the bank bits, and lets the
                                        segment in progress finish
==============  ======================  ========================================================

What each reset clears and keeps, which ports it holds, and how soon the ports
are ready after it ends are specified in *Interface*, section Resets. The
order of events inside the block is in *Specification*, section Resets. After
a configuration reset alone the host must commit a steering set and write
``LOADING`` and ``CONTROL`` again before segments give beams.

Power
-----

The supply pins are |straps_vdd| VDD and |straps_vss| VSS straps on M7, each
|strap_width| um wide and running the full height of the block. Straps of one
rail are |strap_pitch| um apart, with centers from x = |strap_first_vdd| to
|strap_last_vdd| um for VDD and from x = |strap_first_vss| to |strap_last_vss|
um for VSS.

The SoC's M8 straps cross them. The block's IR drop is taken with ideal
sources where they cross, for one M8 strap of each rail every 20 um across the
block's height, centered at y = |feed_rows_vdd| um for VDD and y =
|feed_rows_vss| um for VSS. That gives |feed_vdd| VDD and |feed_vss| VSS feed
points, which ``signoff/feed_points.toml`` lists and ``make signoff`` checks
against the final layout. A sparser M8 grid, or one whose straps miss those
rows, invalidates the figures below.

The static drop from the feed points to the cells, at the workload's power
of each grade, is:

.. figures: drop, written by scripts/integration_figures.py

========  ====  ===============  ============  ====================
grade     rail  worst drop (mV)  of 0.7 V (%)  of the 3% budget (%)
========  ====  ===============  ============  ====================
1 GHz     VDD   6.2              0.89          30
1 GHz     VSS   7.1              1.02          34
standard  VDD   6.1              0.87          29
standard  VSS   7.1              1.01          34
========  ====  ===============  ============  ====================

.. end of figures

*Specification*, section Power, gives the block 3% of the supply per rail.
The drop in the SoC grid from the bumps to the feed points adds to the
block's, so where the SoC holds 3% at the cells its own grid may take at most
|ir_left| above the block.

The workload of the testbench, four segments back to back, draws
|power_mw_1ghz| mW at TT at the 1 GHz grade and |power_mw_850mhz| mW at the
standard grade. The SRAMs draw |sram_power_mw_1ghz| and
|sram_power_mw_850mhz| mW of these: the 3 mW of the specification for each of
the ten, and the clock pin's energy and leakage of the macro's view. Each SRAM's clock passes through a clock gate inside the
block that opens only in the cycles in which the macro is selected, and the
register groups that hold their value in most cycles are clock-gated too, so
the figure follows the workload's activity (73.9 mW at release 1.0). The SRAMs
have a typical-only view, so the power and the drop are estimates.

Scan
----

Scan shifts at 100 MHz on both clocks, in phase, with ``scan_en`` high and
both resets held inactive. ``scan_en`` selects the scan input of every
flip-flop, opens every clock gate through its test enable, holds the chip
enables of every SRAM off and opens the gates that drive ``scan_out``, which is
held low in operation. Each of the 16 chains runs from ``scan_in[n]`` to
``scan_out[n]`` and lies in one clock domain. The 10 ps limit between the clock
pins holds in shift too.

.. figures: chains, written by scripts/integration_figures.py

=====  ============  ==========  =============
chain  domain        flip-flops  ``scan_out``
=====  ============  ==========  =============
0      ``core_clk``  626         as shifted in
1      ``core_clk``  627         inverted
2      ``core_clk``  627         inverted
3      ``core_clk``  626         as shifted in
4      ``core_clk``  627         inverted
5      ``core_clk``  627         inverted
6      ``core_clk``  626         as shifted in
7      ``core_clk``  627         inverted
8      ``cfg_clk``   231         inverted
9      ``core_clk``  627         inverted
10     ``core_clk``  626         as shifted in
11     ``core_clk``  627         inverted
12     ``core_clk``  627         inverted
13     ``core_clk``  626         as shifted in
14     ``core_clk``  627         inverted
15     ``core_clk``  627         inverted
=====  ============  ==========  =============

.. end of figures

Every scan flip-flop passes its scan input on inverted, and no inverter lies
between the flip-flops of a chain, so a chain of odd length delivers the bits
at ``scan_out`` inverted. The chains hold all |scan_flops| flip-flops.

A scan session can change any SRAM word. The chip enables are held off only
while ``scan_en`` is high, and the capture cycles of a pattern and the cycles
after ``scan_en`` falls, until both resets have acted, run the store and buffer
control from the state shifted in. The host must therefore write and commit the
steering banks again after scan.

Spare cells and metal revisions
-------------------------------

The layout holds clusters of spare cells (*Specification*, section Spare
cells), so that a later change of function can be made in the metal layers
alone. The netlist of the views lists them as ``spare_<cluster>_<kind>_<n>``,
with every input tied low and every output open, and 200 spare flip-flops of
``SDFHx1`` that are sinks of the clock trees and links of the scan chains,
192 on ``core_clk`` and 8 on ``cfg_clk``. Their D input is tied low, so they
hold 0 in operation and shift like any other flip-flop. The SoC's scan
patterns must count them in the chain lengths given above.

The register ``REVISION`` (*Interface*, section Registers) reads the base
release in bits 15:8 and the metal revision in bits 7:0. Each bit of the metal
revision is read from a tie cell of its own, with the opposite tie
(``revision_twin_<bit>``) placed beside it, unconnected. Release 1.3 reads
0x00001300, and every spare of its layout is unused. It is the base of later
metal-only changes.

A metal-only change keeps every cell and its place, the die, the pins and the
abstract LEF. It replaces the GDS, the netlist, the SPEF files, the timing
models and reports, and raises the metal revision, so that the host can tell
the versions apart. The SoC takes such a change with new metal masks, and its
own timing with the new views.

Release 1.2.1 was metal revision 1 of release 1.2 and reads 0x00001201. It
built ``STATUS.STALL`` (bit 6) from 15 spare gates and one spare flip-flop.
Release 1.3 has the flag in its base logic. ``STATUS`` bit 6 reads 0 on release
1.2 whatever the traffic, so software that must also run on release 1.2 reads
``REVISION`` first and takes bit 6 only from 0x00001201 on.

Production SRAM
---------------

The ten ``fakeram7_128x64`` macros stand in for the SoC's production
single-port SRAM of 128 words of 64 bits. Each macro's clock is gated inside
the block and sees an edge only in the cycles in which the macro is selected.
The production macro must hold its read data at its outputs statically, with
its clock stopped, from a read until its next selected cycle, for any time.
The block reads each sample vector once and takes the channels from the idle
macros' outputs for the next 11 cycles, the first apply sample about 516
cycles after its read, and without bound while ``m_axis_tready`` holds the
beams back (*Specification*, section Memories), so outputs that change, decay
or become unknown while the macro's clock is stopped corrupt every beam. The
covariance phase reads every cycle and is not affected. The
testbench runs only with the project's model of the macro, which holds its
outputs. The macro's timing must also fit the budgets of *Specification*,
sections Memories and SRAM paths, and its clock pin must accept the clock lead
given there.

Timing
------

Each mode is timed at each corner in a session with only that corner's
libraries and that corner's extracted parasitics loaded, with 5% derates on
cells and nets, 10% on the SRAMs, and the uncertainties of *Specification*,
section Timing. Mode ``func`` is the 1 GHz grade and ``func850`` the standard
grade, from the same constraints at 1176.4 ps. The shift mode serves both.
Setup at SS and hold at SS and FF are the sign-off checks of each grade, and
the other figures are for information. Slacks are the worst over both clocks.

.. figures: slack, written by scripts/integration_figures.py

========  =======  ======  ==========  =========  =========================
grade     mode     corner  setup (ps)  hold (ps)  report
========  =======  ======  ==========  =========  =========================
1 GHz     func     SS      +32.2       +25.1      ``timing_func_ss.rpt``
1 GHz     func     TT      +179.0      +16.2      ``timing_func_tt.rpt``
1 GHz     func     FF      +247.6      +11.0      ``timing_func_ff.rpt``
standard  func850  SS      +208.6      +25.1      ``timing_func850_ss.rpt``
standard  func850  FF      +424.0      +11.0      ``timing_func850_ff.rpt``
both      shift    SS      +5498.4     +25.1      ``timing_shift_ss.rpt``
both      shift    FF      +5717.6     +11.0      ``timing_shift_ff.rpt``
========  =======  ======  ==========  =========  =========================

.. end of figures

Timing the block at the SoC
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing model of each corner refers every arc to the block's clock pin and
holds the block's own insertion delay. The SoC's clock tree must be balanced
to the block, so that each SoC register that launches into or captures from a
port sees its clock later than the block's clock pin by the mean insertion
delay of the port's clock at that corner. These latencies are the mean columns
of the insertion table in section Clocks for the 5:1 block
(|insertion_core_clk_ss| ps for ``core_clk`` and |insertion_cfg_clk_ss| ps for
``cfg_clk`` at SS) and of the derivative's insertion table in section Clocks
and supply. Both grades take the same latencies, because the layout and the
parasitics are the same, and the standard grade at TT takes the 1 GHz row.
The port budgets of section Pins are then counted from those registers.

The SoC's timing must also meet two conditions of the models:

* The clock must be propagated up to the block's clock pins. On an ideal
  clock the timer takes the model's own clock tree path off the pin, between
  64 and 354 ps at SS for the 5:1 block's ``core_clk``, and every check at
  the block moves by that much.
* The SoC must apply the 5% derates on cell and net delays of the block's
  constraints. The models' clock-to-output arcs carry no derate, while their
  setup and hold arcs already hold it. Without the derates the output slacks
  at SS came out up to 35 ps higher in setup and 28 ps higher in hold.

``make soc-timing`` times the views in this way and compares them with
sign-off's flat timing of the same layout. The top holds the block as one
instance of its timing model and one register for each port on the SoC's
side, at the mean insertion delay of the port's clock. Each port takes its
budget from that register, the driving cell and load of the limits, and the
derates and uncertainties of the grade's constraints. One session is run for
each corner. The worst setup and hold slack of each group of ports (samples
in, sample ready, beams out, beam ready, AXI4-Lite inputs and outputs, each
reset and ``scan_in``) is compared with the worst that sign-off's timing of
that configuration lists for paths through the same ports. A difference of
more than 2 ps fails unless ``scripts/soc_expected.toml`` lists it with its
reason and range.

On the views of metal revision 3 (runs 57 to 60) every group differs from
sign-off by the offset of sign-off's reference register from the mean
insertion delay. Sign-off counts each budget from the register nearest the
mean, at that register's late arrival for setup and its early arrival for
hold, and the mean lies midway between the two. Inputs therefore have that
much more slack at the SoC than in sign-off, and outputs have that much less,
because the timer takes the late arrival for the output setup check and the
early one for the output hold check. The offsets and the differences below,
the view's slack less sign-off's in ps, are the same at both grades.

=======  ======  ===============  ==============  ===============  ================  ==============  ===============
outline  corner  offset core_clk  offset cfg_clk  core_clk inputs  core_clk outputs  cfg_clk inputs  cfg_clk outputs
=======  ======  ===============  ==============  ===============  ================  ==============  ===============
5:1      SS      29.2, 29.0       22.5, 22.4      +26.7 to +29.4   -29.7 to -28.8    +17.4 to +22.5  -22.9 to -22.5
5:1      TT      20.9, 20.5       15.9, 16.4      +19.5 to +21.1   -21.1 to -20.3    +14.5 to +16.5  -16.6 to -16.1
5:1      FF      17.5, 17.2       11.6, 13.4      +16.3 to +17.6   -17.8 to -17.2    +9.5 to +13.4   -13.6 to -11.7
2:1      SS      24.0, 23.7       20.5, 20.5      +19.2 to +27.7   -24.4 to -23.8    +15.1 to +20.5  -21.1 to -20.5
2:1      TT      19.1, 18.8       14.8, 14.8      +16.9 to +23.0   -19.6 to -18.8    +11.5 to +14.7  -15.1 to -14.9
2:1      FF      15.1, 15.0       11.7, 11.8      +13.0 to +18.8   -15.4 to -15.0    +9.5 to +11.8   -12.0 to -11.8
=======  ======  ===============  ==============  ===============  ================  ==============  ===============

Each offset gives first the late arrival at sign-off's reference register less
the mean insertion delay, which sets the setup differences, and then the mean
less the early arrival, which sets the hold differences. ``make
soc-reference`` (``make eco-soc-reference ECO_NAME=steer_refusal`` for a change, at
both grades) reads both arrivals from a timer session on sign-off's own
database, parasitics, libraries and resolved constraints of each corner, one
session a corner. They were read on the sign-off runs of metal revision 3
(runs 57 to 60), whose clock trees are their bases' unchanged, and are the
same at both grades. On the derivative the register nearest the mean moved
with the change at SS and TT for ``core_clk`` and at SS and FF for
``cfg_clk``, which moved the offsets by up to 1.4 ps against metal revision
2. On the 5:1 block the ``core_clk`` register moved at SS and TT, which moved
the offsets by +1.7 and -0.6 ps. Beyond the offset, the models' arcs of a few inputs give
up to 5.4 ps less slack than sign-off's listed paths (the AXI4-Lite inputs,
and the derivative's ``m_axis_tready`` at SS), and those of the derivative's
``scan_in`` up to 4.2 ps more in hold. At the standard grade the AXI4-Lite
setup at SS, and on the 5:1 block at TT too, is not comparable: an internal
path of less slack ends at ``u_host.phase[1]``, and sign-off's list, which
keeps one path for each endpoint, leaves out the ``s_axil_bready`` path
there. Every slack at the SoC is positive. The least setup slacks at 1 GHz are
+45.6 ps for the 5:1 block and +38.3 ps for the derivative, both on
``m_axis_tvalid`` at SS. The least hold slacks, +25.7 ps on the 5:1 block's
AXI4-Lite outputs and +23.1 ps on the derivative's beam outputs, both at FF,
are 13.6 and 15.0 ps below sign-off's figures.

On the views of metal revision 3 the check passes on both outlines at both
grades.

The check is repeated for one outline and grade with, for example::

    make soc-timing OUTLINE=2to1 SOC_GRADE=850

which reads the views in ``build/turin_mvdr_2to1/views`` and the sign-off run
in ``build/signoff/turin_mvdr_2to1_850``, and for a change's views at both
grades, with the probes, with ``make eco-soc-timing ECO_NAME=steer_refusal
OUTLINE=2to1``. ``SOC_VIEWS`` and ``SOC_SIGNOFF``
name other folders. ``make soc-timing-probes`` runs the check on a copy of
the models with one clock-to-output arc 5 ps later and on one without the
``s_axil_wvalid`` pin, and passes only when both fail.

Hand-off views
--------------

``make views`` writes the views into ``build/turin_mvdr/views/``, all from the
final database of one run, and ends with ``make check-views``. ``make signoff``
builds and checks them after the sign-off of both grades. One GDS, abstract,
netlist and set of Liberty and SPEF files serve both grades, and only the
constraints and timing reports are written for each. ``make eco-views
ECO_NAME=<folder>`` writes the views of a metal-only change into
``build/turin_mvdr_<folder>/views/`` with the same view script and check, from
the change's final database.

==========================  ===============================================  ======  ======================
file                        content                                          corner  made by
==========================  ===============================================  ======  ======================
``turin_mvdr.gds``          layout merged with the standard cells                    copy of the final GDS
``turin_mvdr.lef``          outline, signal pins, VDD and VSS straps on M7           ``write_abstract_lef``
                            as pins, M1 to M7 obstructed over the block
``turin_mvdr.v``            scan-stitched routed netlist, without filler             ``write_verilog``
                            and tap cells or supply connections
``turin_mvdr_ss.lib``       timing model of the block as one cell            SS      ``write_timing_model``
``turin_mvdr_tt.lib``       the same                                         TT      ``write_timing_model``
``turin_mvdr_ff.lib``       the same                                         FF      ``write_timing_model``
``turin_mvdr_ss.spef``      resistance and capacitance of every routed net,  SS      ``extract_parasitics``
                            couplings included
``turin_mvdr_tt.spef``      the same                                         TT      ``extract_parasitics``
``turin_mvdr_ff.spef``      the same                                         FF      ``extract_parasitics``
``turin_mvdr_func.sdc``     constraints of mode ``func`` as plain commands,          ``write_sdc``
                            1 GHz grade
``turin_mvdr_func850.sdc``  constraints of mode ``func850`` as plain                 ``write_sdc``
                            commands, standard grade
``turin_mvdr_shift.sdc``    constraints of mode ``shift`` as plain commands          ``write_sdc``
``timing_func_ss.rpt``      ``func`` setup and hold, five worst paths of     SS      ``report_checks``
                            each check and clock, insertion delay
``timing_func_tt.rpt``      the same                                         TT      ``report_checks``
``timing_func_ff.rpt``      the same                                         FF      ``report_checks``
``timing_func850_ss.rpt``   the same in ``func850``                          SS      ``report_checks``
``timing_func850_ff.rpt``   the same in ``func850``                          FF      ``report_checks``
``timing_shift_ss.rpt``     the same in ``shift``                            SS      ``report_checks``
``timing_shift_ff.rpt``     the same in ``shift``                            FF      ``report_checks``
``manifest.txt``            every view with its size, SHA-256, the commit            ``views_manifest.py``
                            it was built at and the final DEF it came from
==========================  ===============================================  ======  ======================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each corner is read in a session of its own, because with several corners
loaded a fast timing model can take the slow clock-to-output and hide hold
faults at the SoC. The corner's session extracts the routed wires, writes the
SPEF and the timing model, and each timing report reads that SPEF back in a
session of its own. A step that writes views records the commit (marked
``-dirty`` when tracked files differed from it) and the SHA-256 of the final
DEF, and the manifest is written again whenever a view changes.

The check fails when a view is missing or empty, when a file in the folder is
no view, or when a view differs from the manifest or was built from another
final DEF. It also compares each view with the final layout where that is
cheap:

* the GDS equals the final GDS
* the abstract has the die size, the signal pins with their direction, layer
  and shape, and the M7 straps of the final DEF, and nothing above M7
* the netlist has the final DEF's cells without fill and taps, its nets and
  scan flip-flops
* each SPEF is of ``turin_mvdr`` and has a net for every net of the final DEF
  that has wires or reaches a pin
* each Liberty model is at its corner's voltage and has the final DEF's signal
  pins
* each mode's SDC has the mode's clock periods and ``scan_en`` value, sources
  nothing, and names only cells of the final DEF
* each timing report names its mode and corner, was timed with that corner's
  libraries and parasitics alone, and has the mode's clock periods, the
  insertion delay and both checks

Known limits of the views:

* The SRAMs have a typical view only and are derated by 10%, and they are
  empty cells in the GDS, where the production macro's layout must be merged.
  Every figure that rests on them, in the timing models too, is an estimate.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics and differ only in the last digit of some values.
* The timing models are written from the flow constraints of the 1 GHz grade
  without the driving cell of the inputs, so that no driving cell on the clock pins counts into
  every arc. ``scan_en`` is left free in them, so they also hold the
  ``scan_in`` and ``scan_en`` checks and the arcs to ``scan_out``, and the SoC
  sets ``scan_en`` in its own modes. Their arcs include the block's 5% derate
  and the SRAM derate but no clock uncertainty, which appears only in the
  minimum period of each clock. Their arcs don't depend on the clock
  period, so the same models serve the standard grade. The SoC should leave
  the block's cell out of its own derate.
* The mode constraints place the port budgets against the clock pin of the
  register whose arrival lies nearest the mean of its clock, and name that pin
  with ``-reference_pin``. They apply to the block's netlist in flat timing
  and budgeting, not to its Liberty view.
* The timing reports give five paths of each check and clock, not every
  endpoint.

Derivative in the 2:1 outline
-----------------------------

Release 1.4 adds a second layout of the same netlist, in a 2:1 outline, for a
slot of a second SoC. Its ports, registers, resets, cycle figures and
``REVISION`` (0x00001300) are those of the 5:1 block, which stays the block
of the first SoC and is rebuilt unchanged. What the other sections require of
the SoC holds for the derivative as well, the clock pins' 10 ps limit, scan
shift and the production SRAM included, and this section gives what differs.
The figures in its text are planned. The measured figures stand in tables
written from the views and sign-off runs that section Views and figures
names, those of the release run of 1.4.3.

The planned die is 234.36 um wide and 117.18 um tall (27,462 um2, exactly 2 to
1). The views describe it in orientation N, with the sample pins on the west
edge toward the front-end. The abstract obstructs M1 to M7 over the whole
block, so the SoC crosses it on M8 and M9 only, as for the 5:1 block.

.. figures: 2to1 outline, written by scripts/integration_figures.py

============  ==========================================
figure        value
============  ==========================================
die           234.36 x 117.18 um (27,462 um2, 2.00 to 1)
north edge    no pins
south edge    143 signal pins, at least 0.528 um apart
west edge     259 signal pins, at least 0.284 um apart
east edge     131 signal pins, at least 0.828 um apart
output loads  4 and 10 fF
============  ==========================================

.. end of figures

=====  ====================================  =====================================  ====
edge   abuts                                 ports                                  pins
=====  ====================================  =====================================  ====
west   digital front-end                     samples in                             259
east   range-FFT cluster                     beams out                              131
south  control bridge, clock source          AXI4-Lite, clocks, resets, scan        143
north  other logic                           none                                   0
=====  ====================================  =====================================  ====

Edges and pins
~~~~~~~~~~~~~~

The pins on the west and east edges are on M4 and M6 in turn, and those on the
south edge on M5. The budgets are the maximum and minimum external delay that
the constraints leave to the SoC, the same number of ps at both grades and the
same as for the 5:1 block. They are placed against the mean clock arrival, at
the clock pin of the register whose arrival lies nearest the mean of its
clock. The sample and beam budgets assume abutted neighbors, and the
AXI4-Lite budget a bridge across the die.

=====  ==============================================  ====  ======  ============  ===========  ==========================================
edge   port                                            pins  layer   clock         max, min     planned position
                                                                                   (ps)
=====  ==============================================  ====  ======  ============  ===========  ==========================================
west   ``s_axis_tdata[64p+63:64p]``, p = 0 to 3        256   M4, M6  ``core_clk``  470, 0       within the rows of sample pair p, pair 0
                                                                                                at the north, in bit order
west   ``s_axis_tvalid``, ``s_axis_tlast``,            3     M4, M6  ``core_clk``  470, 0       between sample pairs 1 and 2
       ``s_axis_tready``
east   ``m_axis_tdata``, ``m_axis_tvalid``,            131   M4, M6  ``core_clk``  470, 0       along the edge
       ``m_axis_tlast``, ``m_axis_tready``
south  ``core_clk``                                    1     M5      ``core_clk``  \-           near the west end
south  ``cfg_clk``                                     1     M5      ``cfg_clk``   \-           near the west end
south  ``core_rst_n``                                  1     M5      ``core_clk``  470, 0       within about 80 um of the west end
south  ``cfg_rst_n``                                   1     M5      ``cfg_clk``   470, 0       within about 80 um of the west end
south  AXI4-Lite (``s_axil_*``)                        106   M5      ``cfg_clk``   1290, 0      within about 80 um of the west end
south  ``scan_en``, ``scan_in``, ``scan_out``          33    M5      ``core_clk``  470, 0       within about 80 um of the west end
north  none                                            0
=====  ==============================================  ====  ======  ============  ===========  ==========================================

The pins of a sample pair are about 0.34 um apart, the beam pins about
0.89 um and the south pins about 0.55 um. The exact positions are those of the
derivative's abstract, given below with the budgets of each grade. Every data
port is registered next to its pin, by the registers listed in section Pins.

.. figures: 2to1 pins, written by scripts/integration_figures.py

=====  =========================  ===  ====  =========  =================  ============  ======================  ===============
edge   port                       dir  pins  layer      position (um)      clock         max, min at 1 GHz (ps)  at 850 MHz (ps)
=====  =========================  ===  ====  =========  =================  ============  ======================  ===============
west   ``s_axis_tdata[63:0]``     in   64    M4 and M6  94.620 to 115.920  ``core_clk``  470, 0                  470, 0
west   ``s_axis_tdata[127:64]``   in   64    M4 and M6  70.860 to 92.112   ``core_clk``  470, 0                  470, 0
west   ``s_axis_tdata[191:128]``  in   64    M4 and M6  47.100 to 68.368   ``core_clk``  470, 0                  470, 0
west   ``s_axis_tdata[255:192]``  in   64    M4 and M6  23.340 to 44.624   ``core_clk``  470, 0                  470, 0
west   ``s_axis_tvalid``          in   1     M4         69.132             ``core_clk``  470, 0                  470, 0
west   ``s_axis_tlast``           in   1     M6         69.648             ``core_clk``  470, 0                  470, 0
west   ``s_axis_tready``          out  1     M4         70.140             ``core_clk``  470, 0                  470, 0
east   ``m_axis_tdata``           out  128   M4 and M6  1.500 to 115.644   ``core_clk``  470, 0                  470, 0
east   ``m_axis_tvalid``          out  1     M4         59.484             ``core_clk``  470, 0                  470, 0
east   ``m_axis_tlast``           out  1     M6         58.576             ``core_clk``  470, 0                  470, 0
east   ``m_axis_tready``          in   1     M4         57.708             ``core_clk``  470, 0                  470, 0
south  ``core_clk``               in   1     M5         1.932              ``core_clk``  \-                      \-
south  ``cfg_clk``                in   1     M5         3.036              ``cfg_clk``   \-                      \-
south  ``core_rst_n``             in   1     M5         1.356              ``core_clk``  470, 0                  470, 0
south  ``cfg_rst_n``              in   1     M5         3.612              ``cfg_clk``   470, 0                  470, 0
south  ``s_axil_awaddr``          in   12    M5         4.188 to 10.332    ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_awvalid``         in   1     M5         11.484             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_awready``         out  1     M5         10.908             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_wdata``           in   32    M5         12.060 to 29.436   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_wstrb``           in   4     M5         30.588 to 32.268   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_wvalid``          in   1     M5         32.844             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_wready``          out  1     M5         30.012             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_bresp``           out  2     M5         33.948 to 34.524   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_bvalid``          out  1     M5         35.052             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_bready``          in   1     M5         33.372             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_araddr``          in   12    M5         35.628 to 41.820   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_arvalid``         in   1     M5         42.924             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_arready``         out  1     M5         42.396             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_rdata``           out  32    M5         43.500 to 60.924   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_rresp``           out  2     M5         62.028 to 62.604   ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_rvalid``          out  1     M5         63.180             ``cfg_clk``   1290, 0                 1290, 0
south  ``s_axil_rready``          in   1     M5         61.500             ``cfg_clk``   1290, 0                 1290, 0
south  ``scan_en``                in   1     M5         2.508              ``core_clk``  470, 0                  470, 0
south  ``scan_in``                in   16    M5         63.756 to 80.604   ``core_clk``  470, 0                  470, 0
south  ``scan_out``               out  16    M5         64.284 to 81.132   ``core_clk``  470, 0                  470, 0
=====  =========================  ===  ====  =========  =================  ============  ======================  ===============

.. end of figures

Clocks and supply
~~~~~~~~~~~~~~~~~

The SoC sets the clocks of one grade, as for the 5:1 block, and the 10 ps
limit between the arrivals at the two clock pins holds here too.

.. figures: 2to1 clocks, written by scripts/integration_figures.py

========  =============  =====  ============  =====  ==========================  ======================================================================
grade     core_clk (ps)  (MHz)  cfg_clk (ps)  (MHz)  constraints                 timing reports
========  =============  =====  ============  =====  ==========================  ======================================================================
1 GHz     1000           1000   2000          500    ``turin_mvdr_func.sdc``     ``timing_func_ss.rpt``, ``timing_func_tt.rpt``, ``timing_func_ff.rpt``
standard  1176.4         850    2352.8        425    ``turin_mvdr_func850.sdc``  ``timing_func850_ss.rpt``, ``timing_func850_ff.rpt``
========  =============  =====  ============  =====  ==========================  ======================================================================

.. end of figures

The insertion delay from each clock pin is given in ps as in section Clocks,
from the derivative's timing reports.

.. figures: 2to1 insertion, written by scripts/integration_figures.py

========  ======  =============  ==============  ============  ==============
grade     corner  core_clk mean  core_clk range  cfg_clk mean  cfg_clk range
========  ======  =============  ==============  ============  ==============
1 GHz     SS      286.6          97.6 to 323.3   307.2         285.8 to 329.0
1 GHz     TT      217.8          71.6 to 247.6   229.2         213.2 to 245.6
1 GHz     FF      180.0          57.0 to 206.0   183.9         170.9 to 197.1
standard  SS      286.6          97.6 to 323.3   307.2         285.8 to 329.0
standard  FF      180.0          57.0 to 206.0   183.9         170.9 to 197.1
========  ======  =============  ==============  ============  ==============

.. end of figures

The spread of the port registers from their clock's mean arrival, the offset
of ``cfg_clk`` against ``core_clk`` at the crossing registers and the clock
lead of the SRAMs over their driving flip-flops come from ``make OUTLINE=2to1
clock-report`` on sign-off's extraction.

.. figures: 2to1 arrival, written by scripts/integration_figures.py

=======================================================  =======  =============
figure                                                   SS (ps)  FF (ps)
=======================================================  =======  =============
``core_clk`` port registers from the mean                7.9      7.2
``cfg_clk`` port registers from the mean                 0.9      1.5
``cfg_clk`` less ``core_clk`` at the crossing registers  +22.4    +10.9
SRAM clock lead, least to largest                        \-       68.9 to 113.1
=======================================================  =======  =============

.. end of figures

The supply pins are VDD and VSS straps on M7 that run the full height of the
block, at the 5:1 block's pitch (10.8 um between straps of one rail) and width
(0.544 um). The SoC's M8 and M9 grid lands on these vertical straps. The
block's IR drop is taken with ideal sources where the SoC's M8 straps cross
them, one strap of each rail every 20 um across the block's height, as for the
5:1 block. The feed points are listed in ``signoff/feed_points_2to1.toml``,
which ``make signoff`` checks against the derivative's final layout.

.. figures: 2to1 supply, written by scripts/integration_figures.py

====  =========  =====================  ==========  ==========  ===========  ==========================
rail  M7 straps  first and last x (um)  pitch (um)  width (um)  feed points  M8 rows at y (um)
====  =========  =====================  ==========  ==========  ===========  ==========================
VDD   22         4.264 and 231.064      10.8        0.544       132          10, 30, 50, 70, 90 and 110
VSS   22         3.080 and 229.880      10.8        0.544       110          20, 40, 60, 80 and 100
====  =========  =====================  ==========  ==========  ===========  ==========================

.. end of figures

The drop is held to the block's 3% per rail at the workload power of the 1 GHz
grade. A sparser M8 grid, or one whose straps miss those rows, invalidates the
drop given below.

.. figures: 2to1 drop, written by scripts/integration_figures.py

========  ====  ===============  ============  ====================
grade     rail  worst drop (mV)  of 0.7 V (%)  of the 3% budget (%)
========  ====  ===============  ============  ====================
1 GHz     VDD   7.0              1.00          33
1 GHz     VSS   7.8              1.11          37
standard  VDD   6.9              0.98          33
standard  VSS   7.7              1.10          37
========  ====  ===============  ============  ====================

.. end of figures

The workload of section Power draws at TT, with the SRAMs' share given apart.
The SRAMs have a typical-only view, so the power and the drop are estimates.

.. figures: 2to1 power, written by scripts/integration_figures.py

========  ===================  ==========
grade     workload at TT (mW)  SRAMs (mW)
========  ===================  ==========
1 GHz     48.8                 34.8
standard  46.2                 34.3
========  ===================  ==========

.. end of figures

Views and figures
~~~~~~~~~~~~~~~~~

``make OUTLINE=2to1 views`` writes the derivative's views into
``build/turin_mvdr_2to1/views/`` from its final database, with the file names,
corners and checks of section Hand-off views. The SoC gets the GDS, the
abstract LEF, the scan-stitched netlist, the SPEF files and Liberty models of
each corner, the constraints of each grade and the SS and FF timing reports of
each grade. None of them can stand in for the 5:1 block's, although the names
are the same.

The derivative's slack in each mode and corner is timed as in section Timing.

.. figures: 2to1 slack, written by scripts/integration_figures.py

========  =======  ======  ==========  =========  =========================
grade     mode     corner  setup (ps)  hold (ps)  report
========  =======  ======  ==========  =========  =========================
1 GHz     func     SS      +35.7       +28.1      ``timing_func_ss.rpt``
1 GHz     func     TT      +172.6      +18.6      ``timing_func_tt.rpt``
1 GHz     func     FF      +254.3      +11.3      ``timing_func_ff.rpt``
standard  func850  SS      +212.1      +28.1      ``timing_func850_ss.rpt``
standard  func850  FF      +430.7      +11.3      ``timing_func850_ff.rpt``
both      shift    SS      +5492.2     +28.1      ``timing_shift_ss.rpt``
both      shift    FF      +5716.9     +11.3      ``timing_shift_ff.rpt``
========  =======  ======  ==========  =========  =========================

.. end of figures

Its 16 chains follow the rules of section Scan, with the scan pins on the
south edge. The chain lengths are traced in its placed layout by ``make
OUTLINE=2to1 scan-shift``.

.. figures: 2to1 chains, written by scripts/integration_figures.py

=====  ============  ==========  =============
chain  domain        flip-flops  ``scan_out``
=====  ============  ==========  =============
0      ``core_clk``  627         inverted
1      ``core_clk``  627         inverted
2      ``core_clk``  626         as shifted in
3      ``core_clk``  627         inverted
4      ``core_clk``  627         inverted
5      ``core_clk``  626         as shifted in
6      ``core_clk``  627         inverted
7      ``core_clk``  627         inverted
8      ``core_clk``  626         as shifted in
9      ``core_clk``  627         inverted
10     ``cfg_clk``   231         inverted
11     ``core_clk``  627         inverted
12     ``core_clk``  626         as shifted in
13     ``core_clk``  627         inverted
14     ``core_clk``  627         inverted
15     ``core_clk``  626         as shifted in
=====  ============  ==========  =============

.. end of figures

``python3 scripts/integration_figures.py --outline 2to1 --update
doc/integration.rst`` writes the tables of this section from the derivative's
views, clock report, feed points, chain report and the sign-off runs of both
grades, which ``--signoff`` and ``--signoff-850`` name. The sources are listed
below.

.. figures: 2to1 source, written by scripts/integration_figures.py

==========================================================  ========================================================================================================
figures                                                     source
==========================================================  ========================================================================================================
outline, pins, constraints, slack, insertion delay, straps  views of commit faf06f7712c9, from the final DEF whose SHA-256 begins with 321ed5d5b6cf
port registers, crossing offset, SRAM lead                  ``build/turin_mvdr_2to1_steer_refusal/final/clock_report.log``
feed points                                                 ``signoff/feed_points_2to1.toml``, checked against the final DEF
power and drop, 1 GHz grade                                 sign-off run ``build/signoff/turin_mvdr_2to1_steer_refusal``
power and drop, standard grade                              sign-off run ``build/signoff/turin_mvdr_2to1_steer_refusal_850``
scan chains                                                 ``make OUTLINE=2to1 scan-shift``, traced in ``build/turin_mvdr_2to1_steer_refusal/final/turin_mvdr.def``
==========================================================  ========================================================================================================

.. end of figures

Metal revisions of two outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's base reads ``REVISION`` 0x00001300, metal revision 0, as the
5:1 block's base does, and the two outlines count their metal revisions apart,
each from 0. A metal-only change is made on one outline, raises that
outline's metal revision only, and is based on that outline's final DEF
(``eco/base.sha256`` for the 5:1 block, ``eco/base_2to1.sha256`` for the
derivative). ``REVISION`` therefore orders the releases of one outline, and
each SoC carries one outline. Software that enables a feature from a metal
revision on must take that value from its own outline's sequence, and must
never assume a change of one outline on the other, because the same value
names different changes on the two.

Changes of release 1.4.3 from release 1.4.2
---------------------------------------------

Release 1.4.3 is metal revision 3 of each outline, made in the metal layers of
each outline's release 1.4 layout like the revisions before it, and it keeps
the clip flag and both mends of release 1.4.2. For an SoC that carries either
outline:

* A write to ``STEER`` is refused only while ``PENDING`` is set or while the
  running segment took the inactive bank (*Interface*, section Steering
  banks). On release 1.4.2 the refusal read the previous segment's bank in the
  first three cycles of a segment, so after a configuration reset alone a
  write into the inactive bank that the slave decided in those cycles was
  answered with SLVERR and not written.
* ``REVISION`` reads 0x00001303, metal revision 3 of the SoC's own outline.
* The abstract LEF is still the release 1.4 file of the outline, and the die,
  pins, power grid and clock tree are unchanged. The GDS differs from release
  1.4's in the same layers as release 1.4.2's: V1 to M5 on the 5:1 block, and
  V1 to M6 on the derivative. The netlist, SPEF, Liberty models, SDC files and
  timing reports are new.
* Slacks and power are release 1.4.2's to within 0.1 mW, except the
  derivative's least setup, on ``m_axis_tvalid``, which is 1.1 ps lower at
  +62.5 ps at SS at 1 GHz (its own ``func`` SS report gives +35.7 ps, section
  Views and figures), and the differences that the SoC-level check lists,
  whose offsets moved with sign-off's reference registers (section Timing the
  block at the SoC).

Changes of release 1.4.2 from release 1.4.1
---------------------------------------------

Release 1.4.2 is metal revision 2 of each outline, made in the metal layers of
each outline's release 1.4 layout like metal revision 1, and it keeps the clip
flag. For an SoC that carries either outline:

* ``m_axis_tvalid`` is low from the first ``core_clk`` edge that samples
  ``core_rst_n`` low until the core logic leaves reset, as ``s_axis_tready``
  is, so the range FFT takes no beat during a core reset (*Interface*, section
  Resets). On release 1.4.1 a beat could be taken at the second and third
  edges.
* A segment keeps its settings through a configuration reset first sampled
  after its start (*Interface*, section Resets). On release 1.4.1 such a reset
  one or two edges after the start dropped the segment.
* ``REVISION`` reads 0x00001302, metal revision 2 of the SoC's own outline.
* The abstract LEF is still the release 1.4 file of the outline, and the die,
  pins, power grid and clock tree are unchanged. The GDS differs from release
  1.4's in the same layers as release 1.4.1's: V1 to M5 on the 5:1 block, and
  V1 to M6 on the derivative. The netlist, SPEF, Liberty models, SDC files and
  timing reports are new.
* Slacks and power are release 1.4.1's to within 0.1 mW, except the setup of
  ``m_axis_tvalid``, which now starts at the reset's entry and delay registers
  at the west end: +69.2 ps at SS at 1 GHz on the 5:1 block, and +63.6 ps on
  the derivative, where it is the least setup slack of the layout. Its hold at
  FF is +64.3 and +61.2 ps. The derivative's own ``func`` report at SS
  (section Views and figures) gives +34.6 ps for it, since the view's
  constraints count the output budget from the early arrival at their
  reference register, less the clock reconvergence pessimism, and at the SoC
  it gives +41.4 and +38.3 ps (section Timing the block at the SoC).

Changes of release 1.4.1 from release 1.4
-------------------------------------------

Release 1.4.1 is metal revision 1 of each outline, the same change of
function made in the metal layers of each outline's release 1.4 layout. For
an SoC that carries either outline:

* ``STATUS`` bit 7, ``CLIPPED``, is set when a beam part of a computed beat
  was saturated and held until ``ENABLE`` falls or the core is reset
  (*Interface*, section Registers). ``REVISION`` reads 0x00001301, metal
  revision 1 of the SoC's own outline, and software enables its use of the
  flag from that value on. On release 1.4 the bit reads 0.
* The abstract LEF is the release 1.4 file of the outline, byte for byte, and
  the die, pins, power grid and clock tree are unchanged. Every cell stands in
  its place, so the base layers (and the 5:1 block's M6 and M7) are release
  1.4's. The netlist, SPEF, Liberty models, SDC files and timing reports are
  new, and the GDS differs in the metal and via layers that the change
  rerouted: V1 to M5 on the 5:1 block, and V1 to M6 on the derivative.
* The new wiring couples onto the clock nets, which moves the mean insertion
  delays by 0.1 ps (|insertion_core_clk_ss| ps for ``core_clk`` and
  |insertion_cfg_clk_ss| ps for ``cfg_clk`` at SS on the 5:1 block, where
  release 1.4 gave 348.7 ps for both), and the SoC's clock balancing takes
  the new tables of sections Clocks and Clocks and supply. Port budgets,
  slacks and power are release 1.4's to within 0.5 ps and 0.1 mW.
* Section Timing the block at the SoC gives the latencies that each SoC
  applies and what ``make eco-soc-timing`` found on these views.

Changes of release 1.4 from release 1.3
-----------------------------------------

Release 1.4 adds the derivative in the 2:1 outline (section Derivative in the
2:1 outline) and keeps the 5:1 block's layout. For an SoC that carries the
5:1 block:

* The final DEF, the abstract and the netlist are release 1.3's files. The
  release run (run 39) rebuilt the final DEF to the same SHA-256
  (``aca2ba3dab0b``) and the abstract and netlist to the same bytes, and the
  GDS is merged from that DEF. ``REVISION`` still reads 0x00001300.
* The SDC files keep every budget, but their port delays are referred to
  another register near the mean clock arrival, since the arrivals now come
  from the new extraction.
* The SPEF files now come from the same extraction as sign-off's, and the
  timing models and timing reports are written from them. Release 1.3's
  views took the layout tool's own extraction, and their ``func`` report at
  SS gave +22.4 ps where sign-off gave +32.2 ps. The tables of sections Clocks
  and Timing give the new figures, and the mean insertion delay at SS in the
  timing models became 348.7 ps for both ``core_clk`` and ``cfg_clk``, where
  release 1.3's views gave 341.3 and 349.5 ps. The SoC's clock balancing takes the new figures.
* The 5:1 block and the derivative each count their metal revisions from 0
  (section Derivative in the 2:1 outline), so a ``REVISION`` value says which
  change of its own outline a die carries, and software must know which
  outline its SoC carries.

Changes of release 1.3 from release 1.2.1
------------------------------------------

Release 1.3 is a new layout of every layer, built for ``core_clk`` at 1 GHz and
signed off at 1 GHz and at 850 MHz. No cycle figure at the ports changed. For
the SoC:

* The die, every pin and the M7 straps are those of release 1.0, and so are
  the feed points. In run 36, the release run, the abstract was the same file as release
  1.2.1's (the same SHA-256, beginning with a98b315d0191), and ``make
  abstract-pins`` found its die and pins equal to release 1.0's.
* Every mask is new, base layers included, and the GDS, the netlist, the SPEF
  files, the timing models, the SDC files and the timing reports replace
  release 1.2.1's. The constraints and timing reports of the standard grade
  (``func850``) are new views beside those of the 1 GHz grade (``func``). The
  port budgets in ps are unchanged.
* ``STATUS.STALL`` (bit 6) is ordinary logic of the base, with the behavior of
  release 1.2.1, and ``REVISION`` reads 0x00001300. Every spare cell is unused.
  The flag's register is a flip-flop of the logic and no longer a spare, so the
  chains hold 9,631 flip-flops (table in section Scan) and the SoC's
  scan patterns must be made anew.
* The SRAM clock lead that the production macro must accept is now
  60.1 to 152.6 ps at FF, where release 1.2.1 gave 47.8 ps
  as the least. One macro near the root is fed from the net ahead of the root
  buffer, so the earliest ``core_clk`` pin moved earlier (table in section
  Clocks).
* The mean insertion delay at SS is now 341.3 ps for
  ``core_clk`` and 349.5 ps for ``cfg_clk``, where release
  1.2.1 gave 331.6 and 350.4 ps. The SoC's clock balancing takes the new
  figures.
* The workload draws 46.8 mW at TT at the standard grade, against
  46.6 mW in release 1.2.1, and 49.5 mW at the 1 GHz grade. The
  static drop of each grade is given in section Power.

Changes of release 1.2.1 from release 1.2
------------------------------------------

Release 1.2.1 is a metal-only change of release 1.2. It adds the input-stall
flag ``STATUS.STALL`` and reads ``REVISION`` as 0x00001201. For the SoC:

* The abstract is the same file as release 1.2's (the same SHA-256), and every
  cell stands where it stood. The masks of V1, M2, V2, M3, V3, M4, V4 and M5
  change, and M1, V5, M6, V6, M7 and every layer below M1 are those of release
  1.2.
* The netlist, the SPEF files, the timing models, the SDC files and the timing
  reports are new and replace release 1.2's. The port budgets and the scan
  chains are unchanged, and the spare flip-flop that holds ``STALL`` stays on
  its chain. The clock nets keep their wiring, and the mean insertion delays
  moved by at most 0.1 ps through the coupling of the new wires.
* The host can read ``STATUS`` bit 6 (*Interface*, section Registers).
  Clearing it takes a write of ``CONTROL.ENABLE`` to 0 and back to 1.

Changes of release 1.2 from release 1.1
---------------------------------------

Release 1.2 adds the register ``REVISION``, the spare cells and the revision
ties, and is the base of later metal-only changes. For the SoC:

* The abstract is the same file as releases 1.0 and 1.1 (the same SHA-256):
  the die, every pin and the M7 straps stand, and so do the feed points.
* The host can read ``REVISION`` at 0x03C (0x00001200). The address was
  unmapped before and read SLVERR.
* The netlist holds 1,836 spare cells and 8 opposite revision ties, with tied
  inputs and open outputs. The 200 spare flip-flops are on the scan chains,
  which grew from 9,430 to 9,630 flip-flops (table in section Scan), so the
  SoC's scan patterns must be made anew.
* The GDS, the netlist, the SPEF files, the timing models, the SDC files and
  the timing reports are new and replace release 1.1's. The port budgets are
  unchanged.
* The mean insertion delay of ``core_clk`` at SS rose from 309.3 to 331.5 ps
  and that of ``cfg_clk`` from 320.9 to 350.3 ps. The SoC's clock balancing
  takes the new figures above.
* The SRAM clock lead that the production macro must accept is now given on
  sign-off's extraction, 47.8 ps at FF. Release 1.1's notes gave 78.4 ps from
  the layout tool's own extraction; on sign-off's it was 44.7 ps.
* The workload draws 46.6 mW at TT instead of 46.1 mW, for the clock pins of
  the spare flip-flops and the tree buffers that serve them.

Changes of release 1.1 from release 1.0
---------------------------------------

Release 1.1 gates the clocks of the SRAMs and of most register groups inside
the block. For the SoC:

* The abstract is the same file as release 1.0's (the same SHA-256): the die,
  every pin and the M7 straps stand, and so do the feed points.
* The GDS, the netlist, the SPEF files, the timing models, the SDC files and
  the timing reports are new and replace release 1.0's. The port budgets are
  unchanged.
* The mean insertion delay of ``core_clk`` at SS rose from 279.5 to 309.3 ps
  and that of ``cfg_clk`` from 290.7 to 320.9 ps. The SoC's clock balancing
  takes the new figures above.
* The production SRAM must hold its read data with its clock stopped, for any
  time (section Production SRAM). Release 1.0 required it only while the chip
  enable was low.
* The workload draws 46.1 mW at TT instead of 73.9 mW, and the worst static
  drop fell from 1.75% to 1.01%.

Source of the figures
---------------------

The figures of the 5:1 block come from run 61 of ``runs/runs.rst``, the
release run of 1.4.3, which signed off its metal revision 3 at both grades
with the figures of runs 58 and 59. Its views were built in a clone of commit
|views_commit| from the final DEF whose SHA-256 begins with
|final_def|, as their manifest gives. The sign-off runs of the 1 GHz grade in
|signoff_run_1ghz| and of the standard grade in |signoff_run_850mhz| judged
that DEF and ended in SIGNOFF PASS.
Release 1.4's figures, from the base's final DEF that ``eco/base.sha256``
names, are those of the record of release 1.4.

==================================================  ============================================================
figures                                             source
==================================================  ============================================================
outline, pins, pitch, supply straps                 ``turin_mvdr.lef`` of the views
clocks and budgets of the ports, output loads       ``turin_mvdr_func.sdc`` and ``turin_mvdr_func850.sdc`` of
                                                    the views
slack and insertion delay                           ``timing_*.rpt`` of the views
port register spread, crossing offset, SRAM lead    ``make clock-report``, ``final/clock_report.log``
feed points                                         ``signoff/feed_points.toml``, checked against the final DEF
IR drop and power                                   the sign-off run of each grade, which judged the same final
                                                    DEF
scan chains                                         ``make scan-shift``, traced in the placed layout
==================================================  ============================================================

``python3 scripts/integration_figures.py --update doc/integration.rst``
renews every figure of these notes from the build folder, apart from the tables
of section Derivative in the 2:1 outline, which a run with ``--outline 2to1``
renews from the derivative's build folder. Each run leaves the other outline's
tables as they are. ``--signoff`` and ``--signoff-850`` name the folders of the
sign-off runs of the 1 GHz and the standard grade (``build/signoff/turin_mvdr``
and ``build/signoff/turin_mvdr_850`` by default, and
``build/signoff/turin_mvdr_2to1`` and ``build/signoff/turin_mvdr_2to1_850`` for
the derivative). Without ``--update`` it prints the figures. It stops without a
change when a source is missing, when the views come from more than one final
DEF, when the scan chains were traced in another outline's layout, when the
document lacks a table of the outline or has one that the script does not
write, when a mode's ``cfg_clk`` period is not twice its ``core_clk`` period,
when a sign-off run did not pass, judged another layout or timed other periods
than its grade's constraints, or when the two grades time a port to different
clocks.

.. figures: values, written by scripts/integration_figures.py

.. |views_commit| replace:: faf06f7712c9
.. |final_def| replace:: 08f01da36b62
.. |die_width| replace:: 375.30
.. |die_height| replace:: 75.06
.. |die_area| replace:: 28,170
.. |die_ratio| replace:: 5.00
.. |pins_north| replace:: 259
.. |pitch_north| replace:: 0.048
.. |pins_south| replace:: 131
.. |pitch_south| replace:: 2.544
.. |pins_west| replace:: 143
.. |pitch_west| replace:: 0.480
.. |output_loads| replace:: 4 and 10
.. |straps_vdd| replace:: 34
.. |strap_first_vdd| replace:: 8.584
.. |strap_last_vdd| replace:: 364.984
.. |strap_pitch| replace:: 10.8
.. |strap_width| replace:: 0.544
.. |straps_vss| replace:: 34
.. |strap_first_vss| replace:: 7.400
.. |strap_last_vss| replace:: 363.800
.. |insertion_core_clk_ss| replace:: 348.8
.. |insertion_cfg_clk_ss| replace:: 348.9
.. |port_spread| replace:: 14.0
.. |crossing_offset_ss| replace:: +5.6
.. |crossing_offset_ff| replace:: -8.8
.. |sram_lead| replace:: 60.1
.. |sram_lead_most| replace:: 152.6
.. |feed_vdd| replace:: 136
.. |feed_rows_vdd| replace:: 10, 30, 50 and 70
.. |feed_vss| replace:: 102
.. |feed_rows_vss| replace:: 20, 40 and 60
.. |power_mw_1ghz| replace:: 49.5
.. |sram_power_mw_1ghz| replace:: 34.8
.. |signoff_run_1ghz| replace:: ``build/signoff/turin_mvdr_steer_refusal``
.. |power_mw_850mhz| replace:: 46.8
.. |sram_power_mw_850mhz| replace:: 34.3
.. |signoff_run_850mhz| replace:: ``build/signoff/turin_mvdr_steer_refusal_850``
.. |ir_left| replace:: 1.98% (13.9 mV)
.. |scan_flops| replace:: 9,631

.. end of figures
