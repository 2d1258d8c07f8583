Release 1.4.3
=============

Release 1.4.3 is commit ``faf06f7``. It is metal revision 3 of both outlines
of release 1.4, the 5:1 block and the 2:1 derivative: the beam-clip flag and
both reset mends of metal revision 2, and the refusal of ``STEER`` writes
judged by the bank that the running segment has taken or will take, with
``REVISION`` 0x00001303 on both (specification, *Metal revision 3*). How the
change was reached is recorded in :doc:`steer_refusal` (runs 53 to 60).

In a fresh clone, with the locked files beside it and an empty build folder,
``make signoff THREADS=7 SIDE_BY_SIDE=1 SIGNOFF_FLAGS=--release`` (run 61)
synthesized the frozen RTL and the patched copy, rebuilt both bases and held
each final DEF to its checksum, signed off the bases' four configurations,
made both changes and signed off their four, ran every project check on all
four layouts, wrote each layout's views and timed each change's views as its
SoC will, and last ran the patched testbench's bound assertions and wrong
patches and the testbench's own bound checks. It started at 10:06 UTC on
2026-12-26 and ended with exit status 0 after 3 hours 50 minutes. Every
configuration ended in SIGNOFF PASS and every project check passed.

The two outlines ran side by side on 7 cores each, one sign-off of each at a
time, with nothing else heavy on the machine. The machine's used memory, read
every 10 s by ``free``, peaked at 46,748 MB of its 48,327 MB. The ``rtl``
check passed in all eight configurations (929 to 2569 s), and the
testbench's twelve runs took 35.7 to 40.7 s of wall time together in the
changes' sign-offs and 14.3 to 18.6 s in the bases'.

.. code-block:: text

   start 2026-12-26T10:06:40 faf06f7
   feed_points: signoff/feed_points_2to1.toml matches build/turin_mvdr_2to1/final/turin_mvdr.def
   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   figures: ... bench_revision=4864 ... power_mw=49.523 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... bench_revision=4864 ... power_mw=48.805 period_ns=1 setup_slack_ns=0.067404 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... bench_revision=4864 ... power_mw=46.201 period_ns=1.1764 setup_slack_ns=0.2438 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   PASS placed cells 55755 against 59338 planned (-6.0%), limit 65272
   figures: ... bench_revision=4864 ... power_mw=46.81 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 11 passed, 0 failed
   PASS placed cells 56822 against 59338 planned (-4.2%), limit 65272
   PASS abstract pins: die 234.36 x 117.18 um and 535 pins (665 shapes) as in the plan in signoff/abstract_pins_2to1.txt
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   metal revision in the ties: 0x00, expected 0x00
   spares: PASS
   build/turin_mvdr_2to1/final/turin_mvdr.def: OK
   19 views of turin_mvdr in build/turin_mvdr_2to1/views match the final DEF (sha256 1c52a8d0fa18), built at faf06f7712c9
   build/turin_mvdr/final/turin_mvdr.def: OK
   19 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 aca2ba3dab0b), built at faf06f7712c9
   PASS  frozen       7 of 7 items passed, 261 s
   PASS  frozen       9 of 9 items passed, 307 s
   PASS  rtl          7 of 7 items passed, 2302 s
   figures: ... bench_revision=4867 ... power_mw=48.799 period_ns=1 setup_slack_ns=0.062536 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_steer_refusal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 2365 s
   figures: ... bench_revision=4867 ... power_mw=49.515 period_ns=1 setup_slack_ns=0.03223 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_steer_refusal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  frozen       9 of 9 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 2569 s
   figures: ... bench_revision=4867 ... power_mw=46.195 period_ns=1.1764 setup_slack_ns=0.23894 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_steer_refusal_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 2562 s
   figures: ... bench_revision=4867 ... power_mw=46.803 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_steer_refusal_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   19 views of turin_mvdr in build/turin_mvdr_2to1_steer_refusal/views match the final DEF (sha256 321ed5d5b6cf), built at faf06f7712c9
   metal revision in the ties: 0x03, expected 0x03
   nets_rerouted 86
   wiring: PASS
   19 views of turin_mvdr in build/turin_mvdr_steer_refusal/views match the final DEF (sha256 08f01da36b62), built at faf06f7712c9
   nets_rerouted 84
   abstract: the same file as the base's
   components: the same as the base's
   layers that differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps
   probe arc: failed as it must
   probe pin: failed as it must
   layers that differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
   BENCH PASS                      (each of the 12 runs of the patched testbench with the bound assertions)
   caught abort_decided_late:
   caught beam_popped_while_held:
   caught clipped_held_clear_while_disabled:
   caught clipped_kept_by_cfg_reset:
   caught clipped_on_limit_words:
   caught clipped_set_late:
   caught clipped_without_round_up:
   caught reset_faults_unmended:
   caught settings_taken_before_swap:
   caught settings_taken_one_edge_late:
   caught settings_unmended:
   caught steer_bank_taken_at_start:
   caught steer_never_refused:
   caught steer_refusal_mended_one_edge:
   caught steer_refusal_unmended:
   caught valid_held_from_second_register:
   caught valid_unmended:
   BENCH PASS                      (each of the 12 runs of the testbench with the beam load and STALL checkers bound in)
   caught set_late in the backpressure run:
   caught set_late in the cfg_reset run:
   caught stale_bank in the core_reset run:
   rc 0 end 2026-12-26T13:56:55

The excerpt keeps some of the checks of each configuration and of each
layout's own checks. The two outlines' output is interleaved in the log, so a
line that both gave the same, such as the scan shift, the spares and the four
``soc timing`` lines (both changes at both grades), stands once, and the two
``rtl`` and ``frozen`` lines of the changes stand without their outline's
name; none failed. Each of the eight sign-off reports records ``"release":
true`` with no check left unrun, and the figures of each agreed with
``runs/signoff.csv`` (the ``record`` check): runs 36 and 38 for the bases and
runs 57 to 60 for the changes, on the same final DEFs.

Every figure is that of the runs before it. The bases' final DEFs matched
their checksums, and the changes' final DEFs (``08f01da36b62`` and
``321ed5d5b6cf``) are those of runs 57 to 60. Their 19 views each are those
of runs 57 to 60 byte for byte, but for the dates that the GDS writes into
its library and structure records and the SPEF into its header, and the
SoC-level comparisons of both changes at both grades passed with the same
listed offsets. The integration notes take their figures from this run's
views and sign-off runs of the changes, which name commit ``faf06f7``.

What this run did not cover: ``make signoff`` does not run ``.ci/run``, which
is run on its own, and times at the SoC level only the changes' views, which
are the ones this release ships, not the bases'.
