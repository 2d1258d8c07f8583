Specification
=============

``turin_mvdr`` is one flat ASAP7 hard macro that nulls interference across
the eight receive channels of a radar front-end. Release 1.3 is built for a
``core_clk`` of 1 GHz, and the same layout is also signed off at 850 MHz, the
standard grade. Release 1.4 adds a derivative for a second SoC, the same
netlist laid out in a 2:1 outline and signed off at both grades (section
Floorplan). Every segment of 128 sample vectors is written into one half
of a ping-pong sample buffer while the other half is processed. For the
segment being processed, the MAC lanes accumulate the 36 entries of the 8 x 8
complex covariance from the buffer. The entries are loaded on the diagonal,
normalized to 16-bit mantissas under one exponent and written into a
multi-port register file, where the matrix is Cholesky-factored in place.
The four steering vectors are solved against the factor, and the four weight
vectors are applied to the same segment to give four beams.

The bit-exact arithmetic is fixed in the chapter *Arithmetic*, and the ports,
registers and resets in the chapter *Interface*. This chapter gives the
structure that implements them, its schedule and its physical plan. The lane
count L is the sizing parameter. The block is built at L = 3, and every figure
below is for L = 3 unless it says otherwise. Every cycle count is the same at
both grades.

Data flow
---------

#. The sample ingest registers each beat at the north pins, checks the framing
   and writes the beat into the filling bank of the sample buffer.
#. At segment start the sequencer takes the other bank, the active steering
   bank, its valid bit, the commit count and ``LOADING``.
#. Twelve covariance passes read the 128 sample vectors of the bank. The
   channel crossbar gives each lane its two channels, and each lane
   accumulates one entry a pass, exactly in 40 bits a part.
#. The raw entries go to the covariance store. Once the diagonal passes are
   done, the normalizer adds the loading, sets the matrix exponent and writes
   every entry into the register file as a Q15 word. The 32 steering elements
   are copied from the steering store into the file in the same phase.
#. The lanes factor the matrix, solve the four vectors forward and back, and
   scale the four weight vectors, with the reciprocal unit giving each pivot's
   reciprocal square root and each quadratic form's reciprocal.
#. The weights are written into the steering store's weight bank for the host
   and applied to the 128 samples of the segment. The beam output adds the
   parts of the split beam, rounds, saturates and sends one beat of four beams
   a sample south through a four-beat FIFO.

Units
-----

Every unit is one module in ``rtl/``. Internal resets are synchronous and
active high, and every SRAM, clock gate and kept tie cell sits behind its
wrapper (``sram_128x64``, ``clock_gate`` and ``tie_cell``). L is 3, because the register file has the
six read and three write ports that three lanes use as 2L and L.

The cells of each unit are those of the frozen RTL (``fe1659e``) in a
synthesis that keeps every module's border (``make unit-cells``), without the
inverters that the flip-flops' inverted outputs need, which are counted on a
row of their own. The plan's first estimates stand beside them.

=====================  =====================  ==========================================  ========  ========
unit                   module                 contents                                    cells     estimate
=====================  =====================  ==========================================  ========  ========
top                    ``turin_mvdr``         ports as in *Interface*, unit connections   19
reset control          ``reset_ctrl``         entry registers, core reset delay,          10
                                              carried resets
host control           ``host_ctrl``          AXI4-Lite slave, host-owned registers and   813       2,000
                                              bank bits in ``cfg_clk``, store request
                                              handshake
steering store         ``steering_store``     one SRAM, host read-modify-write,           422       500
                                              sequencer port
sample ingest          ``sample_ingest``      beat register at the north pins, bank and   482       1,500
                                              address counters, framing check
sample buffer          ``sample_buffer``      eight SRAMs in two banks, registered read   317       500
                                              request
channel crossbar       ``channel_crossbar``   2L registered 32-bit outputs from any       1,035     2,500
                                              channel
MAC lanes              ``mac_lane``           operand registers, multiplier, align,       16,093    18,500
                                              40-bit accumulators, write-back (L
                                              instances)
register file          ``register_file``      72 x 32 bits in flip-flops, 2L read and L   13,445    16,000
                                              write ports, one clock gate per entry
reciprocal unit        ``recip_unit``         table seed and two Newton steps,            2,721     3,000
                                              pipelined
sequencer              ``mvdr_core`` and      phase control, lane issue                   2,030     2,500
                       ``sequencer``
solve engine           ``solve_engine``       factor and solve jobs, scoreboard,          7,310
                                              exponent table
covariance store       ``covariance_store``   one SRAM, holding registers for a pass      1,230     500
normalizer             ``normalizer``         loading, matrix exponent, rounding to Q15   957
beam output            ``beam_output``        split-beam sum, rounding, four-beat FIFO    3,648     2,000
flip-flop outputs                             inverters on the flip-flops' QN outputs     7,243
test and repair                               scan, clock tree, hold and repair buffers             3,000
=====================  =====================  ==========================================  ========  ========

The units add to 57,775 cells, against the first estimate of about 52,500.
Where a unit departs from its estimate by about 1,000 cells or more, the reason
is:

- The solve engine (7,310 cells) was part of the sequencer's estimate. It holds
  the exponent table (4,500 cells), in which every solve element, pivot
  reciprocal and quadratic form keeps its own 12-bit exponent with running
  maxima, so that no element is ever rescaled and the schedule does not depend
  on the data (see *No data-dependent cycles*), and the scoreboard and job
  queue of the factor and solve.
- The beam output (3,648) rounds four 40-bit beams a beat, each with its own
  weight exponent, and holds the split beam's three parts and the four-beat
  FIFO, which the estimate of 2,000 left out.
- The covariance store (1,230) holds the L raw 40-bit results of a pass in
  both components while the SRAM takes one word a cycle.
- The normalizer (957) had no estimate. It adds the loading, finds the matrix
  exponent and rounds each entry to Q15 on its way into the file.
- The lanes (16,093), the register file (13,445), the crossbar (1,035), the
  host control (813) and the sample ingest (482) came out under their
  estimates.
- The ASAP7 flip-flops and their scan twins have only an inverted output
  (QN), so 7,243 inverters restore the true value where no logic can absorb
  the inversion. The estimates counted none.

The placed count follows from these units as shown below (run 16 of
``runs/runs.rst``). The placed count is the plan from RTL freeze on, held to
within 10% by ``make placed-cells``. It is 14.1% over the first estimate of
52,000 placed cells, which is the size that the requirements give, so the block
misses that target at the three lanes that the register file's ports require.

==============================================================  ========
step                                                            cells
==============================================================  ========
units with their borders kept, the table above                  57,775
optimized across the borders                                    -2,150
flat synthesis (``make synth``)                                 55,625
repair buffers and inverters of timing-driven placement         +3,893
buffers and inverters of the netlist that placement removed     -180
placed cells, taps and macros aside                             59,338
==============================================================  ========

The scan swap replaces each flip-flop by its scan twin and adds no cell. The clock tree and hold repair add about 4,600 cells after placement (63,962
after routing in run 16), which the test and repair estimate of 3,000 was
meant to cover.

MAC lane
~~~~~~~~

A lane takes one term a cycle and accumulates back to back, so a new
accumulation may start in the cycle after the last term of the previous one.
Its pipeline is fixed, counted from the issue cycle c in which the file read
address is presented.

=====  ===========================================================================
cycle  stage
=====  ===========================================================================
c      file read or crossbar output into the operand registers
c+1    operands and signs held in the multiplier
c+2    radix-4 Booth partial products, with the conjugation and the sign applied
       to the Booth digits, reduced to two rows
c+3    carry-propagate add
c+4    arithmetic right shift by the alignment E - t (clamped to 40)
c+5    accumulate into 40 bits a part, cleared by the first term
c+6    normalizing or fixed shift S (clamped to -17 to 41), round to nearest
       even and saturate into the write register
c+7    write register and raw result presented to the file and beam output
=====  ===========================================================================

The file captures the write at the end of c+7, so a read presented in c+8
returns the result. This is the latency of 8 that the schedule assumes, and the
lane carries an assertion that a write-back never lands later. No operand is
negated anywhere, so an operand of -32768 is multiplied exactly. The raw 40-bit
result goes to the beam output in the same cycle as a write-back would.

Register file
~~~~~~~~~~~~~

The file holds 72 entries of 32 bits ({im, re}) in flip-flops, with no reset.
Each lane has two read ports, registered in its operand registers, and one
write port. Where two ports write one entry in one cycle the lowest-numbered
port wins. The sequencer never issues such a pair, and an assertion flags it.

=========  ========================================================================
entries    contents
=========  ========================================================================
0 to 35    lower triangle of the matrix, column by column, factored in place
36 to 67   solve vector b, element i at 36 + 8b + i (steering, forward, back,
           weights in turn)
68 to 71   quadratic form b, then its reciprocal
=========  ========================================================================

Each diagonal entry holds its pivot, then the pivot's reciprocal square root
with rm_j in the real half and re_j in the imaginary half. The exponent of
every other float lives in the sequencer's exponent table, one 12-bit field an
entry, written from the lane's normalizing shift as the write lands.

Reciprocal unit
~~~~~~~~~~~~~~~

The unit is fully pipelined and gives its result exactly 10 cycles after it
starts. It takes its operand from the lane write-back that writes the pivot or
the quadratic form, after the sequencer has put in the substitute where the
mantissa is at or below zero. The result waits in the unit until a write port
has a cycle in which its lane writes nothing, and is written into the file
then. The entry stays pending until that write. The 64 seed words are the tables of the chapter
*Arithmetic*, and ``python3 model/mvdr_model.py --tables`` prints them.

Covariance store and normalizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entries are accumulated in this order: the eight diagonal entries, then the
28 others column by column (R10 to R70, R21 to R71, and so on to R76). A pass
takes three entries, so passes 0 to 2 hold the diagonal. At the end of a pass
the L raw results wait in holding registers while the store takes one 40-bit
part a word, one word a cycle. After pass 2 the normalizer adds ``LOADING`` to
the diagonal and sets the matrix exponent, and from then on it reads each entry
back and writes it into the file as a Q15 word. The entries of the last pass
(R65, R75 and R76) reach the file at most 34 cycles after that pass's last
issue, and they are first read by column 5 of the factor, 154 cycles later.

Beam output
~~~~~~~~~~~

At L = 3 lanes 0 to 2 each take one whole beam (beams 0 to 2) and a part of
beam 3. The beam output adds the raw parts of beam 3 in 40 bits before it
rounds with the shift 15 - Ew_b, so the order of the parts cannot change a bit.
The shift is clamped to -17 to 41, which changes no result because the sum
fits 40 bits. Each sample's four words form one beat, which enters a four-beat
FIFO at the south pins.

========  ============  ===================================  ========
lane      whole beam    part of beam 3                       cycles
========  ============  ===================================  ========
0         0             channels 0 to 2                      11
1         1             channels 3 to 5                      11
2         2             channels 6 and 7                     10
========  ============  ===================================  ========

The core issues a sample's terms only while the beam output can take two more
whole samples, and it keeps at most two samples issued and not yet ended, so
backpressure never loses a beat.

Host control
~~~~~~~~~~~~

The slave and the host-owned registers run on ``cfg_clk``, and store accesses
cross to ``core_clk`` by a four-phase request and acknowledge. ``MATRIX_EXP``
reads as the 8-bit exponent sign-extended to 32 bits. ``WEIGHT_EXP01`` and
``WEIGHT_EXP23`` hold two 12-bit two's complement fields each, and bits 15:12
and 31:28 read as 0.

``STATUS.STALL`` (bit 6) is a ``core_clk`` register of the sample ingest, set
by a beat offered while ``ENABLE`` is set and the bank being filled is full, and
cleared with ``ENABLE`` and by the core reset. Host control reads it into bit
6 like ``BUSY``.

``REVISION`` reads the base release from constants and the metal revision from
eight tie cells, one a bit, each instantiated through the wrapper ``tie_cell``
with ``keep`` and ``dont_touch`` on the cell and on its net. The layout places
the opposite tie of each bit beside it, unconnected, so that a later revision
moves a bit's net from one tie to the other with wires and vias alone, for any
value of the eight bits. ``make revision-ties`` finds each bit read from its
own tie through logic to its read data register, in the synthesized netlist
and in a layout stage's netlist, with the opposite tie within 5 um.

Phase schedule
--------------

A segment starts when its bank is full and the previous segment's last result
has left the lanes. Segment start is the first cycle of the covariance phase,
and it is the one instant at which the banks swap, the steering bank and
``LOADING`` are taken and the valid bit is checked. The phases follow each
other on the lanes without overlap. Cycles are counted from segment start as
cycle 0, and a term is counted in the cycle in which it is handed to the issue
registers, one cycle before its file read address is presented.

===================  ==================================================  ===========
phase                work                                                cycles
===================  ==================================================  ===========
start                buffer read and crossbar register before the first  3
                     term
covariance           12 passes of 128 sample vectors                     1,536
normalize tail       last pass into the file, under the factor           (34)
factor and solve     job stream, weight pass, below                      517
apply                128 samples of 11 cycles                            1,408
drain                last apply term through the lane to the next        8
                     segment start
segment                                                                  3,472
===================  ==================================================  ===========

The requirement is 128(⌈36/L⌉ + ⌈32/L⌉) + 600 = 3,544 cycles, so the schedule
has 72 cycles to spare. The first apply term is handed to the lanes 2,056
cycles after segment start, and the latency from the last sample to the first
beam in the chapter *Interface* follows from it. The reference model counts the
schedule and stops if it exceeds the limit, and the workload run of the
testbench measures it as ``segment_cycles``.

Factor and solve
~~~~~~~~~~~~~~~~

The factor is left-looking and bordered by the four steering vectors, so each
column step also gives the four forward elements of that column. The solve
engine holds the factor and solve as a fixed stream of 196 jobs, each one
accumulation, and hands them out in order from a single job register. A job
goes to the lowest-numbered free lane, at most one job a cycle, and a lane
takes the n terms of its job in n consecutive cycles. A job that cannot leave
holds every job behind it. The names are those of the chapter *Arithmetic*.

==================  ==============================================================
block               jobs, in order
==================  ==============================================================
forward j,          column entry l_(j+1)j (j >= 0), pivot p_(j+1) (j <= 6), forward
j = -1 to 7         elements z_bj for b = 0 to 3 (j >= 0), column entries l_ij for
                    i = j+2 to 7 (j >= 0), column numerators n_i(j+1) for i = j+2
                    to 7, forward numerators t_b(j+1) for b = 0 to 3 (j <= 6)
quadratic forms     q_b for b = 0 to 3
back j,             back numerators v_bj for b = 0 to 2 (j >= 0), back element u_3(j+1)
j = 7 to -1         (j <= 6), back elements u_bj for b = 0 to 2 and back numerator
                    v_3j (j >= 0)
==================  ==============================================================

A scoreboard holds one pending bit an entry. An entry is pending from the
cycle in which the job that writes it leaves until the file takes the word. A
pivot or quadratic form stays pending through its own write-back until its
reciprocal is written. At segment start every matrix and solve entry is
pending until the normalizer or the steering copy writes it. A job leaves only
in a cycle in which the two entries of the table below, which its newest terms
read, are not pending. Its other operands come from jobs earlier in the stream
that land first, which the reference model checks for every term.

=======================  ====================================================
job                      entries it waits for
=======================  ====================================================
pivot p_j                l_j(j-1) and a_jj (a_00 alone for j = 0)
column numerator n_ij    l_i(j-1) and l_j(j-1) (a_i0 alone for j = 0)
column entry l_ij        n_ij and the reciprocal of p_j
forward numerator t_bj   z_b(j-1) and its own entry (its own entry for j = 0)
forward element z_bj     t_bj and the reciprocal of p_j
quadratic form q_b       z_b7 and its own entry
back numerator v_bj      u_b(j+1) and its own entry (z_b7 alone for j = 7)
back element u_bj        v_bj and the reciprocal of p_j
=======================  ====================================================

The pending bits are read as registered in the cycle in which a job leaves,
one cycle ahead of its first file read, and a bit clears only in the cycle in
which the file takes the word. A dependent job therefore leaves 9 cycles after
the last term of its writer at the earliest, and its first read comes 9 cycles
after the writer's last read, one cycle more than the lane latency. The further
rules are these:

* A forward numerator, quadratic form or back numerator takes the align of its
  first term from a register, so it leaves at the earliest in the cycle after
  the one in which it was found ready.
* The write-back of a pivot or quadratic form starts the reciprocal unit in the
  next cycle. The result, 10 cycles later, is written through the
  lowest-numbered port that no lane writes in that cycle, or held to the next
  such cycle. The jobs that wait for a reciprocal leave at the earliest 20
  cycles after the last term of the pivot or form.
* The weight pass starts in the cycle after the stream is empty, every lane is
  idle and no entry is pending. The lanes take the 32 single-term weights in 11
  cycles, and the apply starts 8 cycles after the last of them, when the last
  weight is in the file.

A write into an entry never lands before every earlier read of the old value,
because the last term of a job is handed out at most 7 cycles after the job
leaves, while the write of a later job lands at least 9 cycles after that
earlier job leaves.

Through a column, pivot p_j with its j + 1 terms gives its reciprocal after
j + 20 cycles, and l_(j+1)j gives p_(j+1) 9 cycles after it leaves, so a column
takes at least 29 + j cycles. From column 1 on, l_(j+1)j also waits in the
stream behind the four forward numerators of column j, which take two cycles
each, and the columns take 29 to 38 cycles. The phase runs as follows from
cycle 1,539 (each step ends in the cycle before the next begins).

==========================  ======  ======  ==============================================
step                        from    to      note
==========================  ======  ======  ==============================================
columns 0 to 6              1,539   1,788   p_0 to p_7 leave at 1,539, 1,568, 1,605, 1,641,
                                            1,677, 1,713, 1,750 and 1,788
column 7                    1,788   1,825   forward elements z_b7 leave at 1,815 to 1,823
quadratic forms             1,825   1,835   four jobs of 8 terms
back substitution           1,835   2,028   u_30 leaves last, at 2,027
empty scoreboard            2,028   2,037   last write and the registered start
weight pass                 2,037   2,056   11 cycles of terms and 8 to the last write
==========================  ======  ======  ==============================================

``python3 model/mvdr_model.py --schedule`` prints every job with its lane and
the cycle in which it leaves. In the model, with the drain and the weight
pass's wait following the lane latency and the reciprocal unit unchanged, each
extra cycle of lane latency adds 39 to 41 cycles to the segment. The segment
takes 3,511 cycles at a latency of 9, and the limit is exceeded from a latency
of 10 (3,551 cycles).

No data-dependent cycles
~~~~~~~~~~~~~~~~~~~~~~~~

Every element of a solve vector keeps its own exponent, and an older element is
aligned to a newer, larger exponent by the shift E - t inside the lane. Nothing
already written is rewritten, and the scoreboard holds a job on entries and
never on their values, so the schedule above is the same for every segment,
including a matrix whose back-substituted elements grow fourfold a step. The
price is precision. A small element shifted against a large running
exponent loses its low bits (at most one LSB of the accumulation a term), as it
would have in a rescale.

Memories
--------

All ten SRAMs are ``fakeram7_128x64`` (16.72 x 21.6 um, signal pins on the left
edge on M4, no write mask). The kit gives a typical view only, with 218 ps from
clock to output and 50 ps setup and hold, so the SRAMs are derated by 10% and
every budget uses 240 ps and 55 ps. Figures that rest on this view are
estimates.

=================  ======  =====================================================
memory             macros  contents
=================  ======  =====================================================
sample buffer      8       two banks of four macros at one address, channel pair
                           p of bank k in macro 4k + p, one sample vector a word
covariance store   1       36 raw entries, one 40-bit part a word
steering store     1       two steering banks in words 0 to 31, two weight
                           banks in words 32 to 63
=================  ======  =====================================================

In the steering store, element (b, i) of steering bank k is in word
16k + 4b + i/2 and weight (b, i) of weight bank k in word 32 + 16k + 4b + i/2,
in bits 32(i mod 2) + 31 to 32(i mod 2) as {Q, I}. The sequencer has priority
at the port, and a host access waits for a free cycle. A host write reads the
word, merges the enabled bytes and writes it back.

One sample bank fills while the other is read, so no macro is read and written
in one cycle. The chip enables of every macro are held off while ``scan_en`` is
high.

Every macro takes its clock through its own clock gate in the wrapper, open in
exactly the cycles in which the macro is selected, and open during scan shift
while the chip enable is held off. A covariance pass selects only the sample
macros of the channel pairs that its three entries use, 30 of the 48 pair reads
of the twelve passes, and every apply read and every write selects all four.

=====  ====================  ======  ====================
pass   entries (i j)         pairs   channel pairs read
=====  ====================  ======  ====================
0      00, 11, 22            2       0, 1
1      33, 44, 55            2       1, 2
2      66, 77, 10            2       0, 3
3      20, 30, 40            3       0, 1, 2
4      50, 60, 70            3       0, 2, 3
5      21, 31, 41            3       0, 1, 2
6      51, 61, 71            3       0, 2, 3
7      32, 42, 52            2       1, 2
8      62, 72, 43            3       1, 2, 3
9      53, 63, 73            3       1, 2, 3
10     54, 64, 74            2       2, 3
11     65, 75, 76            2       2, 3
=====  ====================  ======  ====================

The passes keep their order, diagonal first and then the lower triangle column
by column. The best grouping of the entries by channel pairs needs 23 pair
reads, but it moves entries of the first columns into the last pass, which is
written into the file while the factor runs. The factor's first jobs would then
wait for it, and the segment must stay at exactly 3,472 cycles.

A sample vector is read once for the 11 cycles in which the lanes take its
terms, and the crossbar takes the channels from the macro outputs in every one
of them, while the macros see no clock edge. The first apply sample is read
when the covariance passes end, about 516 cycles before the lanes first take
it, and while the beam output is held back by ``m_axis_tready`` the wait has no
bound. The design therefore requires each macro to hold its read data at its
outputs, statically and for any time, while its clock is stopped, from a read
until its next selected cycle, as single-port SRAMs with latched outputs do.
The kit's view states no function, and the project's model of the macro holds
its outputs. A macro whose outputs change or decay while its clock is stopped
corrupts every beam.

Steering banks
~~~~~~~~~~~~~~

The active-bank bit, the two valid bits and ``PENDING`` are ``cfg_clk``
registers, updated together on the shared edge while ``segment_start`` is high.
``segment_start`` is high for the two ``core_clk`` cycles after the start
edge, so exactly one shared edge samples it. A core reset alone therefore keeps
the active bank, and a configuration reset alone returns it to bank 0 with both
valid bits clear. The sequencer takes the bank, its valid bit, ``LOADING`` and
the commit count as the start is latched, at the third ``core_clk`` edge after
the start edge. The swap has landed by then, and the slave's reset, one
``cfg_clk`` edge after its first low sample, reaches the host's registers at
that edge at the earliest when that sample falls after the start edge. A
segment that is running when the configuration is reset therefore keeps the
bank it took. The host addresses only the inactive bank, and a write to
``STEER`` is refused while ``PENDING`` is set or while the running segment took
the inactive bank. The second refusal can arise only after a configuration
reset alone, and it ends with that segment. The slave judges it by the bank
that the sequencer reports, which is the running bank once the start is latched
and the active bank before, since that is the bank the segment will take. The
running bank itself still holds the previous segment's bank until the latch,
and it addresses only the segment's copy of the steering vectors, which starts
after the latch.

Timing
------

Both clocks come from one source outside the block, with ``cfg_clk`` at half
the frequency of ``core_clk``, and every path between them is timed as
synchronous, with no synchronizer and no exception. One layout serves two
grades. It is built and repaired for the 1 GHz grade, and the standard grade
at 850 MHz is signed off on the same layout.

=====================  ==============================  ==================  ================================
mode                   constraints                     clocks (ps)         held
=====================  ==============================  ==================  ================================
func, 1 GHz grade      ``func.sdc``                    1,000 and 2,000     ``scan_en`` = 0
func, standard grade   ``func.sdc``, ``CORE_PERIOD``   1,176.4 and         ``scan_en`` = 0
                       = 1176.4                        2,352.8
shift                  ``shift.sdc``                   10,000 and 10,000   ``scan_en`` = 1, resets inactive
=====================  ==============================  ==================  ================================

The standard grade is the func mode itself. ``constraints/flow.sdc`` takes the
``core_clk`` period in ps from ``CORE_PERIOD`` where it is given, 1,000 ps
otherwise, and keeps ``cfg_clk`` at exactly twice that period.

Setup and hold are checked at SS (0.63 V, 100 C) and FF, with 35 ps setup
and 8 ps hold uncertainty, 5% derates on cells and nets, and 10% on the SRAMs.
Power and IR drop use TT.

The layout is timed in operation, with the func constraints of the 1 GHz grade
and ``scan_en`` held low. The scan inputs of the flip-flops keep their timing
checks in that mode, so the shift paths still get their hold repair. The
flow of release 1.2 left ``scan_en`` free. The first 1 GHz layout (run 32)
kept that, so the scan enable tree and the ``scan_out`` gates were timed to the
1 GHz period, and the repair after the clock tree stopped at -146.4 ps on
``scan_en`` to ``scan_out[0]`` and on the enable tree into the clock gates and
flip-flops.

In run 35 both grades passed every check of the sign-off command on the same
final layout. The worst setup slack at SS is +32.2 ps at 1 GHz and +208.6 ps
at 850 MHz, on the same path from the solve engine's lane slot into the core's
shift register, and the worst hold slack is +10.9 ps at FF at both grades.

One-cycle paths
~~~~~~~~~~~~~~~

The requirements make three paths one cycle with no exception. Every
core_clk path of the 1 GHz grade starts from the same allowance at SS, taken
from the kit's LVT libraries (``DFFHQNx1`` clock to output about 62 ps at a
light load and setup about 40 ps) and a 5% derate on about 100 ps of unshared
clock branch at each end.

===================================================  ==========
item                                                 ps
===================================================  ==========
period                                               1000
setup uncertainty                                    -35
clock derate on the unshared branches                -10
flip-flop setup                                      -40
flip-flop clock to output                            -62
logic and wire, derated by 5%                        853
logic and wire before derate                         812
===================================================  ==========

The three paths are budgeted against the 812 ps below. The standard grade
leaves 980 ps before derate, so its margins are 168 ps larger. Wire is taken
as about 45 ps per 100 um of buffered M4 or M5 at SS, from the kit's layer
resistance and capacitance. These are estimates for the first placement to
confirm.

=======================  =====================================================  ====  ======
path                     elements                                               ps    margin
=======================  =====================================================  ====  ======
file read to lane        sequencer address register, decode and select          150
operand register         fan-out to 72 entries
                         72:1 mux, four levels                                  160
                         wire along the file band to the lane, up to 220 um     100
                         operand select (file, crossbar, constant, as real)     40
                         total                                                  450   362
lane write-back into     write register to the file band, up to 220 um          100
the file                 fan-out of each bit to 72 entries                      90
                         entry input select among three ports                   40
                         total                                                  230   582
accumulator loop         clear gate                                             20
                         40-bit parallel-prefix adder, about nine levels        300
                         fan-out to the loop and the next stage                 40
                         total                                                  360   452
=======================  =====================================================  ====  ======

The write enable of an entry goes to its clock gate, whose clock pin is reached
earlier than the entry flops, so that path has about 60 ps less than the data
path. The read path is the one at risk, through wire, and it sets the
floorplan below. In the final layout of run 35, timed at 1 GHz with sign-off's
extraction, the file read keeps 99.0 ps of setup at SS, the write-back 77.0 ps
into an entry's gate enable and at least 105.1 ps into the entries' data, and
the accumulator loop 101.7 ps.

SRAM paths
~~~~~~~~~~

The SRAM clock pins are clocked ahead of the flip-flops that drive them, by at
least 40 ps at FF (about 60 ps at SS). The lead is taken at the macro's clock
pin, after its clock gate, so the gate's delay is part of the spine's budget. Hold at a macro input needs the lead,
less the derate on the unshared clock paths (about 14 ps at FF, since the SRAM
clock spine and the tree share only the root), plus the driver's clock to
output and wire, to reach 55 ps and the 8 ps uncertainty. The drivers are
``SDFHx1`` flip-flops with an inverter (about 45 ps at FF), so a 40 ps lead
gives about 71 ps against 63 ps. The lead must also stay below about 160 ps,
or the macro's own outputs fail hold at the crossbar and holding registers at
FF. Sign-off's hold check at FF judges both paths. It costs
setup at the macro inputs, where there is room: 1000 - 35 - 62 - 55 - 60 = 788
ps for wire and logic at the 1 GHz grade. A read leaves 1000 - 35 - 240 - 40 =
685 ps, plus the lead, to the crossbar registers or the holding registers. A
gate's enable comes from the same flip-flops as the chip enable and is checked
against the gate's early clock. It has 1000 - 35 less the lead and the gate's
clock path, about 820 ps at SS. In the final layout of run 35, timed at 1 GHz
with sign-off's extraction, every SRAM gate's enable keeps at least 139.3 ps of
setup at SS and 150.9 ps of hold at FF.

Ports
~~~~~

Every data port is registered next to its pin, and the port registers lie
within 30 ps of the mean clock arrival.

==================  ==========  ====================================  ======  ==========
port group          external    remaining inside the block at 1 GHz   ps      at 850 MHz
==================  ==========  ====================================  ======  ==========
samples in, north   470         1000 - 470 - 35 - 30 - 40             425     601
beams out, south    470         1000 - 470 - 35 - 30 - 62             403     579
AXI4-Lite, west     1290        2000 - 1290 - 35 - 30 - 40            605     958
resets, west        470         1000 - 470 - 35 - 30 - 40             425     601
==================  ==========  ====================================  ======  ==========

The last column starts from the standard grade's 1,176.4 and 2,352.8 ps with
the same items. The derivative has the same budgets, with its ports on the
edges of section Floorplan.

The minimum input delay is 0 ps, so each input register needs about one hold
buffer at FF, about 400 in all.

Clock crossings
~~~~~~~~~~~~~~~

``cfg_clk`` rises with every other ``core_clk`` rise, so a crossing path has one
``core_clk`` period for setup and a zero-cycle hold check. The two clock pins
are fed from separate branches of the SoC tree, and the integration notes
require their arrivals to differ by at most 10 ps. The constraints must add
those 10 ps to the uncertainty of every path between the clocks, giving 45 ps
for setup and 18 ps for hold. Inside the block the two trees share no buffer,
and they are balanced against each other at the crossing registers. The
crossing bits, a few hundred, are budgeted for hold buffers.

Floorplan
---------

The die is a 5:1 rectangle at 48% utilization, counted as placed cells, taps
and macros over the core. The SoC abuts four copies of the block in its
channel, so the outline is fixed. The die, the core, every pin's position,
side and layer and the M7 straps are those of release 1.0, whose floorplan
sized the core from the synthesized cells' area with four rows of margin at the
top and bottom and five times that at the sides. The floorplan check holds
utilization within 1.5 points of 48%, and ``make abstract-pins`` compares the
abstract's die and pins with release 1.0's. At RTL freeze (run 16) the outline
came out as follows. The clock gating of release 1.1 placed 47.3% in it (run
21), release 1.2 with its spare cells 47.9% (run 25), and release 1.3 48.3%
(run 35).

=====================================  ===================
item                                   value
=====================================  ===================
placed cells and taps                  9,202 um2
macros, 10 x 16.72 x 21.6 um           3,612 um2
core, 364.5 x 72.9 um                  26,572 um2
utilization after placement            48.2%
die, 375.3 x 75.06 um                  28,170 um2
=====================================  ===================

The die area is held to at most 28,300 um2 by the limits from RTL freeze on.

The data flow runs north to south. The eight sample macros stand in a row
along the north edge as four facing pairs, one pair a channel pair, holding
that pair in both banks. One macro of each pair is mirrored so that both pin
edges face a shared channel about 8 um wide, into which the matching 64
``s_axis_tdata`` bits drop from the pins directly above. A pair is 41.4 um wide
and 21.6 um tall. The crossbar lies in a band under the macros. The register
file is a band across the middle of the die, and the lanes sit under it side by
side, so each lane reaches every read port across the band's height rather than
along the die. The beam assembly and its FIFO lie
along the south edge under the lanes. The west end holds the control logic,
the clock and reset entry, the sequencer, the reciprocal unit, and the
covariance and steering macros stacked one above the other with their pin
edges facing east. The first placement's congestion map, wire length and worst
paths refine this plan.

=====  ============================================================  =====  ======
edge   ports                                                         pins   layer
=====  ============================================================  =====  ======
north  ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,        259    M5
       ``s_axis_tready``
south  ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,        131    M5
       ``m_axis_tready``
west   AXI4-Lite (106), ``core_clk``, ``cfg_clk``, ``core_rst_n``,   143    M4, M6
       ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
east   none                                                          0
=====  ============================================================  =====  ======

The 143 west pins need 0.46 um each along a 66 um edge, well above the M4
pitch of 0.048 um. Signals route on M1 to M7, and M8 and M9 stay empty for the
SoC grid.

Derivative in the 2:1 outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 lays out the same netlist a second time, for a slot of a second
SoC, in a 2:1 rectangle at 48% utilization. The front-end abuts its west edge
and the range-FFT cluster its east edge. The SoC's control bridge and clock
source lie to the south, and the north edge abuts other logic and carries no
pins. The RTL, the netlist, the function, every cycle count and ``REVISION``
(0x00001300) are those of release 1.3. The derivative has its own floorplan,
pins, grid, clock structure and layout, and it is signed off at both grades
against the same targets, each at its corner and with its margin. The 5:1
block stays the layout of the first SoC and is rebuilt unchanged.

One set of stage scripts serves both outlines, with a short settings file for
each (``flow/outline_5to1.tcl`` and ``flow/outline_2to1.tcl``).
``make OUTLINE=2to1`` builds the derivative in ``build/turin_mvdr_2to1``, and
its sign-off configurations are ``signoff/turin_mvdr_2to1.toml`` at 1 GHz and
``signoff/turin_mvdr_2to1_850.toml`` at 850 MHz.

The core is sized from the cells of release 1.3. In run 35 the placed cells
and taps took about 9,220 um2 and the ten macros 3,612 um2, 12,832 um2 in all,
so 48% needs a core of about 26,740 um2. Release 1.0's margin rule, four rows
at the top and bottom and five times that at the sides, would put that core in
a die of about 238.8 x 119.4 um, or 28,510 um2, which is over the limit of
28,300 um2. The derivative's margins are therefore derived edge by edge. No
edge carries a supply ring, because the grid is fed from above through the M7
straps, and a pin on M4, M5 or M6 needs no more than four rows (1.08 um) to
reach the core. Every edge gets those four rows. A west margin of 5.4 um would
still fit, at about 28,000 um2, but nothing on that edge needs it.

=====================================  ===================
item                                   plan
=====================================  ===================
placed cells and taps, release 1.3     9,220 um2 (run 35)
macros, 10 x 16.72 x 21.6 um           3,612 um2
core, 232.2 x 115.02 um                26,708 um2
utilization                            48.0%
die, 234.36 x 117.18 um                27,462 um2
=====================================  ===================

The core is 426 rows of 0.27 um by 4,300 sites of 0.054 um, and the die adds
1.08 um on every side, which makes it exactly twice as wide as it is tall. The
die area is held to at most 28,300 um2, as for the 5:1 block. The
derivative's taps and repair buffers follow its own rows and wires, so its
placed area and utilization come from its first placement (table below).

=====  ============================================================  =====  ======  ==============
edge   ports                                                         pins   layer   edge a pin, um
=====  ============================================================  =====  ======  ==============
west   ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,        259    M4, M6  0.45
       ``s_axis_tready``
east   ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,        131    M4, M6  0.89
       ``m_axis_tready``
south  AXI4-Lite (106), ``core_clk``, ``cfg_clk``, ``core_rst_n``,   143    M5      0.55
       ``cfg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
north  none                                                          0
=====  ============================================================  =====  ======  ==============

The south pins start at the west end and take about 80 um of the edge. On the
west edge the bits of channel pair p (``s_axis_tdata[64p+63:64p]``) lie in bit
order within the rows of sample pair p, on M4 and M6 in turn. The 64 pins of
a pair are spread over its own 21.6 um, 0.34 um apart and 0.68 um apart on one
layer, and ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tready`` stand in
the gap between pairs 1 and 2. Every spacing is well above the M4 to M6
pitches.

The macro is 16.72 x 21.6 um, with every signal pin on M4 along its x = 0
edge and its supply on horizontal M4 bars, which the core's vertical M5 straps
cross and connect to. The macros therefore stay in R0 and MY, as on the 5:1
block. Turned by 90 degrees, a macro's bars would run parallel to the M5
straps and never meet them.

The eight sample macros stand in a column of four facing pairs, flush with the
core's west and north edges, with pair 0 at the north. In each pair the western
macro is placed in MY and the eastern one in R0, so that both pin edges face
an 8 um channel between them, and the pair is 41.44 um wide. The pairs are
2.16 um apart, the halos of two macros, so the column is
4 x 21.6 + 3 x 2.16 = 92.9 um tall and leaves 22.1 um of the core's height
under it. A pair's channel runs north to south and is open only at its ends,
so it cannot face the sample pins. The sample bits of a pair reach its channel
over the pair's western macro on M6. About 300 M6 tracks over the macro's
21.6 um are free of the grid, and a pair needs 66 of them.

The logic is expected to follow the data from west to east. The crossbar lies
east of the sample macros. The register file is a band that runs east from
the crossbar, at most about 190 um long (the core's width east of the column),
which is inside the 220 um that the file read's budget allows for wire
(section One-cycle paths). The three lanes lie beside the band, so each lane
reaches every read port across the band rather than along it. The beam
assembly and its FIFO lie along the east edge at the beam pins. The covariance
and steering macros are stacked one above the other with their pin edges
facing east, flush with the south edge about 40 um east of the column. The
control logic, the clock and reset entry, host control, the sequencer and the
reciprocal unit take the south-west corner under the column and the strip
between the column and the stores, next to the south pins.

The floorplan check follows the outline. For the derivative it requires the 2:1
die, the sample pins on the west edge, the beam pins on the east edge,
every other pin on the south edge, macros in R0 or MY only, the stores facing
east and flush with the south edge, and chains whose ends lie toward the south
edge. Its sample-pin rule holds the 64 pins of each pair on the west edge
within that pair's rows, where the 5:1 block's rule holds them over the pair's
channel on the north edge. A pair whose pins are split fails in either form.

This plan is refined from the derivative's first placement, with its
congestion map, wire length and worst paths.

=================================================  ============================
first placement (run 37)                           figure
=================================================  ============================
placed cells and taps                              9,154 um2
utilization after placement                        47.8%
global-route overflow after its last pass          1 track on one gcell edge
wire length of that route                          632,829 um (5:1: 705,700 um)
worst setup at SS on the estimates, 1 GHz          +53.0 ps
=================================================  ============================

The congestion map showed one tight area, 104% of what the router can fill,
just north of the store column, and M4 and M6 were a fifth less used than in
the 5:1 block. The plan was kept. Once routed (run 38), the worst setup at SS
at 1 GHz is +67.4 ps on a lane write-back, and the file read to the lane
operand register keeps +94.3 ps (run record *The 2:1 derivative*).

Clock structure
---------------

``core_clk`` enters at the west end and runs along the die on a trunk with
branches, built on M5 and M6 with double spacing. ``cfg_clk`` serves only the
west end. The registers at the ports lie within 30 ps of the mean arrival.

Each SRAM clock pin is driven by its own clock gate, and the gates' clock
inputs are taken off the tree and fed ahead of it to give the lead above. The
root is the strong tree buffer that the clock reaches first. A gate whose macro
lies within 60 um of the root hangs on the nearest strong tree net that arrives
at FF, on the estimates, at least 125 ps ahead of the macro's earliest driver,
85 ps of lead and 40 ps for the gate and its wire. Where no tree net is that
early, the gate is fed from the net ahead of the root buffer. A gate of the
sample pair nearest the root needed that in run 32, where its macro's drivers
were clocked from 171.3 ps at FF and the root itself arrived at 47.4 ps. In run 35
the root buffer stands about 6 um from the west edge, and the gates of the two
stores at the west end, 30 and 53 um from it, hang on the root's own net, which
arrives at 18.5 ps at FF on the estimates.

The other macros share a spine that starts from the net ahead of the root
buffer. In run 35 these are the four sample pairs. The spine has a repeater beside the root buffer, and one more
at a pair wherever the next pair lies over 180 um from the last repeater (three
repeaters in run 35). The two gates of a pair stand at the pair's point on
the spine, one for each macro, since the two macros belong to opposite banks,
so no stage of the spine carries a 25 fF clock pin. The spine is routed on M5
to M7 at five times the least width (0.12 um on M5, 0.16 um on M6 and M7,
0.072 um spacing), so that its wires have a fifth of the resistance of the
tree's.

The spine's repeaters (``BUFx12f``) and the gates on it are slvt. The tree of
the 1 GHz layout reaches the macros' drivers at 185 ps at FF, 14 ps sooner than
the 199 ps of release 1.2, while the spine stayed about as fast (147 against
151 ps). With lvt cells on the spine the farthest sample pair led its drivers
by only 38.2 ps at FF (run 33), below the 40 ps required.

Each SRAM gate is sized by trial at FF for the largest least lead. In run 35
the gates of bank 1's pairs 0 and 1 are ``ICGx4``, and the other sample gates
and the two store gates ``ICGx6p67DC``. The DC masters are faster but their 6.8 fF
clock pin slows every pair beyond them on the spine. The gate and its wire
take about 30 ps at FF. The lead is judged by ``make clock-report``, whose
extraction gives the same SPEF as sign-off's. In run 35 the least lead at FF
is 60.1 ps, at the east pair (pair 3 of bank 0), and the largest 152.6 ps, at
the steering store, inside the 40 to 160 ps of section SRAM paths. The
clock-tree stage aims at 85 ps on its estimates, because the layout tool's own
extraction reads the spine's wide wires with about 60% more capacitance than
sign-off's and gave 78.4 ps where sign-off's gave 44.7 ps (run 21).

Clock gates are ``ICGx1`` cells behind ``clock_gate``, with the test enable on
``scan_en``, which the flow resizes like any other cell. Besides the register
file's 72 entry gates and the SRAM gates, every register group of about a dozen
flip-flops or more that holds its value in most cycles loads through a gate
whose enable is the group's whole load condition, the synchronous reset
included. Lane pipeline stages load only for a valid term, and the lanes'
result control only for a last term. No gate is inferred by synthesis, since
such a gate would have no test enable. The table gives the flip-flops behind a
gate in the final netlist of run 21 (``scripts/power_split.py``).

=====================  ==========  ======
unit                   flip-flops  gated
=====================  ==========  ======
MAC lanes              2,446       95.7%
register file          2,304       100%
solve engine           1,231       93.7%
beam output            900         97.3%
sequencer              676         71.4%
reciprocal unit        472         97.9%
covariance store       358         89.4%
sample ingest          303         95.4%
host control           221         48.0%
channel crossbar       192         100%
normalizer             174         89.1%
steering store         133         96.2%
sample buffer          14          0%
reset control          6           0%
=====================  ==========  ======

Registers of a reset synchronizer or a clock-domain crossing stay ungated.

In the derivative ``core_clk`` and ``cfg_clk`` enter on the south edge near
its west end, and ``cfg_clk`` serves host control in the south-west strip and
its steering-store interface just east of the stores. The
tree and the SRAM clock spine are planned again for the sample column and the
two stores, by the same method and rules as above. Every SRAM gate is fed
ahead of the tree, and the spine's repeaters and gates are slvt where the lead
needs them. Every macro's lead at FF must lie within 40 to 160 ps, and the
port registers on the three signal edges within 30 ps of the mean arrival.
The spine starts from the net ahead of the root buffer, with a repeater beside
it, and runs north up the column's channel, with the two gates of each pair at
the pair's clock pins, and east to the two stores. The gates of pair 3 of bank 0, 49 um from the root, hang
on a tree net (run 38). The same axis setting of the outline orders the spine
by height rather than by x. In run 38 the least lead at FF is 68.9 ps (pair 0
of bank 0) and the largest 113.1 ps (pair 3 of bank 0), the port registers
lie within 8.4 ps of the mean arrival, and the mean insertion of the
``core_clk`` registers at SS is 307.1 ps. The delay chain at the ``cfg_clk``
root moves the offset at the crossing registers in steps of about 18 ps, and
in the derivative its last step overshot, so the ``cfg_clk`` registers there
arrive 22.4 ps after the ``core_clk`` ones at SS and 10.9 ps after at FF once
routed. The crossing paths are timed with these arrivals and pass.

Resets
------

Each reset is registered on entry and carried into the other domain through
one register. The core's logic reset is delayed by two further ``core_clk``
registers, so that the carried copy has lowered the AXI4-Lite readies before
any core logic is in reset. Counting ``core_clk`` edges from the first edge that
samples ``core_rst_n`` low as edge 1:

======  ============================================================================
edge    event
======  ============================================================================
1       entry register set, so no stream transfer completes from edge 2 on
2       second register set, and the carried copy is set if ``cfg_clk`` rises
        on even edges
3       third register set, and the carried copy is set if ``cfg_clk`` rises on
        odd edges
4       core logic in reset, with every ready already low
======  ============================================================================

The stream readies and valids are held low from the entry register until the
delayed reset has ended, and the AXI4-Lite readies from the carried copy until
then. A store access that the slave accepted before edge 4 is answered with
SLVERR and data 0. The minimum lengths of the chapter *Interface* (four
``core_clk`` and two ``cfg_clk`` cycles) cover the delay and give the carried
copy a full ``cfg_clk`` cycle.

Scan
----

Every flip-flop is scanned, in 16 chains stitched by location after global
placement. Each chain lies in one clock domain and starts and ends at the west
end, so the ``scan_out`` paths that ``func`` times are short. The final
netlist holds 9,631 flip-flops (run 35), of which 200 are spares, against the
7,000 of the first estimate. One chain serves the 231 of ``cfg_clk`` and 15
serve ``core_clk``, with at most 627 flip-flops a chain. A chain may hold at
most 750, and shifting a full pattern then takes 7.5 us at 100 MHz. The
spare flip-flops of *Spare cells* are stitched like any other. The scan cells'
inverted output is accounted for in the chains. Scan shifts at 100 MHz on both
clocks, and every clock gate is open while ``scan_en`` is high.

The derivative's 16 chains are stitched by location in the same way, each in
one clock domain, and both ends of every chain lie toward the south edge,
where its ``scan_in`` and ``scan_out`` pins are. The limit of 750 flip-flops a
chain holds there too. In run 38 one chain serves the 231 ``cfg_clk``
flip-flops and 15 serve ``core_clk``, with at most 627 a chain, as in the 5:1
block.

Spare cells
-----------

The layout holds spare cells, so that a late change of function can be made
in the metal layers alone and the base layers of a release are kept. They are
placed after global placement, ahead of the scan stitch, in clusters over the
standard-cell area (``flow/spares.tcl``). The detailed placement legalizes them
with the other cells. Each spare is named ``spare_<cluster>_<kind>_<n>`` so
that a fix script finds it by query, and the clusters are numbered 0 to 95 for
``core_clk`` and ``cfg0`` to ``cfg3`` for ``cfg_clk``.

The plan is sized for a fix of up to 40 gates and 8 flip-flops within one
unit. Such a fix takes its spares from the four clusters nearest to the logic
that it changes, which hold 56 gates and 8 flip-flops. Every placed cell must
lie within 30 um of a spare of each kind, and every flip-flop within 30 um of
a spare flip-flop on its own clock, both measured along the axes between cell
centres. A wire of 30 um loads a gate with about 5 fF, which slows an x1
NAND2 at SS by about 32 ps against a local wire (section A planned fix), so a
fix on a path with less slack keeps to the nearest cluster or drives its long
wires from the spare inverters. A fix that needs more of one kind than its
four clusters hold takes it from the next cluster out, or builds it from NAND2
gates and inverters.

Each cluster holds the following. All inputs of the gates and the D input of
the flip-flops are tied low, each tie cell drives at most 12 pins of its own
cluster, and the outputs are left open.

=============  ========================  =======  ==============================================
kind           cell                      number   reason
=============  ========================  =======  ==============================================
``inv``        ``INVx2_ASAP7_75t_L``     2        polarity, and drive for a fix's longer wires
``buf``        ``BUFx2_ASAP7_75t_L``     2        repeating or delaying a moved net
``nand2``      ``NAND2x1_ASAP7_75t_L``   2        any function, with the inverters
``nor2``       ``NOR2x1_ASAP7_75t_L``    2        any function, with the inverters
``aoi21``      ``AOI21x1_ASAP7_75t_L``   1        with an inverter, the AO and OA gates that
``aoi22``      ``AOI22x1_ASAP7_75t_L``   1        most of the synthesized logic is built from
``oai21``      ``OAI21x1_ASAP7_75t_L``   1
``oai22``      ``OAI22x1_ASAP7_75t_L``   1
``xor2``       ``XOR2x2_ASAP7_75t_L``    1        sums and compares; the x2 cell is smaller than
``xnor2``      ``XNOR2x2_ASAP7_75t_L``   1        the x1 in this library
``flop``       ``SDFHx1_ASAP7_75t_L``    2        the scan flip-flop that every register uses
``tie``        ``TIELOx1_ASAP7_75t_L``   3        32 tied pins
=============  ========================  =======  ==============================================

A cluster is 19 cells and 2.32 um2. No size that the flow bars from the
repairs (the ``xp`` and ``x1p`` sizes and the slvt flip-flops) is used.
The gates, ties and tie nets are kept from the repairs by ``set_dont_touch``,
and the flip-flops once the clock tree is built.

Count and spacing
~~~~~~~~~~~~~~~~~

The floorplan check holds placed utilization at most 1.5 points above 48%,
which leaves 585 um2 above the 47.3% of release 1.1. The spares take at most
40% of that (234 um2), so that 351 um2 stay free for the repair buffers, whose
area follows every change of the netlist or the flow. The placement repair of
release 1.1 alone placed about 310 um2 of buffers and inverters. A cluster
takes 2.32 um2, so at most 100 clusters fit. The block has 96 clusters
of ``core_clk`` and four small ones of ``cfg_clk``, 226 um2 in all, and they
stand about 15 um apart over the 22,960 um2 of standard-cell area. That gives
1,836 spare cells, 3.3% of the placed cells and above the floor of 1.5%.

The clusters follow the logic. Their centres come from a k-means of the
placed cells, counted in 2 um bins, started from a grid of 24 columns by 4
rows of equal cell count, so that a run repeats exactly. A centre inside a
macro or its halo moves to the nearest point outside.

The derivative holds the same clusters with the same cells, 96 on
``core_clk`` and four on ``cfg_clk``, 1,836 spare cells in all, which must stay
at least 1.5% of its placed cells. Their centres come from the same k-means and
pull over its own placed cells, started from a grid that follows the 2:1
outline, and every kind must again lie within 30 um of every placed cell. The
clock pins and the ``cfg_clk`` flip-flops count as logic in the coverage pass,
and the ``cfg_clk`` clusters start as one row of four along the south edge. In
the final layout of run 38 every kind lies within 28.8 um of every placed cell.

Clock of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops are sinks of the clock trees themselves, and are not
behind a spare clock gate. Their clock pin is on the clock port's net, their
scan enable on ``scan_en``, and the scan stitch puts each on a chain of its
own clock. A gate with its enable tied low would pass no edge in ``func``,
where the sign-off command holds ``scan_en`` at 0, so its flip-flops would
stand unclocked there, and a fix would have to rewire the gate's enable as
well. The cost is 200 more sinks on the trees, about 2% of them, and the power
of their clock pins.

A fix in host control cannot move a flip-flop from one tree to the other in
metal, so 8 spare flip-flops are on ``cfg_clk``, in four clusters of two with a
tie each. Their centres come from a k-means of the ``cfg_clk`` flip-flops, and
they stand at the west end beside host control.

Revision ties
~~~~~~~~~~~~~

Each of the eight bits of the metal revision in ``REVISION`` is read from a
tie cell of its own. The opposite tie (``revision_twin_<i>``) is placed beside
each, with its output open, and both cells and the live net are kept from the
repairs. A metal revision moves a bit's net from one tie to the other.

The derivative has the same eight tie pairs, and its live ties read metal
revision 0.

Measured reach
~~~~~~~~~~~~~~

``make check-spares`` reports the spares by kind and clock and the largest
distance from any placed cell to the nearest spare of each kind. It fails
where that exceeds 30 um, where a kind is missing, or where a spare gate has an
input off its ties or a load on its output. On the final DEF of run 35, the
layout of release 1.3, the check passes:

==========================  ======  =========
kind                        spares  reach, um
==========================  ======  =========
``inv``                     192     25.2
``buf``                     192     25.7
``nand2``                   192     26.2
``nor2``                    192     26.9
``aoi21``, ``aoi22``        96      27.6, 25.1
``oai21``, ``oai22``        96      25.9, 26.1
``xor2``, ``xnor2``         96      26.6, 27.2
``tie``                     292     24.4
``flop`` on ``core_clk``    192     22.7
``flop`` on ``cfg_clk``     8       9.2
==========================  ======  =========

The k-means alone does not reach the thinnest logic. In run 34 the check
failed for eight kinds of gate, at a hold buffer that the hold repair placed
after the spares at the north edge, 53 um from the west edge in the gap west
of the first sample pair, on the path from ``scan_in[0]`` to chain 0, and up
to 2.0 um beyond the limit. The centres are therefore moved after the
k-means. Each 2 um bin of logic that lies farther than 25 um along the axes
from every centre pulls its nearest centre towards it, the farthest bin first,
until every bin lies within 25 um. A bin that global placement left over a
macro counts at the macro's nearest edge, and a centre that the macros push
back from a bin leaves it to the next nearest. In run 35 this moved clusters 3
and 15 towards the north edge west of the first sample pair, in twelve steps.

For every gate kind but ``oai21`` the farthest cell is the ``scan_out`` gate
of chain 0 at the north edge, 23 um from the west edge, and for ``oai21`` a
port buffer at the south edge. The farthest ``core_clk`` flip-flop is the
ingest's ready register, and the farthest ``cfg_clk`` flip-flop is in host
control. Half of the placed cells lie within 6.7 um of the nearest cluster
centre, and 99% within 14.2 um. The four nearest clusters lie within 19.8 um
of half of the cells and within 37.5 um of 99%. On the final DEF of release
1.2 (run 25) every reach was 24.5 um or less.

When the spares were added in release 1.2, placed utilization was 47.9%
(47.1% in run 22, the same netlist without spares). At global route the
overflow was 279 tracks over derated capacity (183 after the incremental
route), against 231 (149) in run 22, all of it between 200 and 320 um from the
west edge and 15 to 45 um up, and none over real capacity. Nine of the 170
overfull gcell edges carry a spare net. The router left no violation, and the
final timing of the sign-off command gave +61.7 ps of setup and +11.1 ps of
hold (run 23).

A planned fix
~~~~~~~~~~~~~

Take a change to the sequencer's segment loading of 40 gates and 8 flip-flops
around the 32 ``segment_loading`` registers, whose centres stand 28.2 to
35.5 um from the west edge and 37.9 to 45.2 um up in run 35. The nearest
clusters are:

=======  ============  ===================  ====================
cluster  centre, um    from the registers'  from the farthest
                       centroid, um         register, um
=======  ============  ===================  ====================
7        25.4, 43.2    7.7                  12.7
6        38.0, 39.2    8.9                  15.2
1        27.8, 29.3    15.3                 21.3
2        10.6, 35.9    25.8                 31.9
=======  ============  ===================  ====================

Cluster 3, the third nearest in run 34, now stands at 37.9, 61.7 um, 27.3 um
from the registers' centroid. The fix takes the two flip-flops of each of the
four clusters and its 40 gates from the 42 of the three nearest. Every spare of
those three clusters lies within 23.0 um of every register, so no new gate
wire is longer than about 24 um, and the flip-flops of cluster 2 lie within
33.2 um. Every overfull gcell edge that the congestion report of run 35's
global route lists lies 249 to 308 um from the west edge, so the new wires
meet free tracks.

What a spare costs on a path follows from the kit's SS Liberty and the flow's
wire estimate (0.17 fF and 32 ohm per um, so 24 um adds 4.2 fF and 30 um
5.2 fF). The table gives the delay from the spare's input through the next x1
NAND2 that its wire reaches, with the 5% derate, so it includes the slower
edge that the wire hands on. The slvt NAND2, which the spares do not hold, is
given for comparison.

=====================  ======  ======  ======  ======  ======
spare, ps at SS        1 um    6 um    12 um   24 um   30 um
=====================  ======  ======  ======  ======  ======
``NAND2x1``, lvt       29.8    35.3    41.7    54.8    61.4
``NAND2x1``, slvt      27.5    32.1    37.6    48.7    54.6
``INVx2``, lvt         21.6    24.9    29.1    37.4    41.8
``BUFx2``, lvt         38.9    42.7    47.4    56.2    60.7
=====================  ======  ======  ======  ======  ======

A 24 um wire adds 25 ps to an lvt NAND2 and a 30 um wire 32 ps. The slvt cell
would save 6 to 7 ps a stage at these lengths.

In the final layout of run 35, timed at 1 GHz with sign-off's extraction, the
paths into the ``segment_loading`` registers keep at least 621.0 ps of setup
at SS and 20.9 ps of hold at FF, and the paths out of them 409.9 ps and
27.7 ps. Seven lvt stages with 24 um wires take 384 ps, and added gates only
raise hold, so the lvt spares serve this fix at 1 GHz as they did at 850 MHz.
With 30 um wires seven stages would take 430 ps, more than the paths out of
the registers keep, which is why the gates come from the three nearest
clusters. The same holds for the rest of the sequencer, whose registers keep
at least 183.2 ps.

The MAC lanes are the limit. Their worst path, from the multiplier's
redundant product into its product register in lane 2, keeps 41.7 ps of setup
at SS in the same timing, the rounding from the accumulator into the
write-back register of lane 2 keeps 42.4 ps, and 168 lane endpoints keep less
than 100 ps. The reciprocal unit's worst path keeps 42.6 ps. One lvt NAND2
with a 12 um wire takes 41.7 ps, all of that, and with 24 um it fails. Each
register on the lanes' paths under 75 ps has a cluster centre within 11.6 um
(6.4 um for half of them). The two registers of the worst path lie 7.3 and
8.3 um from their nearest centres, where an lvt NAND2 takes about 37 ps and
leaves about 4 ps. On these paths the lvt spares therefore serve a fix of one
gate only from the nearest cluster and with little margin, and a long wire is
driven from a spare inverter where the polarity allows, since a buffer adds
its own delay. A fix that adds two gates in a row to such a path cannot
be made in the metal layers alone, and slvt spares, at 6 to 7 ps a stage,
would not change that. Such a fix needs new base layers, in which the cells
around it are resized or placed again. The spare mix stays as it is in release
1.3, because the layout is fixed.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. The SRAMs connect to the M5 and M6 straps through their M4
pins. M8 and M9 carry the SoC grid and nothing of the block's.

Static IR drop is limited to 3% of the supply per rail (21 mV at TT, 0.7 V),
and that is the block's own share. The drop in the SoC grid above M7 is
budgeted at SoC level. The block's figure is taken with ideal sources where the
SoC's M8 straps cross the block's M7 straps, with the M8 straps every 20 um as
the integration notes state, and not with the whole strap as a source. Every
SRAM draws 3 mW in the analysis, 30 mW for the ten, and the logic draws what
the workload run's activity gives. In run 35 the worst drop was 7.1 mV at
either grade, 1.02% of the supply at 1 GHz and 1.01% at 850 MHz.

Workload power at TT, over the whole workload run of the testbench, is held to
at most 52 mW at the standard grade: the 30 mW assumed for the SRAMs and at
most 22 mW for the rest, half of release 1.0's 43.9 mW. At the 1 GHz grade the
SRAMs keep their fixed 30 mW, and the rest may take the standard grade's
energy a segment, which gives 30 + 22 x 1000/850 = 55.9, so the goal is
56 mW. The clock gating of release 1.1 gives the following, and the 200 spare
flip-flops of release 1.2 add about 0.5 mW to it in their clock pins and the
tree buffers that serve them. The columns are runs 18, 21 and 25 and the power
check of each grade in run 35, split by part with ``scripts/power_split.py``.
The record *Workload power of release 1.1* gives the steps of release 1.1. The
figures are estimates, because the SRAMs have a typical view only and the
activity comes from a zero-delay simulation.

===============================================  =======  =======  =======  =========  =======
part, mW                                         1.0      1.1      1.2      1.3,       1.3,
                                                                            850 MHz    1 GHz
===============================================  =======  =======  =======  =========  =======
SRAMs, 3 mW each as assumed                      30.00    30.00    30.00    30.00      30.00
SRAMs, the macro's view (clock pin, leakage)     24.18    4.26     4.26     4.26       4.78
sequential cells                                 8.11     3.51     3.69     3.78       4.44
combinational cells                              7.46     5.94     5.90     5.90       6.92
clock network                                    4.06     2.11     2.42     2.63       3.10
clock gates                                      0.08     0.27     0.31     0.24       0.28
total, as the sign-off command reports it        73.9     46.1     46.6     46.8       49.5
goal                                                                        52         56
===============================================  =======  =======  =======  =========  =======

A gated SRAM sees a clock edge only in the cycles in which it is selected, so
its view's clock-pin energy follows the selected cycles rather than every
edge.

The derivative's grid is built in the same way. Its rails and its M5, M6 and
M7 straps keep the 5:1 block's pitches and widths, and the vertical M7 straps
are its supply pins, where the SoC's M8 and M9 grid lands. Its static drop is
held to 3% per rail at the workload power of the 1 GHz grade, which is the
larger, with the feed points taken as for the 5:1 block where the SoC's M8
straps cross the M7 straps. Its workload power is held to the same goals. In
run 38 the worst drop is 1.11% at 1 GHz and the workload power 48.8 mW at 1
GHz and 46.2 mW at 850 MHz.

Cell budgets
------------

=====================  =================  ===========================================
budget                 limit              plan
=====================  =================  ===========================================
hold buffers           under 8% of cell   about 3,000 ``HB1xp67`` (0.058 um2 each),
                       area (540 um2 at   about 175 um2: 400 at the input registers,
                       the estimate)      600 on crossing bits, 1,500 on scan hops,
                                          500 on file write paths
SLVT                   35% of cells       LVT by default, SLVT only where a path
                                          needs it
cells                  104,000 in the     59,338 placed, the built size at RTL
                       limits             freeze, held to within 10% by the
                                          placed-cell script
=====================  =================  ===========================================

The hold-buffer figures are estimates until the clock tree is built. In run 35,
release 1.3, the final layout holds 5,823 hold buffers, 374.2 um2 or 3.82% of
the 9,782.3 um2 of cell area, and 1,273 slvt cells, 1.9% of 65,666. Placement
placed 56,822 cells besides the 1,836 spare cells and 8 revision ties, 4.2%
under the plan's 59,338 and inside its band, so the plan stands.

Verification
------------

The reference model in ``model/`` implements the chapter *Arithmetic* with
unbounded integers, checks every range it names, counts the phase schedule and
writes the vectors in ``tests/cases``. Its self-test compares the weights with
a floating-point MVDR solution and requires a relative error below 2^-7.

The top-level testbench is written from this specification and the chapter
*Interface*. Its runs are ``workload`` (four segments back to back with an
always-ready sink, printing ``FIGURE segment_cycles``), ``backpressure``,
``framing``, ``registers``, ``loading``, ``no_steering``, ``core_reset``,
``cfg_reset``, ``both_resets``, ``extremes``, ``crossing_resets`` and
``front_end``, which streams segments at the front-end's rate. The runs also
check ``STALL`` wherever they read ``STATUS``.
``segment_cycles`` is the largest interval in ``core_clk`` cycles between the
last beats of consecutive segments after the first, held to 3,544. The
workload and extremes runs also require every period to be exactly 3,472
cycles and every latency from beat 127 to the first beam to be the one that
*Interface* states. An assertion bound into ``mvdr_core`` from
``tb/beam_load_check.sv`` requires every load of a whole-beam register to come
from a lane result of the apply kind. The sign-off command's bench may not
reach inside the design, so ``make bench-assertions`` runs every testbench run
with it.

A second checker, bound into ``turin_mvdr`` from ``tb/stall_check.sv``, holds
``STALL`` to the cycle rule of *Interface*, section Registers, at every
``core_clk`` edge, and every ``STATUS`` read to the flag before its load edge.
It rebuilds the resets and the state of the bank being filled from the ports,
and reads only ``ENABLE`` and the flag inside the design, because the interface
gives neither the edge at which a ``CONTROL`` write takes effect nor the flag
between reads. In the runs of ``make bench-assertions`` no ``STATUS`` read was
loaded at an edge that moved the flag, so that case of the read rule is not
exercised. ``make stall-probes`` applies each wrong copy of the flag logic in
``tests/stall`` to a copy of the RTL and passes only when the bench runs named
for it fail on this checker.

The sign-off command judges the testbench on the RTL and the netlists,
coverage, mutants, equivalence, crossings, timing, the layout and its decks.
The project's own checks cover the rest of the targets. Each was seen to fail
once on a bad input.

===================  ============================================================  ==========================
check                what it holds                                                 run by
===================  ============================================================  ==========================
floorplan and scan   utilization within 1.5 points of 48%, the outline's die and   ``make check-floorplan``
                     core, macro keep-outs and sides, pin sides, sample pins,
                     chains, routing layers
scan shift           a pattern through every chain to its ``scan_out``             ``make scan-shift``
reset                no control output unknown after each reset, four-state,       ``make reset-x``
                     on the RTL and the netlist
bound assertions     whole-beam registers load only apply results, in every run    ``make bench-assertions``
placed cells         at most 65,272 placed cells (59,338 and 10%), spares apart    ``make placed-cells``
spare cells          each cluster and the totals by kind and clock as in the       ``make check-spares``
                     table of *Spare cells*, the unused spares within its reach
                     of every placed cell, tied inputs and open outputs except
                     for the spares that a change lists as used, one live tie of
                     each revision pair
SLVT share           at most 35% of cells, after synthesis and every layout stage  ``make synth``, the stages
hold buffers         under 8% of cell area, at every layout stage from the tree    the stages
SRAM clock lead      40 ps or more at FF, port registers within 30 ps of the mean  ``make clock-report``,
                     arrival, on sign-off's extraction of the final layout         the stages on estimates
revision ties        each metal revision bit read from a tie of its own or its     ``make revision-ties``
                     twin, the other open and within 5 um, the metal revision
                     read equal to the expected one
ECO base             the rebuilt final DEF equal to its outline's released one     ``make eco-base``
change's wiring      only the nets that a change touched are rewired, and no       ``make compare-wiring``
                     clock net, against the base's final DEF
change's masks       only the GDS layers that a change may alter differ from the   ``make eco-checks``
                     base's, and its components are the base's
wrong changes        the change's testbench fails on each wrong RTL patch in the    ``make eco-probes``
                     change's ``probes`` folder
hand-off views       every view present, of its corner and mode, the func mode at  ``make views``
                     both grades (``func`` and ``func850``), built from the final
                     DEF, in the manifest with its checksum
abstract pins        the abstract's die and every pin's shapes and layers, supply  ``make abstract-pins``
                     straps included, equal to release 1.0's for the 5:1 block
                     and to the derivative's own plan
===================  ============================================================  ==========================

The new checks were each seen to fail on a bad input: the spare check on a
layout without an interior cluster and on one with a ``cfg_clk`` spare
flip-flop clocked from ``core_clk`` (both passed before the count was held),
on an unlisted used spare and on twins that both drive their bit; the
revision check on release 1.2's netlist expected at 0x01; the wiring
comparison on a copy of the base with a clock net and an untouched net moved;
the mask comparison with M5 left off the layers that the change may alter.
``make eco-checks`` runs the project's checks on the change's final layout,
and ``make eco-bench-assertions`` every run of the patched testbench with the
bound assertions. The targets of a change are defined only when ``ECO_NAME``
names its folder in ``eco/``.

The block is flat, so timing across a hierarchy of partitions does not apply
to it.

Metal-only changes
------------------

Release 1.3 is a new base on every layer. From it on, the RTL, the flow's
scripts and settings and the constraints are frozen again. A later change of
function is an ECO made on the frozen layout with the spare cells and the
revision ties, and released on its own.

The base of every later ECO of the 5:1 block is the final DEF of release 1.3,
whose SHA-256, taken from the release run, stands in ``eco/base.sha256`` and in
the release record. An ECO build first rebuilds the base from the frozen files and runs
``make eco-base``, which compares the rebuilt final DEF with that checksum and
stops the build on any difference. The layout runs on a fixed number of
threads whatever make's ``THREADS``, so a rebuild with make's defaults gives
the released database.

An ECO has a folder of its own in ``eco/`` and consists of the following
parts.

- A scripted stage (``eco.tcl``) on the routed base database that connects
  spare cells, moves the revision bits' nets to their other ties, and lists
  the nets that it touched.
- Any change of the RTL or of a test as a patch (``rtl.patch``,
  ``tb.patch``), which make applies to a copy of the frozen sources, and wrong
  patches in ``probes/`` that the patched testbench must fail. The frozen files
  themselves are not edited.
- ``change.mk``, which sets the change's metal revision (``ECO_REVISION``) and
  the GDS layers that it may alter (``ECO_MASKS``).
- A sign-off configuration of its own with the same limits, a ``[frozen]``
  table that takes the base DEF as its start and keeps its ``base_layers``,
  pins and outline, and the ECO's own targets.

The stages that every change shares stay in the head: ``eco/route.tcl``
routes only the touched nets around the base's wiring, ``eco/final.tcl`` and
``eco/splice.py`` write the change's database and DEF, ``eco/views.tcl`` its
hand-off views, and ``eco/eco.mk`` holds the make rules. They are enabled by
naming the folder, as in ``make eco-signoff ECO_NAME=<folder>``.

A metal-only change keeps every cell and its place, the die, the pins and the
abstract LEF. It alters the metal and via layers of the GDS, the netlist, the
SPEF and the timing views, and it raises the metal revision that
``REVISION`` reads.

Two outlines
~~~~~~~~~~~~

The derivative of release 1.4 is a base of its own. Its base is its final DEF
of release 1.4, whose SHA-256 stands in ``eco/base_2to1.sha256`` beside
``eco/base.sha256``, and the release shows a rebuild with make's defaults giving
the same bytes. An ECO is made on one outline, and its build rebuilds and
compares that outline's base.

Each outline counts its metal revisions from 0. ``REVISION`` orders the
changes of one outline only, and each SoC carries one outline, so the
software of an SoC reads one sequence. A sequence shared by both outlines
would mislead it. Both bases read 0x00001300, and if a fix on the 5:1 block
became metal revision 1 and a fix on the derivative metal revision 2,
software that enables a feature from a value on, as it reads ``STALL`` from
0x00001201 on, would take the derivative at revision 2 to hold the 5:1
block's fix as well.

The stage scripts now serve both outlines, and a change to them must leave the
5:1 block's layout as released. The SHA-256 of its placed DEF is therefore
committed, CI compares the placed DEF of every landing with it, and
``make eco-base`` runs on the 5:1 block before any change of the flow lands,
since a difference that only the final DEF shows would otherwise first appear
in a release run.

Metal revision 1
~~~~~~~~~~~~~~~~

Metal revision 1 (release 1.2.1) was the first such change, made on the base
of release 1.2. It added the sticky input-stall flag ``STALL`` in bit 6 of
``STATUS`` with 15 spare gates and one spare flip-flop from clusters 1, 2, 19
and 47, routed the 32 nets that it touched on M1 to M5, altered eight masks (V1
to M5), and raised ``REVISION`` to 0x00001201. It was signed off in run 30.
Its folder (``eco/rev1``) left the head with release 1.3, and the release is
built from its own commit, ``3469e5f``. Release 1.3 has the flag as ordinary
RTL (section Host control) and reads ``REVISION`` 0x00001300, and every spare
of its layout is unused.

The change showed what a later one must allow for beyond the planned fix. A
wire across the block (about 170 um there) needed a repeater halfway, because
one buffer gave a slew of 341 ps at SS against the library's 320 ps, and a path
from a ``cfg_clk`` register needed three spare buffers to meet hold at FF.

The clip flag on both outlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 adds ``STATUS.CLIPPED`` (Interface, section Registers) as metal
revision 1 of each outline, and both read ``REVISION`` 0x00001301. One RTL
patch, one testbench patch and one set of wrong patches in ``eco/clipped``
serve both, and one script, ``eco/clipped/eco.tcl``, makes the change on each
outline's routed base. It finds every object by query, so no spare, net list
or coordinate of one outline stands in it. The patched RTL is synthesized once
(``build/clipped/synth``), and that netlist is the reference of equivalence
for both layouts. Metal revisions 2 and 3 carry the flag with the same
mapping, so ``eco/clipped`` stays in the tree outside the build and CI, and
release 1.4.1 builds from its own commit, ``18eec0f``. The flag's edge cases
are now in ``eco/steer_refusal/cases``.

Mapping
^^^^^^^

The first rounding step's register holds, for each part, the range flags
``above`` and ``below``, the guard and sticky bits and the low 16 bits of the
quotient. The synthesized netlist keeps no net for a part's clip, but it has,
for each part, the carry of the rounding increment (the guard bit and the low
15 bits of the quotient all set, the AND3 gates ``_067199_`` for I and
``_091999_`` for Q) and a buffered ``below`` (``_012677_``, ``_012680_``), and
the register gives the inverted ``above`` and bit 15. These were found by the
logic function of each net of the synthesized netlist and of both final
netlists, where they keep their names and polarity. A part's clip is then

   ``clip = NAND2(AOI21(carry, not q15, below), not above)``

two spare gates a part. The script checks that each named net is still driven
by the gate that synthesis gave it.

============================  ============================================  =====================
logic                         spares                                        clock
============================  ============================================  =====================
clip of I and Q               2 AOI21, 2 NAND2                              \-
a beam is being rounded       2 NAND2 over the four beam selects, and an    \-
                              inverter where a select's copy below M6
                              has the other polarity
set                           OAI22 (rounding and either clip)              \-
set wire to host control      INVx2 driver, a BUFx2 repeater about every    \-
                              90 um
sampled ``ENABLE``            flip-flop, 3 BUFx2 of hold delay              ``core_clk``
copy of ``ENABLE``            flip-flop loading the register's next state   ``cfg_clk``
                              and an inverter
falling ``ENABLE``, hold      2 NOR2, BUFx2 of hold delay                   \-
next state with the reset     OAI21 and an inverter                         \-
flag                          flip-flop                                     ``core_clk``
read of bit 7                 NAND2 of start_read and the ``STATUS``        ``cfg_clk`` register
                              decode, then OAI21 and an inverter, or two    of the read data
                              NOR2 and an inverter, by the polarity of the
                              cell where it enters
============================  ============================================  =====================

The fix is 22 gates and 3 flip-flops on each outline, in two units (the beam
output and host control), within the 40 gates and 8 flip-flops that *Spare
cells* plans for. The beam output takes its gates from three clusters on
either outline, and host control from four on the 5:1 block and six on the
derivative, since the script takes the nearest unused spare of each kind to
each gate's own logic. Three points of the mapping follow from the layout rather than the
logic. The router of the change keeps to M2 to M5, and a net whose wiring it
reroutes loses anything above, so a net that the change joins is taken as the
copy in its buffer tree, wired below M6, nearest the new logic. On the
derivative the outputs of the beam selects 1 to 3 and of the ``ENABLE``
register have no such copy. A select then comes from the D input of the next
select, which equals it except in a core reset, which clears the flag anyway,
and ``ENABLE`` from a ``cfg_clk`` spare flip-flop that loads the register's
next state (a cloned register, which equivalence accepts). The same script
does this on the 5:1 block, where the copy stands beside host control. The bit
enters the read data ahead of the buffer or inverter nearest the register whose
input is wired below M6. On the derivative the read multiplexer's output is
wired on M6 as far as the inverter before the register, so that one net is
rerouted from M6, and M6 and V5 change there.

The flag's registers stand beside host control, and one wire carries the set
from the beam output, 98.5 um on the 5:1 block and 164.7 um on the derivative.
Bit 0 of the metal revision moves from its low tie to its high twin, as in
release 1.2.1.

Both outlines side by side
^^^^^^^^^^^^^^^^^^^^^^^^^^

========================================  ============================  ============================
                                          5:1 block                     2:1 derivative
========================================  ============================  ============================
spares used                               25 (22 gates, 3 flip-flops)   25 (22 gates, 3 flip-flops)
clusters                                  1, 2, 6, 7, 9, 16, 20, 24,    0, 1, 8, 9, 16, 17, 48, 80,
                                          cfg3                          81, 89, cfg0
largest distance to the logic, um         17.2 (a hold buffer)          40.5 (the ``cfg_clk`` copy)
mean distance, um                         6.4                           6.9
set wire, um / repeaters                  98.5 / 1                      164.7 / 1
nets touched and rerouted                 58                            60
nets rerouted from above M5               0                             1
masks changed                             8 (V1 to M5)                  10 (V1 to M6)
flag's setup at SS, 1 GHz / 850 MHz, ps   +208.6 / +385.0               +110.3 / +286.7
flag's hold at FF, ps                     +27.7                         +44.3
block's setup at 1 GHz, hold at FF, ps    +32.2, +10.9 (the base's)     +67.4, +11.3 (the base's)
========================================  ============================  ============================

The figures come from the sign-off of each change, runs 40 to 43, and the
release run 44 gave the same on the same final DEFs. The flag's
setup starts at the rounding register and crosses on the set wire, which is
longer on the derivative.

The derivative's ``cfg_clk`` spares stand in a row at the south edge, so its
copy of ``ENABLE`` is 40.5 um from the register. That is beyond the 30 um of
the plan, which measures a placed cell's reach to the nearest spare, not the
choice among spares whose outputs can take a load below M6.

Metal revision 2
~~~~~~~~~~~~~~~~

Release 1.4.2 is metal revision 2 of each outline, made on the same release
1.4 bases as metal revision 1, and both outlines read ``REVISION`` 0x00001302.
It keeps the clip flag and mends two faults of the resets (Interface, section
Resets).

- ``m_axis_tvalid``, and with it the beam FIFO's pop, which reads the port's
  valid, is gated by the OR of the core reset's entry register and the two
  registers behind it, as ``s_axis_tready`` is, so no beat leaves while the
  core enters reset.
- The sequencer latches the start, and takes the active bank, its valid bit,
  ``LOADING`` and the commit count, at a start count of 2, the third edge after
  the start edge. The swap has landed by then, and the slave's reset has not
  yet cleared the host's registers when its first low sample falls after the
  start edge (section Steering banks).

One RTL patch, which holds the clip flag as well and applies to the frozen
sources, one testbench patch and one set of wrong patches in
``eco/reset_fixes`` serve both outlines. ``eco/reset_fixes/eco.tcl`` makes the
whole change on each outline's routed base: the clip flag as metal revision 1
made it, then the two mends, and last bit 1 of the metal revision moves from
its low tie to its high twin. Bit 0 stays on its low tie, since the change is
made on the base.

=============================  ===================================================
logic                          spares
=============================  ===================================================
clip flag                      22 gates and 3 flip-flops, as in metal revision 1
OR of entry and delay          NAND2 of the two registers' outputs, beside them
carried to the beam output     INVx2 15 um after the NAND2, then about every
                               70 um, in the polarity that the valid's gate needs
valid gated by the OR          5:1, NOR2 of the valid's QN and the OR, into the
                               AND2 ahead of the port buffer; 2:1, NAND2 of the
                               valid and the inverted OR, into the NOR2 there
start count of 2               NOR2 of ~start_count[1] and start_count[2]
=============================  ===================================================

The valid's output gate keeps its copy of the delayed core reset, which the OR
covers, and its other input takes the gated valid. The OR is made from the
entry and delay registers' own outputs beside them, which leaves the port more
setup slack than the carried reset's hold gate, two inverters further on.

The decode of the start count keeps its AND3 gate and output net, whose loads
are the settings' clock gate, the running bank, the drop and the latch of the
start. On the 5:1 block that net is wired above M5, where the change's router
does not reach, so the latch moves with the settings rather than the other
loads moving to a new net. The AND3 now takes ``busy & ~latched``,
``~start_count[0]`` and the NOR2. The latch two edges earlier also starts the segment's
copy of the steering vectors two cycles earlier, within the covariance phase,
and with it the cycles in which a host store access waits for the sequencer.

The change's testbench patch checks in every run that ``m_axis_tvalid`` and
``s_axis_tready`` are low from the second edge of a core reset until the core
logic leaves it. The ``core_reset`` run enters the reset with a beat waiting
after 0, 1, 40, 64, 126 and 127 beats of a segment, with the sink turning ready
just after the first edge, and requires the waiting beat's data to hold. The
reset runs start with the sink ready, so a beat offered in a reset at power-up
is taken and fails. The ``cfg_reset`` run first samples a configuration reset of
minimum length 1 to 6 edges after the edge that took beat 127, on both
``cfg_clk`` phases and twice with a commit pending, and requires the segment's
128 beams, ``NO_STEERING`` unchanged and ``WEIGHT_COMMIT`` of its start from
the third edge on, and the segment dropped at the first and second. Thirteen
wrong patches in ``eco/reset_fixes/probes`` are each caught, among them release
1.4.1's RTL, each mend alone and the five of the clip flag. A valid held from
the entry register alone has no probe, since with resets of the minimum length
the core logic's reset empties the FIFO before that register falls, so no port
tells it from the mend.

========================================  ============================  ============================
                                          5:1 block                     2:1 derivative
========================================  ============================  ============================
spares used                               32 (29 gates, 3 flip-flops)   31 (28 gates, 3 flip-flops)
of which for the two mends                7 gates                       6 gates
clusters                                  1, 2, 6, 7, 9, 10, 13, 16,    0, 1, 8, 9, 10, 16, 17, 34,
                                          20, 24, 25, 36, 44, cfg3      43, 48, 74, 80, 81, 89, 92,
                                                                        cfg0
largest distance to the logic, um         17.2 (a hold buffer)          40.5 (the ``cfg_clk`` copy)
mean distance, um                         6.5                           7.1
wire of the entry OR, um / inverters      198.8 / 4                     208.0 / 3
nets touched and rerouted                 78                            79
nets rerouted from above M5               0                             1
masks changed                             8 (V1 to M5)                  10 (V1 to M6)
``m_axis_tvalid`` setup at SS, 1 GHz, ps  +69.2                         +63.6
``m_axis_tvalid`` hold at FF, ps          +64.3                         +61.2
block's setup at 1 GHz, hold at FF, ps    +32.2, +10.9 (the base's)     +63.6 (the valid), +11.3
========================================  ============================  ============================

The figures come from the sign-off of each change at 1 GHz, runs 48 and 49,
which the release run of 1.4.2, run 52, gave again. Metal revision 3 carries
both mends with the same mapping, so ``eco/reset_fixes`` and its four sign-off
configurations (``signoff/*_reset_fixes*.toml``) stay in the tree outside the
build and CI, and release 1.4.2 builds from its own commit, ``c56a0a0``.

Metal revision 3
~~~~~~~~~~~~~~~~

Release 1.4.3 is metal revision 3 of each outline, made on the same release
1.4 bases, and both outlines read ``REVISION`` 0x00001303. It keeps the clip
flag and both mends of metal revision 2, and the slave judges its refusal of
``STEER`` writes by the bank that the segment has taken, and before its start
is latched by the active bank (section Steering banks), since the running
bank holds the previous segment's bank until the latch.

One RTL patch, which holds metal revision 2 as well, one testbench patch and
one set of wrong patches in ``eco/steer_refusal`` serve both outlines.
``eco/steer_refusal/eco.tcl`` makes metal revision 2 as its own script did,
then the mend, and last moves bits 0 and 1 of the metal revision to their high
twins.

Synthesis folds the comparison of the running and active banks into one AO331
gate (``_079633_``), whose two products are busy with the running bank and the
inverted active bank, and busy with the inverted running bank and the active
bank, and whose third input is ``PENDING`` or an address outside ``STEER``, so
that its output is high for a write that the store does not serve. The busy net
is wired up to M7 on the 5:1 block, so the gate keeps its busy inputs, and the
running bank in each product is replaced by its AND with ``latched``:

=============================  ===================================================
logic                          spares
=============================  ===================================================
latched and running bank       NOR2 of ``latched``'s QN and the running bank's QN,
                               into A2
latched and not running bank   NOR2 of ``latched``'s QN and the inverted running
                               bank, into B2
=============================  ===================================================

The RTL states the same logic as the sequencer reporting
``latched ? running_bank : active_bank``, which equals the active bank until the
latch, so that the comparison with the inverted active bank is false there.
Equivalence proves the two forms the same.

The script passes over a spare gate whose use would leave some placed cell
farther than 30 um from every unused spare of its kind, so that the reach of
section Spare cells holds after the change. On the 5:1 block the nearest
second NOR2, in cluster 2, was the last within reach of one cell, so both
NOR2 gates come from cluster 1.

The change's testbench patch adds ten trials to the ``cfg_reset`` run. In each,
a segment takes bank 1 and ends, a configuration reset of minimum length makes
bank 0 active with no valid bank, and a segment is sent that starts at S on
bank 0 and is dropped. A write to a ``STEER`` element is offered so that the
slave takes it at S − 7 to S + 2, one position a trial, on both ``cfg_clk``
phases, and every write must be answered with OKAY and read back. The positions
are aimed by the edges at which ``s_axil_awready`` is seen high, and a position
that a trial misses is tried again, so the run fails if any of the ten goes
unjudged. Release 1.4.2's RTL is refused at S − 3, S − 2 and S − 1. Four new
wrong patches are caught with the thirteen of metal revision 2, which carry the
mend: release 1.4.2's RTL with the new revision value, a refusal that never
applies, a mend that reports the active bank at a start count of 0 alone, and
a running bank taken at the start edge, before the swap.

========================================  ============================  ============================
                                          5:1 block                     2:1 derivative
========================================  ============================  ============================
spares used                               34 (31 gates, 3 flip-flops)   33 (30 gates, 3 flip-flops)
of which for the refusal                  2 NOR2, cluster 1             2 NOR2, cluster 33
largest distance to the logic, um         17.2 (a hold buffer)          40.5 (the ``cfg_clk`` copy)
mean distance, um                         7.0                           6.9
nets touched and rerouted                 84                            86
nets rerouted from above M5               0                             1
masks changed                             8 (V1 to M5)                  10 (V1 to M6)
block's setup at 1 GHz, hold at FF, ps    +32.2, +10.9 (the base's)     +62.5 (the valid), +11.3
========================================  ============================  ============================

The figures come from the sign-off of each change at 1 GHz, runs 58 and 57,
which the release run of 1.4.3, run 61, gave again.
The derivative's least setup, on ``m_axis_tvalid`` from the core reset's
entry register, is 1.1 ps below metal revision 2's, since the change reroutes
that wire again. On the 5:1 block the path from the running bank through the
new gates is now the worst into the slave's transfer state (``u_host.phase``)
at SS and TT at 850 MHz, with +730.0 ps at SS. In metal revision 2 the path
from ``busy`` was the worst there at SS, and the ``s_axil_bready`` input at
TT, so the SoC-level timing now lists the TT difference too.
