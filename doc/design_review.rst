Design review
=============

Each serious finding against the plan is listed with the case that showed it,
its fix and the test or run that covers it. R1 to R12 came from the first
review of the plan, S1 to S5 from a second reading, and A1 is the change to
per-element exponents, which was reviewed in the same way. L1 to L3 came from a
review of the SRAM clock spine and of the changes that cut the cell count. P1
to P8 came from the review of the clock gating of release 1.1, made on the
requirements, the specification and the change alone. E1 to E5 came from the
review of the plan for the ECO-ready base of release 1.2, and V1 to V5 from the
review of the ``REVISION`` register change on the requirements, the
specification and the change alone, before its RTL landed. T1 to T3 came from
the review of the plan for the first metal-only change (metal revision 1, the
``STALL`` flag), and M1 to M6 from the review of its RTL patch on the
requirements, the interface and the patch alone, before the patch landed. G1
to G4 came from the review of the plan for the 1 GHz grade of release 1.3,
signed off at 1 GHz and 850 MHz on one layout, D1 to D4 from the review of
the plan for the derivative of release 1.4 in a 2:1 outline, and C1 to C4
from the review of the plan for metal revision 1 of both outlines, the clip
flag of release 1.4.1. A covering run
marked planned does not exist yet. Every testbench run named here
passes on the RTL, and the sign-off checks named are run with the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 26 26 6 22 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - Apply at three lanes took 2,048 cycles a segment, not 1,408.
     - With one accumulator a lane, beam 3 ran on one lane after beams 0 to 2,
       so a sample took 16 cycles and a segment 4,184.
     - high
     - The 32 products of a sample run in 11 cycles, with beam 3 split over the
       lanes as channels 0 to 2, 3 to 5 and 6 to 7, and its 40-bit parts added
       exactly before rounding.
     - model schedule (3,472 cycles), ``test=workload`` ``segment_cycles``,
       ``split_carry`` in ``test=extremes``
   * - R2
     - Conjugating an operand of -32768 overflowed.
     - A channel at (0, -32768) conjugates to +32768, which wraps to give
       R00 = -2^37 or saturates to leave R00 short by 2^22.
     - high
     - Conjugation is a flag folded into the multiplier's adders, and no
       operand is ever negated.
     - ``full_scale`` in ``test=extremes``
   * - R3
     - A steering write after a commit landed in the pending set.
     - The host commits set B and writes set C before the next segment start,
       and the swap makes a mix of B and C live.
     - high
     - ``PENDING`` is set by a commit, and ``STEER`` and ``COMMIT`` writes are
       refused with SLVERR while it is set.
     - ``test=registers``
   * - R4
     - Solve-vector exponents were fixed before the largest element existed.
     - With an interferer 40 dB above noise, element 7 of a forward vector is
       8.3 times element 0, which was rounded about 190 cycles earlier, so a
       fixed exponent saturates it. Pivot reciprocals span 6 bits.
     - high
     - Every pivot reciprocal keeps its own exponent, and every solve element
       keeps its own (A1).
     - model (forward elements span 29 exponent steps), ``ill_conditioned``
       in ``test=extremes``
   * - R5
     - Diagonal loading was not latched per segment.
     - A host write between the diagonal passes and normalization changed the
       loading after the exponent was set and saturated every diagonal entry.
     - high
     - ``LOADING`` is taken at segment start and used to the segment's end.
     - ``test=loading``
   * - R6
     - Ports accepted transfers while the logic behind them was in reset.
     - With ``core_rst_n`` low alone the slave kept its readies high, and a
       stream ready registered one cycle after the reset accepted a beat that
       the resetting ingest dropped.
     - high
     - Each reset is carried into the other domain, the AXI4-Lite readies are
       low while either domain is in reset, and each stream ready is gated
       with the registered reset (see also S5).
     - ``test=core_reset``, ``test=cfg_reset``, ``test=both_resets``,
       ``test=crossing_resets`` with handshake assertions
   * - R7
     - No steering set was valid after reset, and a core reset lost host
       settings.
     - Segments before the first commit were solved against unwritten SRAM,
       and a core reset alone cleared the loading and the active bank.
     - high
     - Host-owned registers and bank bits are in ``cfg_clk``, each bank has a
       valid bit, and a segment with no valid bank is dropped and counted in
       ``NO_STEERING``.
     - ``test=no_steering``, ``test=core_reset``
   * - R8
     - Negative pivots and zero quadratic forms reached the reciprocal unit.
     - One source of 30,000 with 40 LSB of noise and no loading gives a pivot
       at or below zero, and an all-zero steering vector a form of 0.
     - high
     - Such a value is replaced by a stated substitute, and ``SUBSTITUTES``
       counts the segment.
     - model (both ``strong_no_loading`` segments substitute),
       ``strong_no_loading``, ``zero_steering`` and ``all_zero`` in
       ``test=extremes``
   * - R9
     - The cell-count limit is 104,000, twice the estimate.
     - The size check allows 1.5 times the setting, so a design of twice the
       planned size would pass.
     - low
     - No change. The setting is a ceiling on synthesis. L stays 3, the lane
       count that uses the register file's six read and three write ports.
       The plan's placed size was corrected at RTL freeze to the built 59,338
       cells, and the placed-cell script holds the layout within 10% of it.
     - trial synthesis and placement cell counts in ``runs/``, the
       specification's *Units*, ``make placed-cells``
   * - R10
     - The two clocks were unrelated for the crossing check, and their trees
       share no path.
     - Every handshake bit counted as an unsynchronized crossing, and hold at
       FF left about 6 ps for mismatch between the trees.
     - high
     - The limits declare the clocks related, the trees are balanced at the
       crossing registers, and the crossing bits are budgeted for hold
       buffers.
     - sign-off ``crossings`` and hold at FF (planned)
   * - R11
     - The SRAMs were derated by 5%, where a typical-only view needs 10%.
     - The ``sdc`` check fails, and the read path is 240 ps, not 218.
     - medium
     - The macro is derated by 10%, and every budget uses 240 ps.
     - sign-off ``sdc`` (passes in the early run of the placed layout) and
       ``slack`` (planned)
   * - R12
     - The steering store's macro has no write mask.
     - A 32-bit host write to the second element of a word overwrites the
       first, and partial strobes fail alike.
     - high
     - Host writes are read-modify-write in the store's controller.
     - ``test=registers``, both elements of a word in turn and partial
       ``wstrb``
   * - S1
     - Segment start had two meanings.
     - Taken as the first beat, segment n latches bank 0, the host commits
       bank 1, and the first beat of segment n+1 swaps the banks while n still
       needs bank 0 for about 1,566 cycles. The host rewrites bank 0 and n is
       solved against a half-written set.
     - high
     - Segment start is the first cycle of the covariance phase for the swap,
       the loading and the valid check, so a commit made while n fills applies
       to n.
     - ``test=registers`` commit during fill
   * - S2
     - A core reset alone could select a half-written or never-valid bank.
     - With the active bit in ``core_clk``, a core reset returns it to bank 0
       while ``VALID0`` stays set and the host is writing bank 0.
     - high
     - The active bit is a ``cfg_clk`` register updated with ``PENDING``, and
       writes to the bank that a running segment took are refused.
     - ``test=core_reset``, ``test=cfg_reset``
   * - S3
     - The skew between the two clock pins was not budgeted.
     - With 200 ps of unshared SoC tree to each pin, 5% OCV gives 20 ps of
       arrival difference, and a crossing path repaired to zero hold slack at
       FF misses by 12 ps in silicon.
     - high
     - The integration notes limit the arrival difference to 10 ps, and the
       constraints add it to the crossing uncertainty (45 ps setup, 18 ps
       hold).
     - sign-off ``slack`` at FF with the crossing uncertainty (run record *Hold
       margin and final sign-off*), SoC clock check of the arrival difference
   * - S4
     - Data-dependent rescales exceeded the segment cycle limit.
     - Uncorrelated channels whose amplitude doubles from channel 0 to 7 force
       seven rescales in back substitution, which add at least 56 cycles and
       give 3,565 cycles against 3,544.
     - high
     - No rescale (A1).
     - model schedule (3,472 cycles for every segment), ``rising_power`` in
       ``test=extremes`` and ``test=workload`` ``segment_cycles``
   * - S5
     - AXI4-Lite accepted a transfer while the core logic was in reset.
     - The entry register captures the reset at edge 1, the core logic is
       reset at edge 2, and the carried copy lowers the readies only after
       edge 2, so a transfer at edge 2 is accepted.
     - high
     - The core logic reset is delayed to edge 4, after the carried copy has
       lowered the readies, and the readies stay low until it ends. The
       minimum reset length covers the delay.
     - ``test=core_reset``, ``test=crossing_resets`` in each cycle of a
       transfer
   * - A1
     - Solve vectors keep an exponent per element, aligned in the lane, in
       place of running exponents with rescales.
     - Removes S4. New hazards: a small old element shifted against a large
       running exponent loses its low bits (alignment reaches 58 in
       ``ill_conditioned``), an accumulation cannot start until every
       exponent it uses is known, and the exponent fields must hold the
       spread.
     - medium
     - The loss is at most one LSB of the accumulation a term, as a rescale
       would give. The wait is counted in the schedule, and the model stops on
       an exponent outside 12 bits (largest seen -128 to 130).
     - model self-test (weights within 2^-7 of floating point), model range
       report, ``ill_conditioned``, ``rising_power`` and
       ``strong_no_loading`` in ``test=extremes``
   * - L1
     - The apply phase reads each sample vector once and takes its channels
       from the idle macros' outputs for 11 cycles, so the beams rest on the
       macro holding its read data, which no view states.
     - A macro model that drives its outputs unknown while its chip enable is
       low gives unknown terms in 10 of the 11 apply cycles of every sample,
       and every beam is corrupted. The covariance phase, which reads every
       cycle, is not affected.
     - medium
     - Output hold is stated as a requirement on the macro in the
       specification (Memories) and the integration notes, since single-port
       SRAMs usually hold their outputs. Keeping the read enabled for the 11
       cycles would remove the need, but changes the frozen RTL.
     - ``test=workload`` and ``test=backpressure`` with the project's macro
       model, which holds its outputs. No run uses a macro that does not.
   * - L2
     - A 40 ps SRAM clock lead alone does not show the macros' input hold,
       and nothing bounds the lead from above.
     - With about 14 ps of derate on the unshared clock paths at FF, a plain
       flip-flop's 28 to 36 ps clock to output gives 53 to 60 ps against the
       63 ps that hold needs. A lead above about 160 ps fails hold from the
       macro outputs at FF.
     - low
     - The specification gives the inequality with the derate (section SRAM
       paths). The drivers are scan flip-flops with an inverter (about 45 ps),
       and the built leads are 54.6 to 124 ps.
     - sign-off ``slack``, hold at FF at the macro pins and from the macro
       outputs (run record *Hold margin and final sign-off*)
   * - L3
     - Lane stage c+1 only holds the operands, 66 flip-flops a lane, and keeps
       the result latency at 8 where 7 might do.
     - Booth selection and the reduction fit in stage c+2, and the file read
       has about 530 ps to spare, so the operand register could feed the
       multiplier directly and save about 34 cycles a segment.
     - low
     - None. The segment already meets its limit with 72 cycles to spare, and
       a latency of 7 changes the schedule of the model and the frozen RTL.
     - ``test=workload`` ``segment_cycles`` (3,472)
   * - P1
     - The steering store's SRAM clock gate takes part of its enable from a
       ``cfg_clk`` register.
     - ``host_request`` in host control reaches the gate's enable through the
       store's abort and host slot logic, and the gate's clock runs about
       120 ps ahead of the core flip-flops, which no crossing budget covers.
     - medium
     - None in the RTL. The clocks are related and timed together, as for the
       chip enable before, and the gate's enable check is timed with the
       early clock. On the layout of run 20 the worst setup into any SRAM gate
       enable at SS is +339 ps (the steering store's, from the sequencer) and
       hold at FF +159 ps.
     - sign-off ``crossings`` and ``slack`` (setup at SS, hold at FF, gating
       checks included), runs 20 and 21
   * - P2
     - The sample beat register's gate enable comes straight from
       ``s_axis_tvalid``, and the host write data gate from
       ``s_axil_wvalid``.
     - The port's 470 ps input budget was set for a register at the pin, and
       one gate clocks 257 flip-flops along the north edge, so its clock
       leads them by that subtree's insertion delay.
     - medium
     - None. The path from the port to the gate is timed under the port
       budget. On the layout of run 20 it has +399 ps at SS, and the host
       write gate +846 ps in ``cfg_clk``.
     - sign-off ``slack`` and ``sdc`` (port budgets), runs 20 and 21
   * - P3
     - The specification's SRAM clock plan had no gate in the macro's clock
       path.
     - A gate between the spine and the 25 fF clock pin adds its delay to the
       macro clock, and the east pair's 55 ps lead of release 1.0 would fall
       under the 40 ps that hold at the macro inputs needs.
     - medium
     - Each gate stands where the macro's driver stood, sized by trial for the
       lead, and the spine starts ahead of the root buffer. The lead is
       measured at the macro pin, after the gate (*Clock structure*, *SRAM
       paths*). The least lead of run 20 is 78.4 ps in the flow's final
       report and 44.7 ps in the stand-alone clock report.
     - the flow's SRAM lead check in the final stage, ``make clock-report``,
       sign-off hold at FF (+11.1 ps in run 20)
   * - P4
     - The specification understated how long a stopped macro must hold its
       read data.
     - Apply sample 0 is read when the covariance passes end and first used
       about 516 cycles later, and while ``m_axis_tready`` is low the wait has
       no bound.
     - low
     - The specification (*Memories*) and the integration notes require the
       macro to hold its outputs statically for any time with its clock
       stopped.
     - ``test=backpressure`` with the project's macro model, which holds its
       outputs (L1)
   * - P5
     - The pair reads of a grouped pass order were given as 20.
     - The best grouping of the 36 entries into 12 passes of three needs 23.
     - low
     - Corrected in *Memories*.
     - none (a count)
   * - P6
     - Many new gates can be held open with no effect at any port.
     - An SRAM gate, the pair mask, the crossbar and lane stage gates, the
       reciprocal stages and the solve engine's held copy change only power
       when forced open, so a mutant there can only be caught by a proof.
     - low
     - None. The mutation check replaces such a mutant when its proof shows
       no change at the outputs, and the draw of run 20 had no new survivor
       (30 of 30, control 19 of 20, the one survivor that of release 1.0).
       A macro model that drives unknown read data on a clock edge without
       chip enable would catch an SRAM gate held open, and was not built.
     - sign-off ``mutants``, runs 20 and 21
   * - P7
     - Three assertions could fire on a random power-up state before the
       first core reset.
     - The register file's write-collision check fired 3 ns into
       ``test=core_reset`` from random state, and the exponent table's
       single-update and the sample buffer's read-write checks see the same
       arbitrary state.
     - low
     - Each waits for the first core reset, as the sequencer's do.
     - the reset tests from random state (``test=core_reset``,
       ``test=cfg_reset``, ``test=both_resets``, ``test=crossing_resets``)
   * - P8
     - The multiplier's held-stage gated clock was an implicit net.
     - It compiled only while the default net type is a wire.
     - low
     - Declared.
     - sign-off ``design``
   * - E1
     - The revision's tie pairs did not survive synthesis.
     - The opposite tie of a bit has an open output, so synthesis removes it,
       and a constant passes through a wrapper into the read multiplexer. The
       register still reads its value, so the bench, equivalence and LVS pass,
       and the loss shows only at the first metal revision.
     - high
     - The live tie and its net carry ``keep`` and ``dont_touch``, the layout
       creates the opposite tie beside it with the spares, and a check on both
       netlists finds every bit read from its own tie with its twin near.
       With the project's synthesis settings the instantiated ties survived
       even without the keeps; under a setting that rebuilds library cells
       they were folded away, and the check failed on that netlist.
     - ``make revision-ties`` on the synthesized netlist and the placed (CI)
       and final (``make signoff``) layouts, runs 24 and 25
   * - E2
     - The spare flip-flops broke scan in every form the plan allowed.
     - The stitch traces each flop's clock to a port and stops on a tied
       clock, the floorplan check fails a flop on no chain, and a chained
       spare with SE tied loads its D in every shift cycle.
     - high
     - Spare ``SDFHx1`` cells are created before the stitch as clock-tree
       sinks, with SE on ``scan_en``, SI and QN stitched, only D tied, and
       ``dont_touch`` after the tree (*Spare cells*).
     - ``make scan-shift`` through all 16 chains, which hold the spare flops,
       and ``make check-floorplan``, runs 24 and 25
   * - E3
     - No spare flip-flop could serve a fix in the ``cfg_clk`` domain.
     - Host control holds 221 ``cfg_clk`` flip-flops. Moving a ``core_clk``
       spare there changes both trees and puts two domains on one chain.
     - medium
     - A few ``cfg_clk`` spares stand near host control on its chain, and the
       spare check reports flip-flops by domain.
     - ``make check-spares``, runs 24 and 25
   * - E4
     - The SRAM lead check and the handed-off figure came from different
       extractions.
     - The integration notes took 78.4 ps from the final stage while the
       stand-alone report read 44.7 ps on the same layout, so a production
       macro whose hold needs 68 to 101 ps passes on one and fails on the
       other.
     - medium
     - The stand-alone clock report extracts as sign-off does, and its SPEF of
       run 21 equals sign-off's byte for byte below the header. The check and
       every document now take the lead from it. Release 1.0 was released
       with 31.3 ps on that extraction, against the required 40 ps.
     - ``make clock-report`` as one of ``make signoff``'s checks, 47.8 ps
       in runs 24 and 25
   * - E5
     - The ECO base was not the released layout.
     - The layout ran min(6, THREADS) threads and make defaults to 4, so
       ``make signoff`` with its defaults laid out another database than the
       release run's.
     - high
     - The layout's thread count is fixed at six in its settings. The release
       names its final DEF's SHA-256 as the base, shows a rebuild with make's
       defaults giving the same checksum, and ``make eco-base`` stops an ECO
       build on a mismatch.
     - runs 23 to 26 wrote one final DEF, run 26 with make's defaults;
       ``make eco-base`` (release record)
   * - V1
     - The fixed thread count was not fixed.
     - The layout tool lowers the count to the CPUs that the process may use
       with only an informational message. Under a four-CPU affinity a stage
       ran on four threads, so a rebuild on a smaller host gives another base
       without notice.
     - high
     - Each stage reads the count back and stops if it is not six. The base
       checksum also stops an ECO build when a different kit or tool version
       gives another database.
     - a floorplan stage under a four-CPU affinity stopped with an error
       (commit ``a850f57``), ``make eco-base``
   * - V2
     - Nothing but the planned check could see a folded tie.
     - The bench reads 0x00001200 either way, equivalence proves a constant
       equal to a constant whatever cell drives it, and mutants act on the RTL
       only, while after the freeze no layout step could be added.
     - high
     - The opposite ties, the spares and the check land with the register
       and are in the release run. The check runs in CI on the synthesized
       and placed netlists and in ``make signoff`` on the final one.
     - ``make revision-ties``, runs 24 and 25
   * - V3
     - The keep attributes do not reach the layout.
     - The synthesized netlist carries no attributes, and a tie repair before
       global placement, as a stock flow runs it at the floorplan, renamed
       and duplicated the ties, so the twins could not be found by name.
     - low
     - The flow runs no tie repair, and the floorplan stage sets
       ``dont_touch`` on the eight ties and their nets as soon as it reads the
       netlist. The check requires exactly one tie a bit, found by its RTL
       name.
     - ``make revision-ties`` on the placed layout in CI
   * - V4
     - The change carried no test of ``REVISION``.
     - A mutant that turns the register's word address into another one's, or
       changes a bit of the base release, is seen only by a read of 0x03C.
     - medium
     - The registers run reads ``REVISION`` and checks every bit, writes it
       with full, partial and empty strobes and an address with bits 1:0 set
       and expects SLVERR and no change, and the reset runs read it back after
       each reset and in the first cycle after it ends.
     - ``test=registers``, ``test=core_reset``, ``test=cfg_reset``,
       ``test=both_resets``, ``test=crossing_resets``; on the design without
       the register the first four failed
   * - V5
     - The documents had not been updated.
     - The integration notes still presented release 1.1, the specification
       did not name ``tie_cell`` or plan the spares, and *Verification* listed
       neither the register's test nor the check.
     - low
     - The specification (*Units*, *Host control*, *Spare cells*, *Scan*,
       *Cell budgets*, *Verification*, *Metal-only changes*), the interface
       and the integration notes were renewed from the release run.
     - none (documents)
   * - T1
     - The workload run can never read ``STALL`` as 0.
     - Its segments are sent back to back so that the period is exactly
       3,472 cycles, so the second segment's beat 0 waits about 3,200 cycles
       with ``ENABLE`` set while both banks are taken. A correct flag sets,
       and a check that it stays 0 could not fail on release 1.2, where bit 6
       is always 0.
     - high
     - The workload run expects 1. A new run at the front-end's rate (128
       beats every 5,440 cycles, sink ready) expects 0 throughout, and the
       checks that the flag stays 0 were seen to fail on wrong RTL patches
       kept in ``eco/rev1/probes``.
     - ``test=workload``, ``test=front_end``, ``make eco-probes``
   * - T2
     - A set rule on ``s_axis_tready`` low flags stalls that are not there
       and hides one that is.
     - After a core reset alone in a live stream ready leaves reset low, at a
       segment's close ready drops for a cycle while the other bank may have
       room, and after a configuration reset alone ``ENABLE`` set again behind
       a segment that holds both banks would be taken for start-up.
     - high
     - The flag reads the banks: it is set on a beat offered while
       ``ENABLE`` is set and the bank being filled is full. The runs cover a
       core reset alone in a stream at the front-end's rate with a beat in
       the first cycle after it, and ``ENABLE`` rewritten after a
       configuration reset alone in mid-stall.
     - ``test=front_end``, ``test=core_reset``, ``test=cfg_reset``; the
       probe that sets the flag from ready fails four runs
   * - T3
     - An incremental route would not route only the touched nets.
     - The router moves neighbouring wires and clock trunks on a routed
       database even where they are fixed or dont_touch, and the new long net
       runs beside the ``core_clk`` trunk and the SRAM spine, whose lead and
       hold margin are small. ``[frozen] clock_tree`` checks cells, places and
       sinks, not wires.
     - high
     - A scratch session from the change's DEF holds every untouched net as
       special wiring with its own shapes, routes the 29 touched nets on M1
       to M5, and their wiring is spliced into the DEF. A project script
       compares the wiring of every net with the base's and fails on a clock
       net or an untouched one, and a goal holds ``nets_rerouted`` to 29.
     - ``make compare-wiring`` in ``make eco-checks``, goal
       ``nets_rerouted``, ``[frozen] layers`` M6, M7, V5 and V6
   * - M1
     - The ready rule stood in two versions.
     - *Sample stream* said ready is high whenever a bank is free and
       ``ENABLE`` set, while the text on ``STALL`` listed cycles where it is
       low with a bank free, so a testbench written from the first fails in
       those cycles.
     - low
     - *Sample stream* gives the ready rule once, with the cycle of each drop,
       and the text on ``STALL`` refers to it.
     - none (document)
   * - M2
     - "At the close of a segment while the other bank is taken" had two
       readings a cycle apart.
     - With segments back to back, the edge after beat 127 is either exempt
       as a one-cycle drop or the first edge of the stall, and a read loaded
       there returns 0 or 1.
     - low
     - The interface names the edges: the bank being filled is full, as an
       edge samples it, from the second edge after the one that takes beat
       127 through the edge after which ready rises again.
     - ``tb/stall_check.sv`` in every run of ``make bench-assertions``, which
       holds the flag to the rule at every edge; ``make stall-probes`` shows it
       failing on a flag set an edge late and on a full-bank view kept through
       a core reset
   * - M3
     - The full-bank rule did not cover a dropped segment.
     - A beat 127 without ``tlast``, or a segment dropped for want of a
       valid steering bank, left it open whether the bank is full and when
       it frees.
     - low
     - Only a complete segment fills a bank, a dropped one leaves its bank as
       it was, and a segment dropped for want of steering frees its bank
       within five cycles of its start.
     - ``test=no_steering`` reads 0 at its end
   * - M4
     - The text said the flag changes only out of reset, but a core reset
       clears it.
     - The core reset clears ``STALL`` at the first edge of the core logic's
       reset, which the sentence forbade, and the bit table left the core
       reset out.
     - low
     - The rule applies out of reset, the core reset's clear is stated
       apart, and the bit table names both clears.
     - ``test=core_reset``, ``test=both_resets``
   * - M5
     - The read's sampling edge was not tied to a port event.
     - "A read loaded at the edge that sets the flag returns the old value"
       could not be placed by a testbench.
     - low
     - Register read data is loaded at the ``cfg_clk`` edge at which
       ``s_axil_rvalid`` rises.
     - none (document)
   * - M6
     - Clearing the flag costs the front-end a wait that the flag does not
       record.
     - ``ENABLE`` written 0 and then 1 holds ready low for at least three
       cycles, and a beat offered then waits with the bank being filled free.
     - low
     - Documented in the interface. A clear of its own would need more logic
       than the change allows, and the flag is meant to be read and cleared
       rarely.
     - none (document)
   * - G1
     - The 850 MHz sign-off would run its workload at 1 GHz.
     - The bench, the gate simulation and the power run take their clock from
       the design description, which names 1.0 ns for the fast grade, while
       the power check needs the SDC's period within 1%. A standard grade
       given its period through the mode's SDC variables alone would fail
       the power check and never measure its 52 mW.
     - high
     - The standard grade has a design description of its own
       (``design_850.json``, the same files with clocks at 1.1764 and 2.3529
       ns) beside its SDC at the same periods (``CORE_PERIOD`` = 1176.4 in the
       mode's variables), in ``signoff/turin_mvdr_850.toml``.
     - ``signoff/turin_mvdr_850.toml``: ``bench``, ``gatesim``, ``power``
       and goals ``period_ns`` and ``power_mw`` at 850 MHz, run 34 and the
       release run
   * - G2
     - The lock froze the cycle counts that the plan's fallback would change.
     - A stage more in the reciprocal unit (10 cycles, 12 times on the
       serialized factor chain) gives a segment of about 3,484 cycles, within
       3,544, but the locked testbench fails every workload run on
       ``SEGMENT_CYCLES`` 3,472. In the lane no stage can be added, since a
       read in cycle c must give a result readable by c + 7, and the locked
       bound check ties ``mvdr_core`` signals within one cycle.
     - high
     - The package's exact-timing constants change only together with a
       reviewed change of the interface's cycle figures, each listed with its
       reason, and lane paths are retimed only within their window. Release
       1.3 met 1 GHz with no RTL retimed, so no constant and no cycle figure
       changed.
     - ``test=workload`` ``segment_cycles`` 3,472 and the bound assertions of
       ``tb/beam_load_check.sv`` at 1 GHz, run 34 and the release run
   * - G3
     - A shorter clock tree gains little setup and breaks the SRAM clock lead.
     - The 5% derate on the unshared branches is worth about 10 ps of the
       114.7 ps needed, and the SRAM clock spine starts ahead of the tree's
       root, so each picosecond taken off the flip-flops' insertion comes off
       the lead (47.8 ps against at least 40 ps at FF) and off the macros'
       input hold.
     - medium
     - The tree is not a setup lever, and the lead is judged at the same stage
       as the slack. The 1 GHz layout's tree reached the sample macros'
       drivers 14 ps sooner than release 1.2's, and the lead of the farthest
       pair fell to 38.2 ps (run 33). The spine's repeaters and gates were
       made slvt, which gave 52.4 ps (run 34).
     - ``make clock-report`` on sign-off's extraction in every layout run and
       the release run, runs 33 and 34
   * - G4
     - The fast grade's power goal scaled the fixed SRAM share.
     - The 52 mW budget is 30 mW for the ten SRAMs, independent of the clock,
       and 22 mW for the rest. At the same energy per segment the 1 GHz bound
       is 30 + 22 x 1000/850 = 55.9 mW, not 61 mW.
     - low
     - The goal is 56 mW, derived in the record of release 1.3 and in
       ``signoff/turin_mvdr.toml``.
     - goal ``power_mw`` in ``signoff/turin_mvdr.toml``, run 34 and the
       release run
   * - D1
     - The derivative's planned macro arrangement could not be built.
     - The plan turned the macros by 90 degrees for a column of four pairs
       165.6 um tall. A turned macro's M4 supply bars run parallel to the
       core's vertical M5 straps and never connect, so the grid check fails,
       and its pin edge faces north or south, which the floorplan check
       rejects. In R0 and MY a pair's channel runs north to south, open only
       at its ends, so no channel faces the west-edge sample pins.
     - high
     - The macros stay in R0 and MY, in a column of four pairs
       4 x 21.6 + 3 x 2.16 = 92.9 um tall, which fits the core's height. The
       sample bits reach each pair's channel over its western macro on M6
       (about 300 free tracks for 66 nets), and each pair's 64 pins lie within
       its own rows of the west edge (*Specification*, section Floorplan).
     - ``make OUTLINE=2to1 check-floorplan`` with its sample-pin rule (passes
       from run 37 on, fails on a pin moved into another pair's rows or a
       store turned to MX), sign-off ``grid`` and ``macros`` (pass in runs
       37, 38 and the release run 39)
   * - D2
     - The fallback for a missed 1 GHz could not be released.
     - With ``--release`` a pending row counts as failed, and ``make signoff``
       passed one flag to every configuration. A derivative that ended at,
       for example, -15 ps at 1 GHz would fail the whole release run, the 5:1
       block's included, and no configuration existed for a frequency between
       the two grades.
     - high
     - ``make signoff`` takes the flag for each configuration. In that case
       the derivative's 1 GHz configuration runs without ``--release`` and
       reports SIGNOFF OPEN with its row, and the README says which grade is
       not signed off. A frequency between the grades is claimed only through
       a further configuration at that period that passes with
       ``--release``.
     - ``SIGNOFF_FLAGS_<configuration>`` in ``make signoff``: with
       ``SIGNOFF_FLAGS=--release SIGNOFF_FLAGS_turin_mvdr_2to1=`` the
       derivative's 1 GHz configuration gets no flag and the other three
       ``--release``. The release run 39 needed no fallback, since all four
       configurations passed with ``--release``.
   * - D3
     - One metal revision sequence across both outlines misleads software.
     - Both bases read 0x00001300. With a fix on the 5:1 block as metal
       revision 1 and one on the derivative as revision 2, software that
       enables a feature from a value on, as it reads ``STALL`` from
       0x00001201 on, takes the derivative to hold the 5:1 block's fix.
     - medium
     - Each outline counts its metal revisions from 0, ``REVISION`` orders the
       changes of one outline only, and each SoC carries one outline. The
       derivative's final DEF has its own base checksum
       (``eco/base_2to1.sha256``).
     - ``make OUTLINE=2to1 eco-base`` against ``eco/base_2to1.sha256`` (run
       38 and the release run 39), the integration notes (section
       Derivative in the 2:1 outline) and the specification's *Metal-only
       changes*
   * - D4
     - The 5:1 block's byte identity would first be found wrong in the
       release run.
     - CI placed the 5:1 layout but recorded no checksum, while the
       clock-tree stage was generalized for both outlines. An insertion in
       another order renames the spine's buffers, and the final DEF no longer
       equals release 1.3's, which only the release run of about 100 minutes
       would show.
     - low
     - The SHA-256 of the 5:1 block's placed DEF is committed and CI compares
       the placed DEF with it. ``make eco-base`` runs before any change of the
       flow lands.
     - ``make placed-base`` in CI against ``eco/placed.sha256`` (passes at
       ``8319cc2``, and failed on a copy whose 5:1 settings moved the sample
       row by one site), ``make eco-base`` in the release run 39
   * - C1
     - The clip rule could not be built at 0x8000, and its edges went
       untested.
     - The rounding register keeps, per part, the range flags, guard, sticky
       and the low 16 bits of the quotient. With a shift of 2, accumulators
       of -131,073 (rounds to -32,768) and -393,217 (rounds to -98,304) are
       registered alike, so a rule on the rounded value needs the shifter's
       upper bits. 131,070 rounds from 32,767 to 32,768 with neither range
       flag set. No locked vector gives 0x7FFF, and every clipped part of
       ``full_scale`` lies below -32,768.
     - high
     - The rule is written in the register's terms (above, or below, or
       quotient 0x7FFF with the guard bit) in the interface and arithmetic
       documents and the model. The model makes edge cases
       (``round_up_clip``, ``near_min_clip``, ``exact_limits``), and a
       wrong patch drops the round-up term.
     - the ``extremes`` run of the patched testbench, which plays the three
       edge cases and ``last_beam_clip``, and ``make eco-probes``
       (``clipped_without_round_up`` fails ``core_reset``, ``cfg_reset``,
       ``both_resets`` and ``extremes``), the runs beside the sign-off of
       each change (runs 40 to 43) and in the release run 44
   * - C2
     - The SoC-level view check could not agree with sign-off.
     - The port budgets hold against the block's mean clock arrival and the
       Liberty arcs include the insertion delay. Registers at the top with an
       ideal clock launch and capture 348.7 ps (SS) and 220.6 ps (FF) early
       on the 5:1 block, about a hundred times the 2 ps allowed.
     - high
     - The top's registers take each clock's mean insertion delay at the
       corner as latency, and the ports are driven and loaded as the limits
       do. No model's latency or arc is removed. The remaining differences,
       up to 28.8 ps, come from sign-off's reference register, whose late and
       early arrivals lie on either side of the mean, and each is listed with
       its reason in ``scripts/soc_expected.toml``.
     - ``make soc-timing`` on each change's views at both grades,
       ``make soc-timing-probes``, which fails on a model with a 5 ps late
       arc and on one without a pin, and ``make eco-soc-reference``, which
       reads both arrivals of the reference registers at each corner
   * - C3
     - A clear held while ``ENABLE`` is clear loses clips in draining
       segments.
     - ``ENABLE`` gates only the input's ready and ``STALL``. A segment sent
       before the host writes ``CONTROL`` 0 is rounded 2,080 to 3,470 cycles
       later with ``ENABLE`` clear, and a clip there would be cleared at once,
       as would one in a segment that a configuration reset alone lets
       finish.
     - high
     - A set has priority, and the clear acts only at the edge that samples
       ``ENABLE`` falling, which takes a spare flip-flop for the sampled
       ``ENABLE`` and two gates.
     - the ``extremes`` run (``near_min_clip`` drained with ``ENABLE``
       clear), the ``cfg_reset`` run (a segment that the reset lets finish),
       and the wrong patch ``clipped_held_clear_while_disabled``, which fails
       both
   * - C4
     - A probe that differs only inside a reset can't be caught.
     - A probe that clears the flag at once on a configuration reset differs
       from the right design only while the slave's readies are low, and the
       bench can't see inside the design.
     - low
     - The wrong patch ``clipped_kept_by_cfg_reset`` keeps the flag through a
       configuration reset alone, and a run reads 0 after such a reset with
       ``ENABLE`` set and no clip behind it. A probe counts as caught only
       where the sign-off command's ``design`` check passes and ``bench``
       fails.
     - the ``cfg_reset`` run and ``make eco-probes``
