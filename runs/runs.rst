Runs
====

Every run that reached a stage of the flow, newest last. Slacks are setup at
the SS corner in ``func`` from the flow's constraints (``scan_en`` free),
unless a record says otherwise. Cell area counts standard cells only, without
taps and macros.

===  =======  ================  =========  =========  ======  ===========  =====  ==========  ============  ======================================
run  commit   stage reached     WNS (ps)   TNS (ps)   hold    overflow     DRC    cell area   cells         record
===  =======  ================  =========  =========  ======  ===========  =====  ==========  ============  ======================================
1    4cc01e5  synthesis, L = 2  \-         \-         \-      \-           \-     \-          46,647        :doc:`trial_synthesis`
2    4cc01e5  synthesis, L = 3  -98.5      -36,800    \-      \-           \-     8,834       60,227        :doc:`trial_synthesis`
3    4cc01e5  synthesis, L = 4  \-         \-         \-      \-           \-     \-          79,003        :doc:`trial_synthesis`
4    5631059  synthesis         -90.5      -21,580    \-      \-           \-     8,785       59,814        :doc:`first_placement`
5    5631059  detailed place    -2.4       -2.4       \-      89 tracks    \-     10,005      64,104        :doc:`first_placement`
6    92849bd  synthesis         -117.4     \-         \-      \-           \-     \-          59,864        :doc:`first_mutation_run`
7    92849bd  detailed place    -5.4       -5.4       \-      \-           \-     9,942       63,936        :doc:`first_mutation_run`
8    dfcbf74  clock tree        +10.9      0          +5.0    \-           \-     10,216      66,087        :doc:`clock_tree`
9    dfcbf74  final DEF, GDS    +50.3      0          +5.0    272 tracks   0      10,300      67,513        :doc:`first_route`
10   ddca331  final DEF, GDS    +35.0      0          +6.0    225 tracks   0      10,326      67,675        :doc:`first_route`
11   2ee8d35  final DEF, GDS    +44.2      0          +6.4    280 tracks   0      10,304      67,667        :doc:`clock_layers`
12   cdb8536  whole sign-off    +19.8      0          +8.2    \-           0      10,318      67,762        :doc:`first_signoff`
13   e128ad1  final DEF, GDS    +38.6      0          +3.7    71 tracks    0      10,261      66,831        :doc:`sram_clock_spine`
14   2155933  synthesis         -74.5      -5,974     \-      \-           \-     \-          55,635        :doc:`rtl_area`
15   cfcd358  whole sign-off    +45.5      0          +5.1    81 tracks    0      9,424       62,131        :doc:`release_signoff`
16   f3a7d93  whole sign-off    +48.8      0          +10.8   86 tracks    0      9,535       63,962        :doc:`hold_margin`
17   6e1e4d1  whole sign-off    +48.8      0          +10.8   86 tracks    0      9,535       63,962        :doc:`closure`
18   b3ab9b3  release sign-off  +48.8      0          +10.8   86 tracks    0      9,535       63,962        :doc:`release_1_0`
19   bc94a51  final DEF, GDS    +47.6      0          +3.5    \-           0      9,575       64,331        :doc:`sram_clock_gates`
20   c9ab3c3  whole sign-off    +44.9      0          +11.1   \-           0      9,382       63,557        :doc:`power_1_1`
21   b0088c4  release sign-off  +44.9      0          +11.1   892 tracks   0      9,382       63,557        :doc:`release_1_1`
22   714d524  final DEF, GDS    +43.0      0          +9.5    149 tracks   0      9,434       63,882        :doc:`spare_cells`
23   234a275  final DEF, GDS    +61.7      0          +11.1   183 tracks   0      9,603       64,627        :doc:`spare_cells`
24   c3068e3  whole sign-off    +61.7      0          +11.1   183 tracks   0      9,603       64,627        :doc:`release_1_2`
25   f7a8138  release sign-off  +61.7      0          +11.1   183 tracks   0      9,603       64,627        :doc:`release_1_2`
26   f7a8138  final DEF         +61.7      0          +11.1   183 tracks   0      9,603       64,627        :doc:`release_1_2`
27   7cec8e4  change, sign-off  +61.7      0          +6.7    0 tracks     0      9,603       64,627        :doc:`release_1_2_1`
28   f499499  change, sign-off  +61.7      0          +11.1   0 tracks     0      9,603       64,627        :doc:`release_1_2_1`
29   12608e3  release sign-off  +61.7      0          +11.1   0 tracks     0      9,603       64,627        :doc:`release_1_2_1`
30   3469e5f  release sign-off  +61.7      0          +11.1   0 tracks     0      9,603       64,627        :doc:`release_1_2_1`
31   3469e5f  timing at 1 GHz   -114.7     -19,212    \-      \-           \-     9,603       64,627        :doc:`one_ghz_plan`
32   1b69eec  clock tree        -146.4     -4,395     +10.0   \-           \-     \-          \-            :doc:`one_ghz_layout`
33   1b69eec  final DEF, GDS    +37.5      0          +11.2   \-           0      9,754       65,567        :doc:`one_ghz_layout`
34   62e03b6  whole sign-off    +53.0      0          +10.7   320 tracks   0      9,770       65,715        :doc:`one_ghz_layout`
35   816cab3  whole sign-off    +32.2      0          +10.9   196 tracks   0      9,782       65,666        :doc:`one_ghz_layout`
36   e6f4f80  release sign-off  +32.2      0          +10.9   196 tracks   0      9,782       65,666        :doc:`release_1_3`
37   08b91cb  whole sign-off    +44.7      0          +11.2   \-           0      9,569       63,906        :doc:`derivative_layout`
38   94ed8a3  whole sign-off    +67.4      0          +11.3   2 tracks     0      9,588       64,048        :doc:`derivative_layout`
39   94ed8a3  release sign-off  +67.4      0          +11.3   2 tracks     0      9,588       64,048        :doc:`release_1_4`
40   506870b  change, sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`clip_flag`
41   47de5e0  change, sign-off  +208.6     0          +10.9   0 tracks     0      9,782       65,666        :doc:`clip_flag`
42   47de5e0  change, sign-off  +67.4      0          +11.3   0 tracks     0      9,588       64,048        :doc:`clip_flag`
43   47de5e0  change, sign-off  +243.8     0          +11.3   0 tracks     0      9,588       64,048        :doc:`clip_flag`
44   18eec0f  release sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`release_1_4_1`
45   fda1dfe  sign-off, bases   +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`reset_fixes`
46   3c602f4  change, sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`reset_fixes`
47   3c602f4  change, sign-off  +63.6      0          +11.3   0 tracks     0      9,588       64,048        :doc:`reset_fixes`
48   3c602f4  change, sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`reset_fixes`
49   3c602f4  change, sign-off  +63.6      0          +11.3   0 tracks     0      9,588       64,048        :doc:`reset_fixes`
50   3c602f4  change, sign-off  +208.6     0          +10.9   0 tracks     0      9,782       65,666        :doc:`reset_fixes`
51   3c602f4  change, sign-off  +240.0     0          +11.3   0 tracks     0      9,588       64,048        :doc:`reset_fixes`
52   c56a0a0  release sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`release_1_4_2`
53   deeffe3  change, sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`steer_refusal`
54   deeffe3  change, sign-off  +62.5      0          +11.3   0 tracks     0      9,588       64,048        :doc:`steer_refusal`
55   deeffe3  change, sign-off  +208.6     0          +10.9   0 tracks     0      9,782       65,666        :doc:`steer_refusal`
56   deeffe3  change, sign-off  +238.9     0          +11.3   0 tracks     0      9,588       64,048        :doc:`steer_refusal`
57   deeffe3  change, sign-off  +62.5      0          +11.3   0 tracks     0      9,588       64,048        :doc:`steer_refusal`
58   2611f9c  change, sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`steer_refusal`
59   2611f9c  change, sign-off  +208.6     0          +10.9   0 tracks     0      9,782       65,666        :doc:`steer_refusal`
60   2611f9c  change, sign-off  +238.9     0          +11.3   0 tracks     0      9,588       64,048        :doc:`steer_refusal`
61   faf06f7  release sign-off  +32.2      0          +10.9   0 tracks     0      9,782       65,666        :doc:`release_1_4_3`
===  =======  ================  =========  =========  ======  ===========  =====  ==========  ============  ======================================

Synthesis slacks are by ideal clocks and fan-out wires before any repair. The
placed cell count excludes the 3,534 tap cells and the ten macros. Overflow is
that of a global route of the placed layout, and hold and router DRC wait for
the clock tree and routing.

From the clock tree on, hold is the worst hold slack at FF and cell counts
exclude fillers too. The clock tree row is timed on placement estimates. The
routed rows give sign-off's slacks on its own extraction, and their overflow
is the tracks over the global router's derated capacity after its last
incremental route, with none over the real capacity.

Run 20's overflow was not read before its build folder was removed. Run 21
rebuilt a layout with the same figures. Runs 23 to 26 wrote the same final
DEF, byte for byte; run 26 is the rebuild of release 1.2's layout with make's
defaults, and its figures are those of the same DEF in run 25.

Runs 27 to 30 are of metal revision 1, a metal-only change on the final layout
of release 1.2. Their overflow is that of the change's own global route of
the touched nets, with every other net held, and their cell area and cells
are the base's, since the change adds none. Runs 29 and 30 signed off the
rebuilt base of release 1.2 as well, with the figures of run 25. In run 29
two of the change's own checks failed (the record says why), and run 30 is
the release run.

Runs 31 to 35 are of release 1.3, whose layout is built for core_clk at 1,000
ps. Their slacks are at 1 GHz. Run 31 timed run 30's routed layout with the
1 GHz constraints and made no layout. Runs 32 and 33 were made from the
working tree on ``1b69eec``, with the changes that ``8854f9b`` and
``62e03b6`` then committed: run 32's row is the flow's timing after the clock
tree's repair, and run 33's the sign-off command's slack check. Run 33's
overflow was not read before its layout was rebuilt. Run 36 is the release
run of release 1.3, which gave the same final DEF as run 35, and its figures
are those of the 1 GHz grade. The 850 MHz grade's setup on the same layout is
+208.6 ps.

Runs 37 to 39 are of release 1.4 and give the 2:1 derivative's figures at 1
GHz, on its own layout from release 1.3's netlist. Run 37 was made from the
working tree on ``08b91cb``, whose flow it used unchanged, with the
derivative's sign-off configuration written but not yet committed, and its
overflow was not read once routed (a global route of its placed layout left
one track over on one gcell edge). Run 38's layout comes from ``a4d1046``, and
its sign-off runs at both grades with ``--record`` from ``94ed8a3``; its
overflow is that of the first global route, since the incremental route after
the repairs prints no final count. Run 39 is the release run of release 1.4,
which rebuilt both outlines. Its 5:1 block has release 1.3's final DEF and
the figures of run 36.

Runs 40 to 43 are of metal revision 1 of release 1.4 on both outlines, the clip
flag: runs 40 and 41 on the 5:1 block at 1 GHz and 850 MHz, runs 42 and 43 on
the derivative at the same grades, each with ``--record``. Their slacks are the
sign-off command's at each run's own grade, and their overflow that of the
change's own global route of the touched nets, with every other net held,
whose first routes were 60 tracks over before they settled at none. Cell area
and cells are the bases', since the change adds none. Run 40 was made from the
working tree on ``506870b`` with the fourth hold buffer of ``47de5e0`` and the
first version of the testbench patch.

Run 44 is the release run of release 1.4.1. It rebuilt both release 1.4 bases
and both changes to the same final DEFs and signed off all eight
configurations. Its row gives the 5:1 block's change at 1 GHz, with the
figures of run 40; the derivative's change has those of run 42, and the bases
those of runs 36 and 39.

Runs 45 to 51 are of metal revision 2 of both outlines, which keeps the clip
flag and mends two reset faults. Run 45 signed off the four configurations of
the two release 1.4 bases again with ``--release``, one after another, with
release 1.4's figures (its row gives the 5:1 block at 1 GHz). Runs 46 and 47
signed off the change at 1 GHz on the 5:1 block and the derivative side by
side and failed the ``rtl`` check alone, whose partner search for the spare
flip-flops depends on the load; runs 48 to 51 signed off the change at both
grades on each outline one at a time, each with ``--record``. Their overflow
is that of the change's own global route of the touched nets, and cell area
and cells are the bases', since the change adds none.

Runs 53 to 60 are of metal revision 3 of both outlines, which keeps metal
revision 2 and mends the refusal of steering writes, each with ``--record``.
Runs 53 and 55 judged the 5:1 block's first layout of the change, which the
spare check then failed, and runs 58 and 59 its second. Runs 54 and 56, the
derivative beside the 5:1 block's runs, failed the ``rtl`` check alone, and
run 57 passed with no other sign-off beside it and run 60 beside the 5:1
block's runs 59 and 58.

Runs 52 and 61 are the release runs of releases 1.4.2 and 1.4.3. Each rebuilt
both release 1.4 bases and both changes to the same final DEFs and signed off
all eight configurations. Their rows give the 5:1 block's change at 1 GHz,
with the figures of runs 48 and 58; the derivative's changes have those of
runs 49 and 57, and the bases those of runs 36 and 39.
