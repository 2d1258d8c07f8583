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
===  =======  ================  =========  =========  ======  ===========  =====  ==========  ============  ======================================

Synthesis slacks are by ideal clocks and fan-out wires before any repair. The
placed cell count excludes the 3,534 tap cells and the ten macros. Overflow is
that of a global route of the placed layout, and hold and router DRC wait for
the clock tree and routing.
