SRAM clock lead on one extraction
=================================

Release 1.1's records gave two SRAM clock leads for one layout: 78.4 ps at the
east pair in the final stage's clock report and 44.7 ps in ``make
clock-report``. The SoC's production macro must accept the lead that the
integration notes hand over, so the figure has to come from the extraction
that sign-off's timing uses.

The final stage extracts with the layout tool's own engine, reduced for
timing. ``make clock-report`` reads the final DEF into OpenROAD and runs its
extractor with the platform's rules. The sign-off command extracts with the
same OpenROAD extractor and rules, from its own copy of the final database.
On run 21's layout:

=========================================  ============================  ==================
extraction                                 total capacitance of the two  SRAM lead at FF,
                                           spine nets ``sram_spine*``    east pair
=========================================  ============================  ==================
layout tool, final stage                   35.1 and 36.4 fF              78.4 ps
layout tool, without the timing reduction  35.1 and 36.4 fF              not read
``make clock-report``                      21.8 and 21.0 fF              44.7 ps
sign-off, ``parasitics/SS.spef``           21.8 and 21.0 fF              (hold at FF +11.1)
=========================================  ============================  ==================

Below their three header lines the SPEF of ``make clock-report`` and
sign-off's ``SS.spef`` are the same file, byte for byte (``diff`` of 145.8 MB
gave no line), and sign-off's ``FF.spef`` equals its ``SS.spef``. So the
stand-alone report is the one that agrees with sign-off.

Fix
---

The final stage no longer runs the clock checks. ``make clock-report`` is one
of ``make signoff``'s own checks, the port spread, crossing offset and SRAM
lead of the integration notes are read from its log, and every document
quotes its lead. The clock-tree and global-route stages still run the same
checks on their estimates, as gates of the flow.

On this extraction release 1.0's final DEF read 31.3 ps at the east pair
(run 19, :doc:`sram_clock_gates`), against the 40 ps that the specification
requires, while its release record gave 54.6 ps from the final stage. That
was found after its release. Sign-off's hold at FF passed in release 1.0
(+10.8 ps).
