Metal revision 2 of both outlines
=================================

Metal revision 2 of each outline (specification, *Metal revision 2*) keeps the
clip flag of metal revision 1 and mends two faults of the resets of release
1.4.1 (interface, *Resets*):

- ``m_axis_tvalid`` was gated by the delayed core reset alone, so after the
  first edge that sampled ``core_rst_n`` low a waiting beat was still offered
  and taken at the second edge, and the next at the third. From power-up the
  same edges offered whatever the output register and the FIFO held.
- The sequencer took the segment's settings from the live ``cfg_clk``
  registers at a start count of 4, five edges after the start. A configuration
  reset first sampled one or two edges after the start had cleared the bank
  bits, ``LOADING`` and ``COMMITS`` by then, so the segment was dropped and
  ``NO_STEERING`` counted it.

The valid, and the FIFO's pop that reads it, are now gated by the OR of the
reset's entry register and the two behind it, as ``s_axis_tready`` is, and the
sequencer latches the start and takes the settings at a start count of 2,
after the start's swap and before the slave's reset can reach the host's
registers. Both mends are made with spare cells on each outline's release 1.4
base by ``eco/reset_fixes/eco.tcl``, which also makes the clip flag as metal
revision 1 did and moves revision bit 1 to its high twin, so both outlines
read ``REVISION`` 0x00001302.

Runs
----

===  ======================================================  ===========  =======  ==========  ===========
run  configuration                                           commit       flags    cores       verdict
===  ======================================================  ===========  =======  ==========  ===========
45   ``turin_mvdr``, ``_850``, ``_2to1``, ``_2to1_850``      ``fda1dfe``  release  6, alone    PASS (four)
46   ``signoff/turin_mvdr_reset_fixes.toml``                 ``3c602f4``  record   4, paired   FAIL (rtl)
47   ``signoff/turin_mvdr_2to1_reset_fixes.toml``            ``3c602f4``  record   4, paired   FAIL (rtl)
48   ``signoff/turin_mvdr_reset_fixes.toml``                 ``3c602f4``  record   12, paired  PASS
49   ``signoff/turin_mvdr_2to1_reset_fixes.toml``            ``3c602f4``  record   9, paired   PASS
50   ``signoff/turin_mvdr_reset_fixes_850.toml``             ``3c602f4``  record   6, paired   PASS
51   ``signoff/turin_mvdr_2to1_reset_fixes_850.toml``        ``3c602f4``  record   6, paired   PASS
===  ======================================================  ===========  =======  ==========  ===========

Each ran in a clone of the commit named, with the locked files beside it. The
clone of run 45 moved to ``3c602f4`` while its 2:1 configurations ran; the two
commits differ only in the change's testbench patch.
Run 45 rebuilt both bases, whose final DEFs matched their checksums, and gave
release 1.4's figures again. In its 5:1 configurations the ``lock`` check had
nothing to judge, since the clone had no locked files beside it yet; ``signoff
lock`` passed on the same clone before its 2:1 configurations ran, and they
passed ``lock``.

Runs 46 and 47 ran side by side on 4 cores each, with other jobs beside them,
and failed one check, ``rtl``, on the same point of both outlines:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3259 s
           fail registers: 1 of 9611 registers' next states differ from the RTL: u_host.s_axil_rdata[7]
           note: 2 registers of the RTL have no partner: u_beams.enable_seen, clipped
           note: 3 registers of the final netlist have no partner: spare_6_flop_0, spare_7_flop_0, spare_cfg3_flop_1
   SIGNOFF FAIL turin_mvdr_reset_fixes (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

The check found no partner for the spare flip-flops that hold the clip flag,
its sampled ``ENABLE`` and the ``cfg_clk`` copy of ``ENABLE``, so bit 7 of the
read data, which reads the flag, could not be compared. The same check on the
same final netlist and RTL found them, and passed, when run alone:

.. code-block:: text

   5:1, partial run before sign-off, 6 cores  PASS  rtl  7 of 7 items passed   9554 of 9642 registers' next states proved
   5:1, rtl alone, 2 cores                    PASS  rtl  7 of 7 items passed, 614 s
   2:1, rtl alone, 4 cores                    PASS  rtl  7 of 7 items passed, 643 s

The partner search of the ``rtl`` check therefore depends on the load of the
machine, and runs 48 to 51 ran at most two sign-offs at a time, beside lighter
jobs only (the derivative's views and checks, and the lone ``rtl`` check). The two runs of the standard grade that had started beside runs 46 and
47 were stopped unfinished.

Run 48, the 5:1 block's change at 1 GHz:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 308 s
   PASS  bench        16 of 16 items passed, 412 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  equiv        6 of 6 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  rtl          7 of 7 items passed, 1681 s
   figures: bench_segment_cycles=3472 bench_revision=4866 ... power_mw=49.515 period_ns=1 setup_slack_ns=0.03223 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_reset_fixes: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Runs 49 and 50, the derivative's change at 1 GHz and the 5:1 block's at 850 MHz:

.. code-block:: text

   run 49  PASS  rtl          7 of 7 items passed, 1745 s
           figures: ... power_mw=48.799 period_ns=1 setup_slack_ns=0.06357 hold_slack_ns=0.011281 ...
           SIGNOFF PASS turin_mvdr_2to1_reset_fixes: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   run 50  PASS  rtl          7 of 7 items passed, 2434 s
           figures: ... power_mw=46.802 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
           SIGNOFF PASS turin_mvdr_reset_fixes_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 51, the derivative's change at 850 MHz:

.. code-block:: text

   run 51  PASS  rtl          7 of 7 items passed, 2284 s
           figures: ... power_mw=46.195 period_ns=1.1764 setup_slack_ns=0.23997 hold_slack_ns=0.011281 ...
           SIGNOFF PASS turin_mvdr_2to1_reset_fixes_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen bases
----------------

Each change's ``[frozen]`` check starts from its outline's rebuilt base DEF
and keeps ports, pins, outline, base layers and the clock tree, and the wires
and vias of M6, M7, V5 and V6 on the 5:1 block and of M7 and V6 on the
derivative, as for metal revision 1. It counted 1 cell added and 1 removed
(revision bit 1's move to its high twin), none moved or resized, and 78 and
79 nets rerouted, the nets that the script touched. ``make eco-checks`` found
every cell of each base in its place, no net beyond the touched ones and no
clock net among them, and the abstract LEF of each change byte for byte its
base's.

Paths through the mends
-----------------------

Worst setup at SS and hold at FF of the endpoints of the mended logic at 1
GHz, from the sign-off command's timing (``func``), in ps:

==========================================  =========  ========  =========  ========
endpoint                                    5:1 setup  5:1 hold  2:1 setup  2:1 hold
==========================================  =========  ========  =========  ========
``m_axis_tvalid``                           +69.2      +64.3     +63.6      +61.2
settings' clock gate enable                 +597.1     +101.2    +621.3     +93.1
``running_bank`` D                          +524.5     +24.0     +593.0     +33.6
start latch D                               +378.7     +49.8     +510.6     +38.3
==========================================  =========  ========  =========  ========

The valid's setup starts at the delay register on the 5:1 block and at the
entry register on the derivative, and the inverters carry it about 200 um
east. On the derivative it is now the least setup slack of the layout, 3.8 ps
below the lane path that set release 1.4.1's +67.4 ps. Hold stays with the
bases' +10.9 and +11.3 ps.

Before and after
----------------

===============================  ============  ============  ============  ============
figure                           5:1 rev. 1    5:1 rev. 2    2:1 rev. 1    2:1 rev. 2
===============================  ============  ============  ============  ============
setup at SS, 1 GHz, ps           +32.2         +32.2         +67.4         +63.6
setup at SS, 850 MHz, ps         +208.6        +208.6        +243.8        +240.0   
hold at FF, ps                   +10.9         +10.9         +11.3         +11.3
workload power at TT, 1 GHz, mW  49.5          49.5          48.8          48.8
spares used                      25            32            25            31
nets rerouted                    58            78            60            79
masks                            V1 to M5      V1 to M5      V1 to M6      V1 to M6
``REVISION``                     0x00001301    0x00001302    0x00001301    0x00001302
===============================  ============  ============  ============  ============

Metal revision 1's figures are those of runs 40 to 43.

SoC-level timing
----------------

``make eco-soc-timing`` on the 5:1 block's views passed at both grades, 54
slacks each with every difference beyond 2 ps listed, and both probes (an arc
5 ps late, a missing pin) failed as they must. On the derivative's views at 1
GHz it failed by 0.1 ps on three groups of hold at SS:

.. code-block:: text

   beams_ready    SS      hold   +72.5      +47.7          +24.8       FAIL outside +22.7 to +24.7
   core_reset     SS      hold   +87.6      +62.2          +25.4       FAIL outside +22.4 to +25.3
   scan_in        SS      hold   +75.1      +46.3          +28.8       FAIL outside +26.7 to +28.7
   soc timing: FAIL, 3 of 54 differences beyond 2.0 ps unexplained

``make soc-reference`` on run 49 reads sign-off's core_clk reference at SS as
``u_core.u_file.g_entry[0].word[4]``, late 311.7 ps and early 261.8 ps around
a mean of 286.6 ps (+25.1 and +24.8 ps), where metal revision 1 gave
``product_im[32]`` of lane 1 at +24.0 and +23.7 ps. The ranges and reasons of
``scripts/soc_expected.toml`` for the derivative had not been renewed from
that reading.

``make eco-soc-reference`` then read both changes' sign-off runs (48 to 51) at
both grades, with the same registers and arrivals at both. Against metal
revision 1 the register at SS moved on both outlines (the 5:1 block's to
``u_beams.m_axis_tdata[41]``, +27.5 and +27.4 ps where metal revision 1 gave
+28.2 and +28.0 ps), and on the derivative also at TT (``product_im[1]`` of
lane 1, +17.7 and +17.4 ps against +18.5 and +18.2 ps) and at FF
(``u_core.u_normalizer.write_address[3]``, +15.1 and +15.0 ps against +14.5
and +14.4 ps). Every difference of the derivative's ``core_clk`` groups moved
with its corner's offset, so each of its listed ranges moved by the change of
the offset, with the same spread for the models' arcs; the 5:1 block's ranges
still held every difference and only their reasons were renewed. The 850 MHz
reasons of the AXI4-Lite setup at SS were renewed from the new 1 GHz figures.
With these, the check passes on the derivative's views at both grades as on
the 5:1 block's:

.. code-block:: text

   make OUTLINE=2to1 ECO_NAME=reset_fixes eco-soc-timing
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps    (1 GHz)
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps    (850 MHz)
   probe arc: failed as it must
   probe pin: failed as it must

The least margin of a difference to its listed range is 0.3 ps, the
derivative's ``core_reset`` hold at TT (+18.1 ps in +14.0 to +18.4 ps).

What was not run or stays open
------------------------------

- The change's four configurations ran here with ``--record``, not with
  ``--release``, since one run can't do both; the release run of 1.4.2 (run
  52, :doc:`release_1_4_2`) then signed off all eight configurations with
  the release bars, from a fresh clone to the same final DEFs, and ran ``make
  eco-function`` in its own clone.
- The ``rtl`` check's partner search failed under load in runs 46 and 47, and
  passed alone, in runs 48 to 51 and in all eight configurations of run 52,
  which ran two at a time on 7 cores each. Its cause is not known.
- A valid held from the entry register alone has no probe (specification,
  *Metal revision 2*), and the drop of a segment by a configuration reset at
  or before its start is tested without a pending commit only.


Mapping
-------

The script makes the clip flag as metal revision 1's did, then the two mends.
Three versions of the valid's mend were timed on both outlines with the
change's own timing at SS before sign-off:

==========================================================  ========  ========
valid gated by                                              5:1, ps   2:1, ps
==========================================================  ========  ========
the carried reset's hold gate, 3 spare buffers on the wire  -136.0    -64.3
entry and delay OR, the delay taken behind its hold buffer  -12.9     -12.2
entry and delay OR from the registers' own outputs, first   +20.0     +28.6
inverter 15 um from the NAND2
==========================================================  ========  ========

The first took the hold that the carried reset's register reads, so the path
ran from the core reset register through two inverters of its tree and that
gate before the wire. The second found the delay register's output through its
hold buffer (55 ps). In the third the weak NAND2 drives only 15 um. The output
gate's other input, its copy of the delayed reset, is kept: its net is wired
above M5 on the 5:1 block, where the change's router does not go.

The same reason decided the second mend. The start count's decode net, whose
loads are the settings' clock gate, the running bank, the drop and the latch,
is wired above M5 on the 5:1 block, so its loads could not move to a new net.
The decode gate keeps its output and takes a count of 2 at its inputs, and the
RTL latches the start at that count too, which moves the segment's steering
copy two cycles earlier.

.. code-block:: text

   5:1  valid gate _071283_ (AND2x2_ASAP7_75t_L) takes the valid at B, true 1
        entry wire 198.8 um, 4 inverters
        32 spares used, 78 nets touched, 0 of them rerouted from above M5
   2:1  valid gate remap3122 (NOR2x1_ASAP7_75t_L) takes the valid at A, true 0
        entry wire 208.0 um, 3 inverters
        31 spares used, 79 nets touched, 1 of them rerouted from above M5: _042544_

Masks
-----

``scripts/mask_diff.py`` against each base's GDS found the same layers as for
metal revision 1: V1 to M5 (20/0 to 50/0) on the 5:1 block, and V1 to M6 on the
derivative, whose rerouted read-multiplexer net again loses its M6 segment.

Tests and wrong patches
-----------------------

The patched testbench's new checks are listed in the specification, *Metal
revision 2*. On release 1.4.1's RTL (the probe ``reset_faults_unmended``) they
fail with

.. code-block:: text

   ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core reset
   ERROR [core cycle 3] 2 beam beats taken in the reset at power-up
   ERROR [core cycle 131322] core reset entered with beat 127 waiting 0 cycles: 128 beats taken, expected 127
   ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 of 128 beam beats
   ERROR [core cycle 57824] NO_STEERING reads 00000002, expected 00000001

and the trials at T + 5, T + 6, T + 1 and T + 2 pass there, as the fault
allows. All thirteen probes are caught by ``make eco-probes``:

.. code-block:: text

   caught abort_decided_late: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 of 128 b
   caught beam_popped_while_held: core_reset: ERROR [core cycle 19733] m_axis_tdata of the beat that waited at the
   caught clipped_held_clear_while_disabled: cfg_reset: ERROR [core cycle 48932] STATUS reads 00000000, loaded at core cycle 
   caught clipped_kept_by_cfg_reset: cfg_reset: ERROR [core cycle 45306] STATUS reads 00000090, loaded at core cycle 
   caught clipped_on_limit_words: extremes: ERROR [core cycle 113340] STATUS reads 000000cb, loaded at core cycle 
   caught clipped_set_late: extremes: ERROR [core cycle 209326] STATUS reads 00000013, loaded at core cycle 
   caught clipped_without_round_up: core_reset: ERROR [core cycle 109642] STATUS reads 00000003, loaded at core cycl
   caught reset_faults_unmended: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core reset; s
   caught settings_taken_before_swap: workload: ERROR [core cycle 2985] workload segment 0 beat 0 beam 0: got (-61, -5
   caught settings_taken_one_edge_late: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 of 128 b
   caught settings_unmended: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 of 128 b
   caught valid_held_from_second_register: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core reset; s
   caught valid_unmended: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core reset; s
