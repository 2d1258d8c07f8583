Metal revision 3 of both outlines
=================================

Metal revision 3 of each outline (specification, *Metal revision 3*) keeps the
clip flag and both reset mends of metal revision 2 and mends the refusal of
``STEER`` writes of release 1.4.2 (interface, *Steering banks*). The slave
refused a write while ``busy & (running_bank == ~active_bank)``, and the
sequencer loads ``running_bank`` only as the start is latched, at a start
count of 2. From the edge at which ``busy`` rose until then it held the
previous segment's bank. After a configuration reset alone, bank 0 is active
while ``running_bank`` still holds 1 from the segment before the reset, so a
write into bank 1 that the slave decided in the first three cycles of the
next segment was answered with SLVERR, although no segment had taken bank 1
since the reset.

The sequencer now reports ``latched ? running_bank : active_bank``, the bank
that the segment has taken or will take, and the running bank still addresses
the segment's copy of the steering vectors. In the netlist the two products of
the AO331 gate that compares the banks take the running bank and its
complement each ANDed with ``latched``, two spare NOR2 gates on each outline.
``eco/steer_refusal/eco.tcl`` makes metal revision 2 as its own script did,
then this mend, and moves revision bits 0 and 1 to their high twins, so both
outlines read ``REVISION`` 0x00001303.

Runs
----

===  ===================================================  ===========  ======  ============  ===============
run  configuration                                        commit       flags   cores         verdict
===  ===================================================  ===========  ======  ============  ===============
53   ``signoff/turin_mvdr_steer_refusal.toml``            ``deeffe3``  record  6, paired     PASS, replaced
54   ``signoff/turin_mvdr_2to1_steer_refusal.toml``       ``deeffe3``  record  6, paired     FAIL (rtl)
55   ``signoff/turin_mvdr_steer_refusal_850.toml``        ``deeffe3``  record  6, paired     PASS, replaced
56   ``signoff/turin_mvdr_2to1_steer_refusal_850.toml``   ``deeffe3``  record  6, paired     FAIL (rtl)
57   ``signoff/turin_mvdr_2to1_steer_refusal.toml``       ``deeffe3``  record  12, unpaired  PASS
58   ``signoff/turin_mvdr_steer_refusal.toml``            ``2611f9c``  record  6, paired     PASS
59   ``signoff/turin_mvdr_steer_refusal_850.toml``        ``2611f9c``  record  7, paired     PASS
60   ``signoff/turin_mvdr_2to1_steer_refusal_850.toml``   ``2611f9c``  record  8, paired     PASS
===  ===================================================  ===========  ======  ============  ===============

Each ran in a clone of the commit named, with the locked files beside it and
the bases and the change's layouts copied from the working build, whose final
DEFs matched their checksums. Runs 53 and 55 judged the first layout of the
5:1 block's change, which ``make eco-checks`` then failed (section Spare
reach), and runs 58 and 59 the second. The derivative's layout is the same
file at both commits. Runs 53 and 55 passed every check on the first layout:

.. code-block:: text

   run 53  SIGNOFF PASS turin_mvdr_steer_refusal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           figures: ... power_mw=49.515 period_ns=1 setup_slack_ns=0.03223 hold_slack_ns=0.010943 ...
   run 55  SIGNOFF PASS turin_mvdr_steer_refusal_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Runs 54 and 56, the derivative beside the 5:1 block's runs and, for part of
their time, the wrong patches and bound assertions of the testbench, failed the
``rtl`` check alone, as runs 46 and 47 of metal revision 2 did:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3079 s
           fail registers: 1 of 9612 registers' next states differ from the RTL: u_host.s_axil_rdata[7]
           note: 2 registers of the RTL have no partner: u_beams.enable_seen, clipped
           note: 3 registers of the final netlist have no partner: spare_1_flop_0, spare_1_flop_1, spare_cfg0_flop_1
   SIGNOFF FAIL turin_mvdr_2to1_steer_refusal (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

The check found no partner for the clip flag's spare flip-flops, so it could
not compare bit 7 of the read data, which reads the flag. It compared 9,612
registers' next states where run 57 compares 9,643, and it left out the
random runs. The same check on the same netlist, alone on 4 cores, passed:

.. code-block:: text

   rtl alone, 2:1, 1 GHz, 4 cores   PASS  rtl  7 of 7 items passed, 745 s

and run 57, the whole configuration with no other sign-off beside it, on 12
cores and beside the derivative's views, checks and SoC-level timing, passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1874 s
   figures: ... power_mw=48.799 period_ns=1 setup_slack_ns=0.062536 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_steer_refusal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Runs 58 and 59 signed off the 5:1 block's second layout, each beside the
derivative's run 60 for part of its time. Run 58 was first started beside run
59 and the views and checks of both outlines, and was killed at 348 s by the
kernel's out-of-memory handler. It was started again once the views were
built, beside runs 60 and 59 and then lighter jobs:

.. code-block:: text

   run 58  PASS  rtl          7 of 7 items passed, 2634 s
           figures: ... power_mw=49.515 period_ns=1 setup_slack_ns=0.03223 hold_slack_ns=0.010943 ...
           SIGNOFF PASS turin_mvdr_steer_refusal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   run 59  PASS  rtl          7 of 7 items passed, 2614 s
           figures: ... power_mw=46.803 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
           SIGNOFF PASS turin_mvdr_steer_refusal_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   run 60  PASS  rtl          7 of 7 items passed, 2182 s
           figures: ... power_mw=46.195 period_ns=1.1764 setup_slack_ns=0.23894 hold_slack_ns=0.011281 ...
           SIGNOFF PASS turin_mvdr_2to1_steer_refusal_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Spare reach
-----------

``make eco-checks`` on the first layout failed one check:

.. code-block:: text

   FAIL load_slew4615 lies 43.9 um from the nearest unused nor2 spare, over 30.0
   spares: FAIL

The script had taken the nearest unused NOR2 for each gate, ``spare_1_nor2_0``
and ``spare_2_nor2_1``, and with ``spare_2_nor2_0`` already used by the clip
flag's read path, cluster 2 had no NOR2 left for the cells around it. The
script now passes over a gate spare that is the last of its kind within 30 um
of some placed cell. Since every choice of metal revision 2 left the reach
intact, those choices stay the same, and on the 5:1 block the second NOR2 is
``spare_1_nor2_1``, 14.0 um from the logic:

.. code-block:: text

   spare_2_nor2_1 passed over, the last nor2 spare within 30 um of some cell
   nor2     spare_1_nor2_1         NOR2x1_ASAP7_75t_L       14.0 um from its logic
   nor2                192    192     8  NOR2x1_ASAP7_75t_L          26.9  scan_out_gate_0
   spares: PASS

The derivative's DEF came out byte for byte the same. Both layouts then passed
every check of ``make eco-checks``: the feed points, scan shift through 16
chains, the four-state reset check on the patched RTL and the final netlist,
the revision ties (0x03 in both netlists), the spares, the wiring comparison,
the clock report, the abstract (the base's own file), the components (the
base's) and the masks, which differ in V1 to M5 on the 5:1 block and V1 to M6
on the derivative. The base's views that the abstract is compared with were
copied from the clone of run 52, which built them from the same base DEF.

The frozen bases
----------------

Each configuration's ``[frozen]`` check counted 2 cells added and 2 removed,
the moves of revision bits 0 and 1 to their high twins, none moved or resized,
and 84 and 86 nets rerouted, the nets that the script touched.

Before and after
----------------

===============================  ============  ============  ============  ============
figure                           5:1 rev. 2    5:1 rev. 3    2:1 rev. 2    2:1 rev. 3
===============================  ============  ============  ============  ============
setup at SS, 1 GHz, ps           +32.2         +32.2         +63.6         +62.5
setup at SS, 850 MHz, ps         +208.6        +208.6        +240.0        +238.9
hold at FF, ps                   +10.9         +10.9         +11.3         +11.3
workload power at TT, 1 GHz, mW  49.5          49.5          48.8          48.8
spares used                      32            34            31            33
nets rerouted                    78            84            79            86
masks                            V1 to M5      V1 to M5      V1 to M6      V1 to M6
``REVISION``                     0x00001302    0x00001303    0x00001302    0x00001303
===============================  ============  ============  ============  ============

Metal revision 2's figures are those of runs 48 to 51. The derivative's least
setup, ``m_axis_tvalid`` from the reset's entry register, lost 1.1 ps because
the change reroutes that wire again beside the new nets.

SoC-level timing
----------------

On the derivative's views ``make eco-soc-timing`` first failed 14 of 54
differences at each grade, each by up to 1.4 ps, all at SS and TT, because
sign-off's reference register moved with the change:

.. code-block:: text

   make OUTLINE=2to1 eco-soc-reference
   SS      cfg_clk      327.7    286.7    307.2      +20.5      +20.5     307.2  u_host.store_write_data[29]$_DFF_P_/CLK
   SS      core_clk     310.6    262.9    286.6      +24.0      +23.7     286.8  u_core.g_lane[1].u_lane.u_multiplier.product_im[31]$_DFF_P_/CLK
   TT      core_clk     236.9    199.0    217.8      +19.1      +18.8     218.0  u_core.g_lane[1].u_lane.g_result_stage[4].control[8]$_DFF_P_/CLK
   FF      cfg_clk      195.6    172.1    183.9      +11.7      +11.8     183.9  u_host.loading[7]$_DFFE_PP_/CLK

Metal revision 2 gave +25.1 and +24.8 ps at SS and +17.7 and +17.4 ps at TT
for ``core_clk``. On the 5:1 block the ``core_clk`` reference moved at SS to
``u_core.u_solve.u_exponents.element[216]`` (+29.2 and +29.0 ps, where metal
revision 2 gave +27.5 and +27.4) and at TT to ``held_im[20]`` of lane 0 (+20.9
and +20.5 ps, against +21.5 and +21.2). Each listed range of
``scripts/soc_expected.toml`` that these offsets set moved by the change of
the offset, with the same spread for the models' arcs, and its reason names
the new register and arrivals. At 850 MHz on the 5:1 block the path from the
running bank through the new gates became the worst into ``u_host.phase[1]``
at TT as well as at SS, so sign-off's list lost the ``s_axil_bready`` path at
TT too:

.. code-block:: text

   control_in     TT      setup  +872.9     +875.2         -2.3        FAIL outside +13.4 to +17.4  s_axil_bready     s_axil_araddr[2]

and that difference is listed with its reason, as the one at SS was. With
these, the check passes on both outlines at both grades, with both probes
caught. The least margin of a difference to its listed range is 0.3 ps, the
derivative's ``core_reset`` hold at TT (+19.5 ps in +15.4 to +19.8 ps), as in
metal revision 2. The least setup at the SoC at 1 GHz is +45.6 ps on the 5:1
block (metal revision 2: +41.4 ps) and +38.3 ps on the derivative, both on
``m_axis_tvalid`` at SS, whose sign-off figure on the 5:1 block rose from
+69.2 to +75.1 ps with the change's rerouting.

Mapping
-------

The first version of the mapping moved the AO331's two busy inputs to a new
net, ``busy & latched``, from one spare NOR2. The edit stopped on the 5:1 block:

.. code-block:: text

   Error: eco.tcl, 560 touched net _015325_ is wired above M5

The busy net loses its wiring when a pin leaves it, and the change's router
keeps to M2 to M5, so a net wired up to M7 can't be touched there without
altering more masks. The running bank's nets are wired no higher than M5 on
either outline, as is ``latched``'s QN, so the second version gates the running bank instead, at the
cost of a second NOR2:

.. code-block:: text

   5:1  nor2  spare_2_nor2_1  NOR2x1_ASAP7_75t_L  13.7 um from its logic
        nor2  spare_1_nor2_0  NOR2x1_ASAP7_75t_L  13.7 um from its logic
        34 spares used, 84 nets touched, 0 of them rerouted from above M5
   2:1  nor2  spare_33_nor2_1 NOR2x1_ASAP7_75t_L   4.4 um from its logic
        nor2  spare_33_nor2_0 NOR2x1_ASAP7_75t_L   4.5 um from its logic
        33 spares used, 86 nets touched, 1 of them rerouted from above M5: _042544_

Against metal revision 2 the touched nets add the two new nets, the running
bank's QN and inverted copy, ``latched``'s QN and revision bit 0's net, and on
the derivative also the tie net of the second spare's cluster.

The frozen netlist comparison counts a revision bit's move to its high twin
as one cell added and one removed. The first sign-offs were started with
metal revision 2's goals of at most one of each, and were stopped and
restarted with two once this was seen in the configurations, before any
check had judged it.

Tests and wrong patches
-----------------------

The new trials of the ``cfg_reset`` run (specification, *Metal revision 3*)
fail on release 1.4.2's RTL with the new revision value (the probe ``steer_refusal_unmended``) with

.. code-block:: text

   ERROR [core cycle 139298] steering write taken at S - 3 after a cfg reset: response 2, expected OKAY
   ERROR [core cycle 144458] steering write taken at S - 2 after a cfg reset: response 2, expected OKAY
   ERROR [core cycle 149618] steering write taken at S - 1 after a cfg reset: response 2, expected OKAY

and pass at S − 7 to S − 4 and S to S + 2 there, as the fault allows. The
first version of the trials aimed each write only by the parity of the
``cfg_clk`` edges, and four of ten landed two edges late, because the slave's
address ready is high on every other ``cfg_clk`` edge while it waits. The
trials now aim from an edge at which ``s_axil_awready`` was seen high, try a
missed position again, and fail on a position that no trial judged. On the
mend all ten positions were judged at the first try.

The thirteen wrong patches of metal revision 2 were carried to the new
mend and revision value, and four were added. Each was run as ``make
eco-probes`` runs it, through the sign-off command's ``design`` and ``bench``
checks on a copy of the sources with the probe in place of the RTL patch:

.. code-block:: text

   caught abort_decided_late: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 o
   caught beam_popped_while_held: core_reset: ERROR [core cycle 19733] m_axis_tdata of the beat that waited 
   caught clipped_held_clear_while_disabled: cfg_reset: ERROR [core cycle 48932] STATUS reads 00000000, loaded at core
   caught clipped_kept_by_cfg_reset: cfg_reset: ERROR [core cycle 45306] STATUS reads 00000090, loaded at core
   caught clipped_on_limit_words: extremes: ERROR [core cycle 113340] STATUS reads 000000cb, loaded at cor
   caught clipped_set_late: extremes: ERROR [core cycle 209326] STATUS reads 00000013, loaded at cor
   caught clipped_without_round_up: core_reset: ERROR [core cycle 109642] STATUS reads 00000003, loaded at cor
   caught reset_faults_unmended: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core re
   caught settings_taken_before_swap: workload: ERROR [core cycle 2985] workload segment 0 beat 0 beam 0: got 
   caught settings_taken_one_edge_late: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 o
   caught settings_unmended: cfg_reset: ERROR [core cycle 57814] cfg reset first sampled at T + 3: 0 o
   caught steer_bank_taken_at_start: workload: ERROR [core cycle 2857] workload segment 0 beat 0 beam 0: got 
   caught steer_never_refused: cfg_reset: ERROR [core cycle 12484] write of aa2a5ef3 (strobe 1111) to ST
   caught steer_refusal_mended_one_edge: cfg_reset: ERROR [core cycle 144466] steering write taken at S - 2 after 
   caught steer_refusal_unmended: cfg_reset: ERROR [core cycle 139298] steering write taken at S - 3 after 
   caught valid_held_from_second_register: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core re
   caught valid_unmended: core_reset: ERROR [core cycle 1] m_axis_tvalid is 1 at edge 2 of a core re

The ``cfg_reset`` run now simulates 166 us where it simulated 114 us, and the
twelve runs 714 us where they simulated 662 us.

What was not run or stays open
------------------------------

- The change's four configurations ran here with ``--record``, not with
  ``--release``, since one run can't do both; the release run of 1.4.3 (run
  61, :doc:`release_1_4_3`) then signed off all eight configurations with
  the release bars, from a fresh clone to the same final DEFs, and ran the
  bound assertions and wrong patches again.
- The wrong patches listed above first ran through a script that does what
  ``make eco-probes`` does, beside the first sign-offs. ``make eco-function``
  then ran as one target in a fresh clone of ``d6d983f`` (53 min on 14 cores):
  all twelve runs with the bound assertions passed and all seventeen wrong
  patches were caught.
- The ``rtl`` check's partner search failed again under load (runs 54 and 56)
  and passed alone, as in runs 46 and 47, and in all eight configurations of
  run 61, which ran two at a time on 7 cores each. Its cause is not known.
- The new trials lengthen the testbench's runs by about 8% of simulated time.
  Under the load of the sign-offs the bench's twelve runs took 47.9 s of wall
  time together, against the sign-off command's guidance of 40 s on a quiet
  machine.
- Metal revision 2's open items stand (specification, *Metal revision 2*).
