Release 1.2
===========

Release 1.2 is commit ``f7a8138``. In a fresh clone of it, with the locked
limits, vectors and beam-load assertions beside it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt synthesis, the
layout, the GDS and the hand-off views in 27 minutes on 8 cores, and the
sign-off command judged them with its release bars (run 25).
``signoff/pending`` was empty, and the lock check found the limits, the
vectors and ``tb/beam_load_check.sv`` as locked.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  slack        36 of 36 items passed, 579 s
   PASS  power        4 of 4 items passed, 767 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=46.577 period_ns=1.1764 setup_slack_ns=0.061733 hold_slack_ns=0.011073 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9630 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   BENCH PASS (each of the 11 runs with the bound assertions)
   PASS placed cells 56416 against 59338 planned (-4.9%), limit 65272
   16 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 92429f525f92), built at f7a8138cd519
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   u_buffer.g_bank[0].g_pair[3].u_sram.u_macro           151.3    199.1     47.8
   clock checks pass
   revision ties pass
   revision ties pass
   1836 spares, reach from 62783 placed cells, limit 30.0 um, in build/turin_mvdr/final/turin_mvdr.def
   spares: PASS

The excerpt keeps ten of the 29 checks that passed; none failed. The sign-off
report records ``"release": true`` and no check left unrun, and the ``goals``
check holds workload power at 46.6 mW against at most 52. The figures agree
with ``runs/signoff.csv`` (the ``record`` check), which a sign-off run with
``--record`` on run 24's layout had renewed. Run 24 (``c3068e3``, the same
RTL and flow) had given the same final DEF and failed only ``record``, on cell area (9,602.6 against 9,382.4 um2) and
wire length, which the spares and the new placement had moved.

The base of later changes
-------------------------

The final DEF of run 25 has the SHA-256

.. code-block:: text

   92429f525f92b8efa8c41da7bc59e0e834c745b796e6a5c7a44b88d0e9a23c8d

which ``eco/base.sha256`` holds as the base of every later metal-only change.
After the release run, the same clone's layout folder was moved aside and
``make build/turin_mvdr/final/turin_mvdr.def`` was run with make's defaults
(``THREADS`` = 4), rebuilding synthesis and every layout stage in 2 minutes
(run 26). It gave the same SHA-256, as did the same command in a second fresh
clone of ``f7a8138`` run beside the release run, run 24 in the working tree,
and run 23 in another (the same netlist and flow before the floorplan's tie
hold). The layout ran on six threads in every stage of these builds. ``make
eco-base`` passed on run 24's build and failed on a copy of the final DEF
with one space added to its DESIGN line:

.. code-block:: text

   build/turin_mvdr/final/turin_mvdr.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Outline and pins
----------------

``make abstract-pins`` found the die and all 535 pins (737 shapes) equal to
release 1.0's, and the abstract LEF of the run has the same SHA-256 as
releases 1.0 and 1.1 (``a98b315d0191f517``), so the M7 straps and the feed
points stand too.

Views
-----

The manifest of the views, written by ``scripts/views_manifest.py`` in the
run, with the checksums cut to 16 digits. Every view was built at
``f7a8138`` from the final DEF whose SHA-256 begins with ``92429f525f92``.

========================  ===========  ==================
view                      bytes        SHA-256
========================  ===========  ==================
``turin_mvdr.gds``        134,211,010  2ef6971a2e294bef
``turin_mvdr.lef``             94,564  a98b315d0191f517
``turin_mvdr.v``            8,683,356  491038e233ca8c28
``turin_mvdr_ss.lib``       1,493,957  37006f857f3b3d0c
``turin_mvdr_ss.spef``    104,870,988  abe0181ed346c2ef
``turin_mvdr_tt.lib``       1,508,463  8c00479c40a6ce94
``turin_mvdr_tt.spef``    104,870,978  207f4cad730f8e48
``turin_mvdr_ff.lib``       1,508,630  85e4608ab4feca6d
``turin_mvdr_ff.spef``    104,871,030  a6b5a2e0bbe8d8c6
``turin_mvdr_func.sdc``       261,427  9a5e8cfdb02b6a97
``turin_mvdr_shift.sdc``      262,090  86edb4606752a5dd
``timing_func_ss.rpt``         47,724  f4bd34edcc663eae
``timing_func_tt.rpt``         40,685  2042b13326ac49f2
``timing_func_ff.rpt``         38,833  9c97005014d47f45
``timing_shift_ss.rpt``        37,671  394ff6de59d2d004
``timing_shift_ff.rpt``        37,821  e5ed2fe6814d9cfc
========================  ===========  ==================

No view is committed. Each timing view was written in a session with only its
own corner loaded.

Figures against release 1.1
---------------------------

=================================  ===================  ===================
figure                             run 21, ``b0088c4``  run 25, ``f7a8138``
=================================  ===================  ===================
final DEF, SHA-256                 33bc50c130ce         92429f525f92
power, workload at TT              46.1 mW              46.6 mW
of which the SRAMs                 34.3 mW              34.3 mW
setup slack, func SS               +44.9 ps             +61.7 ps
hold slack, func FF, SS            +11.1, +25.4 ps      +11.1, +29.1 ps
shift setup, SS                    +5,549 ps            +5,502 ps
port skew, clock slew              12.3, 31.8 ps        12.1, 31.3 ps
least SRAM clock lead, FF          44.7 ps              47.8 ps
placed cells, after routing        57,163, 63,557       56,416, 64,627
spare cells, revision twins        none                 1,836, 8
scan flip-flops                    9,430                9,630
cell area                          9,382 um2            9,603 um2
die area                           28,170 um2           28,170 um2
utilization, placement             47.3%                47.9%
SLVT share, hold buffers           4.5%, 3.90%          3.6%, 3.99%
static IR drop, feed points        1.01%                1.02%
global-route overflow              892 tracks           183 tracks
router DRC, DRC                    0, 0                 0, 0
coverage, lines and branches       99.5%, 98.9%         99.6%, 99.0%
mutants, all and control           100%, 95%            100%, 95%
segment period, workload           3,472                3,472
=================================  ===================  ===================

Both SRAM leads are those of ``make clock-report``, whose extraction gives
sign-off's SPEF (:doc:`sram_lead_extraction`). The overflow is the tracks over
the global router's derated capacity after its last incremental route; in
both runs none is over real capacity, and in run 25 it lies between 200 and
320 um from the west edge, as in runs 21 to 23 (:doc:`spare_cells`). The 200
spare flip-flops cost 0.5 mW in their clock pins and the tree buffers that
serve them.

Testbench against release 1.1
-----------------------------

The testbench left the lock with this release, and changed only for the new
register and one read of ``COMMIT`` that the interface already specified.
``git diff b0088c4 f7a8138 -- tb/`` (33 lines added, 8 removed):

.. code-block:: diff

   diff --git a/tb/turin_mvdr_tb.sv b/tb/turin_mvdr_tb.sv
   --- a/tb/turin_mvdr_tb.sv
   +++ b/tb/turin_mvdr_tb.sv
   @@ -153,13 +153,13 @@ module turin_mvdr_tb;
      endfunction
    
      // register names for messages
   -  string register_names [15] = '{"ID", "CONTROL", "STATUS", "LOADING", "COMMIT", "SEGMENTS", "FRAMING_ERRORS",
   +  string register_names [16] = '{"ID", "CONTROL", "STATUS", "LOADING", "COMMIT", "SEGMENTS", "FRAMING_ERRORS",
                                     "NO_STEERING", "SUBSTITUTES", "MATRIX_EXP", "COMMITS", "WEIGHT_SEQ",
   -                                 "WEIGHT_COMMIT", "WEIGHT_EXP01", "WEIGHT_EXP23"};
   +                                 "WEIGHT_COMMIT", "WEIGHT_EXP01", "WEIGHT_EXP23", "REVISION"};
    
      function automatic string register_name(logic [11:0] address);
        int word = int'(address[11:2]);
   -    if (word < 15)
   +    if (word < 16)
          return register_names[word];
        if (word >= 64 && word < 96)
          return $sformatf("STEER[%0d][%0d]", (word - 64) / 8, (word - 64) % 8);
   @@ -1054,9 +1054,11 @@ module turin_mvdr_tb;
        check_register(WEIGHT_COMMIT, 32'd0);
        check_register(WEIGHT_EXP01, 32'd0);
        check_register(WEIGHT_EXP23, 32'd0);
   +    check_register(REVISION, REVISION_VALUE);
   +    check_register(COMMIT, 32'd0);
    
        // unmapped reads
   -    unmapped = '{12'h03C, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h3FC, 12'h800, 12'hFFC};
   +    unmapped = '{12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2FC, 12'h3FC, 12'h800, 12'hFFC};
        foreach (unmapped[k]) begin
          read_register(unmapped[k], value, SLVERR);
          if (value !== '0)
   @@ -1073,6 +1075,17 @@ module turin_mvdr_tb;
        end
        foreach (unmapped[k])
          write_register(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
   +
   +    // REVISION with full, partial and no strobes
   +    write_register(REVISION, ~REVISION_VALUE, 4'hF, SLVERR);
   +    check_register(REVISION, REVISION_VALUE);
   +    write_register(REVISION, ~REVISION_VALUE, 4'b0000, SLVERR);
   +    check_register(REVISION, REVISION_VALUE);
   +    write_register(REVISION, 32'h0000_3400, 4'b0010, SLVERR);
   +    check_register(REVISION, REVISION_VALUE);
   +    write_register(REVISION | 12'h003, 32'hFFFF_00FF, 4'b1101, SLVERR);
   +    check_register(REVISION | 12'h001, REVISION_VALUE);
   +
        check_register(CONTROL, 32'd0);
        check_register(LOADING, 32'd0);
        check_register(STATUS, 32'd0);
   @@ -1140,6 +1153,7 @@ module turin_mvdr_tb;
        write_register(LOADING, case_loading(WORKLOAD));
        write_steering(WORKLOAD, 1);
        write_register(COMMIT, 32'd1);
   +    check_register(COMMIT, 32'd0);
        check_register(STATUS, 32'(1 << VALID1 | 1 << PENDING));
        check_register(COMMITS, 32'd0);
        write_register(STEER + 12'd8, 32'h1234_5678, 4'hF, SLVERR);
   @@ -1164,6 +1178,7 @@ module turin_mvdr_tb;
        for (int element = 0; element < element_count; element += 9)
          check_register(STEER + 12'(4 * element), bank_content[0][element]);
        write_register(COMMIT, 32'd1);
   +    check_register(COMMIT | 12'h002, 32'd0);
        check_register(STATUS, 32'(1 << VALID0 | 1 << VALID1 | 1 << PENDING | 1 << ACTIVE), BANK_BITS);
        expect_segment(ZERO_STEERING, 0, 2);
        send_segment(ZERO_STEERING, 0);
   @@ -1313,10 +1328,12 @@ module turin_mvdr_tb;
    
      // The resets are asserted right after a shared edge and held for their minimum lengths, which end
      // together. The host offers a LOADING write from the first cfg_clk edge inside the reset and a read
   -  // of LOADING in the first cycle after it ends. With release_source set, held sample beats are let
   -  // go three cycles into the reset, so their first beat is offered once the core logic is in reset
   -  // and before the reset ends, whichever order the source process sees the release in. A held sink
   -  // is let go at the same point, so the full beam FIFO meets a ready sink inside the reset.
   +  // of LOADING in the first cycle after it ends. The port takes one read address at a time, so a
   +  // read of REVISION is offered as soon as that access completes. With release_source set, held
   +  // sample beats are let go three cycles into the reset, so their first beat is offered once the core
   +  // logic is in reset and before the reset ends, whichever order the source process sees the release
   +  // in. A held sink is let go at the same point, so the full beam FIFO meets a ready sink inside the
   +  // reset.
      task automatic reset_with_access(input int domain, input logic [31:0] loading_value, input bit release_source,
                                       input bit release_sink);
        bit core = domain != CFG_DOMAIN;
   @@ -1361,6 +1378,10 @@ module turin_mvdr_tb;
          first_accept = host_read_accept;
        if (first_accept > start + 6 + 2 * READY_AFTER_RESET)
          fail($sformatf("slave readies rose %0d cycles after the reset ended", first_accept - start - 6));
   +
   +    read_register(REVISION, read_data);
   +    if (read_data !== REVISION_VALUE)
   +      fail($sformatf("REVISION reads %h right after the reset, expected %h", read_data, REVISION_VALUE));
      endtask
    
      task automatic check_after_reset(input int domain, input snapshot_t saved, input logic [31:0] loading_value,
   @@ -1384,6 +1405,7 @@ module turin_mvdr_tb;
          check_register(WEIGHT_EXP01, core ? 32'd0 : saved.weight_exponent01);
          check_register(WEIGHT_EXP23, core ? 32'd0 : saved.weight_exponent23);
        end
   +    check_register(REVISION, REVISION_VALUE);
        for (int element = 1; element < element_count; element += 10)
          check_register(STEER + 12'(4 * element), bank_content[inactive][element]);
      endtask
   @@ -1632,6 +1654,7 @@ module turin_mvdr_tb;
    
        // the next accesses work
        check_register(ID, ID_VALUE);
   +    check_register(REVISION, REVISION_VALUE);
        read_register(STEER + 12'(4 * element), readback);
        if (kind == STORE_WRITE) begin
          if (response == OKAY && readback !== value)
   diff --git a/tb/turin_mvdr_tb_pkg.sv b/tb/turin_mvdr_tb_pkg.sv
   --- a/tb/turin_mvdr_tb_pkg.sv
   +++ b/tb/turin_mvdr_tb_pkg.sv
   @@ -38,10 +38,12 @@ package turin_mvdr_tb_pkg;
      localparam logic [11:0] WEIGHT_COMMIT = 12'h030;
      localparam logic [11:0] WEIGHT_EXP01 = 12'h034;
      localparam logic [11:0] WEIGHT_EXP23 = 12'h038;
   +  localparam logic [11:0] REVISION = 12'h03C;
      localparam logic [11:0] STEER = 12'h100;
      localparam logic [11:0] WEIGHT = 12'h200;
    
      localparam logic [31:0] ID_VALUE = 32'h4D564452;
   +  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;
    
      // STATUS bits
      localparam int VALID0 = 0;

Every other check stands as released. On the RTL without the register, the
new checks failed the registers run and the three reset runs.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``b18b01e``, the commit of the release
documents, with an empty home folder and the locked files beside it, passed in
12 minutes (``make ci``: the model, the unit benches, the sign-off command's
lock, design, bench, mutants and coverage checks, the bound assertions,
synthesis, placement, the floorplan and scan check, the revision ties, the
spare cells, equivalence and the early sign-off of the placed layout). The
same run on ``0666f88``, before the recorded figures were renewed, took 13
minutes.

Not run
-------

No metal-only change has been made on this base, so the procedure and the fix
worked in the specification's *Spare cells* are untried. The SoC's timing and
IR drop with these views were not run. The one mutant that survives the
command's mutation check (``rtl/mvdr_core.sv`` line 477, the raw-tag compare
held at 1) is caught only by the bound assertions, and no mutant of the draw
fell on the new register logic. Power, IR drop and the SRAM paths rest on the
macro's typical-only view, and the workload's activity comes from a
simulation without cell delays. No run used an SRAM model whose outputs change
or decay while its clock is stopped.

Release notes
-------------

Release 1.2 added, against release 1.1, a read-only register ``REVISION`` at
0x03C (0x00001200: the base release in bits 15:8 and the metal revision in bits
7:0, each revision bit read from a tie cell of its own with the opposite tie
beside it), 100 clusters of spare cells (1,836 cells, 226 um2, 200 of them scan
flip-flops) sized for a fix of 40 gates and 8 flip-flops within one unit, a
layout that runs on six threads whatever make's ``THREADS`` so that a build
with make's defaults gives the released database, and clock figures, the SRAM
lead among them, taken from ``make clock-report`` on sign-off's extraction
(``runs/sram_lead_extraction.rst``). The testbench gained the checks of
``REVISION`` and of a read of ``COMMIT``. Both changes of function after the
freeze were reviewed before they landed (findings E1 to E5 and V1 to V5 of
``doc/design_review.rst``). Release 1.2 closed everything that release 1.1
closed, on the 1.2 RTL and layout, with the workload power goal, the outline
and pins of release 1.0, the revision register and its ties, the spare cells
and the rebuildable base.

These were open or weak at release 1.2. Release 1.2.1 made the first
metal-only change on this base and now holds the count of every spare cluster
and kind, so the first two points are closed there.

- No ECO had been made on this base, so the procedure of *Metal-only changes*
  and the fix worked on paper in *Spare cells* were untried.
- The spare check held the reach of the plan, not the number of clusters.
  Removing one cluster from the middle of the logic left every cell within
  30 um and passed, and about 8 of the 96 ``core_clk`` clusters failed it when
  removed. A spare flip-flop moved from ``cfg_clk`` to ``core_clk`` showed in
  the count by clock but did not fail the check.
- A fix of the planned size takes four clusters, the fourth of which stands
  within 38.5 um of 99% of the placed cells, beyond the 30 um of one spare.
- The revision check is structural. Release 1.2.1's gate simulation reads the
  moved bit back from its final netlist, but no silicon or GDS-level read was
  made.
- With the project's synthesis settings the revision ties survive even without
  their keep attributes, so the check was seen to fail only on a netlist from a
  setting that rebuilds library cells (``runs/revision_ties.rst``).
- No mutant of the sign-off draw fell on the new register logic. The
  testbench's exact checks of it were each seen to fail on an altered design.
- The final DEF's utilization, after the tree and repairs, is 50.1%. The
  floorplan check holds the placed layout (47.9%) to its band.
- Global-route overflow moved between 149 and 892 tracks over derated
  capacity across runs 21 to 24 as the placement changed, always between 200
  and 320 um from the west edge and never over real capacity. The spares' own
  effect on it (183 against 149 tracks in runs 23 and 22) lies within that
  spread.
