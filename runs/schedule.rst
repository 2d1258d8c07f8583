Phase schedule of the built solve
=================================

The testbench measures a segment period of exactly 3,472 cycles, with 517
cycles of factor and solve, while the specification's phase table and the
reference model gave 398 and 3,352. The specification and the model were
written before the RTL and counted a dependency bound: a read issued in the
cycle in which the writer's result became readable, jobs started out of order
as soon as their operands were in, the early terms of a pivot or column
numerator issued ahead of its last operand, and the weights run under the last
back-substitution steps. The solve engine does none of these.

Trace
-----

The core's unit testbench was built with a scratch copy that printed every job
as it left the job register (kind, row, column, lane), every file write and
scoreboard clear, each reciprocal start and result, and the start and end of
the weight pass. The copy was not committed. In the workload case the first
segment starts at trace cycle 4, so cycle 1,543 of the trace is cycle 1,539 of
the segment. Around column 1 it shows:

.. code-block:: text

   P 1572 DISPATCH type 0 row 1 col 1 len 2 dest 2 src 1 2 lane 001
   P 1582 RSTART tag 01
   P 1592 RDONE addr 2
   P 1593 DISPATCH type 3 row 0 col 1 len 2 dest 37 src 36 37 lane 001
   P 1600 DISPATCH type 2 row 2 col 1 len 1 dest 4 src 4 2 lane 010
   P 1609 DISPATCH type 0 row 2 col 2 len 3 dest 5 src 4 5 lane 001

Pivot p_1 leaves at 1,572 and its reciprocal is written at 1,592. The column
entry l_21 could leave at 1,593, but it stands in the stream behind the four
forward numerators t_b1, which leave every other cycle from 1,593, so it leaves
at 1,600, and p_2 follows 9 cycles later. The rules that set the 517 cycles are
the job stream's fixed order from one job register, the scoreboard on the two
entries of each job's newest terms, checked in the cycle in which the job
leaves (one ahead of its file read) and cleared only when the file takes the
word, the settling cycle of jobs aligned to a running exponent, and the weight
pass that waits for an empty scoreboard. No reciprocal result was ever held for
a write port.

Where the 119 cycles go
-----------------------

By step, from cycle 1,539 of the segment:

==================================  ==============  ==============
step                                specification   built
==================================  ==============  ==============
columns 0 to 6, p_0 to p_7          189 (7 x 27)    249 (29 to 38)
column 7 to the first form          27              37
quadratic forms and back            172             203
substitution
weights after the last step         10              28
factor and solve                    398             517
==================================  ==============  ==============

By rule, taken out of the new model one after another in scratch copies (the
order matters, because the rules overlap):

===============================================================  ======  =====
rule removed                                                     phase   saved
===============================================================  ======  =====
built                                                            517
scoreboard clear visible in the write cycle, read at c + 8       484     33
aligned jobs leave in the cycle they are found ready             463     21
weight pass starts as the stream empties                         455     8
===============================================================  ======  =====

The remaining 57 cycles come from the in-order stream, the pivots and column
numerators that issue every term after their newest operand, and the weight
pass run after the whole stream. They were not split further, since the model
now issues in order only.

Fix
---

The model's schedule now follows the built rules: the job stream in its RTL
order, a single job register, the scoreboard's two entries per job, the
settling cycle, reciprocal results through a free write port, and the weight
pass after an empty scoreboard. Its dispatch cycle and lane match the trace for
all 196 jobs in each of the 31 segments of the nine cases of
``tests/cases``, with the first apply step at cycle 2,056 in each. The
specification's phase table and its section on factor and solve state these
rules and figures. ``make model`` passes, and the case vectors are unchanged.

=========================================  =============  ===========
figure                                     before         after
=========================================  =============  ===========
factor and solve (cycles)                  398            517
drain (cycles)                             7              8
normalize tail (cycles)                    30             34
segment (cycles)                           3,352          3,472
spare against 3,544                        192            72
lane latency at which the limit is missed  14             10
=========================================  =============  ===========

The model's own checks were seen to fail on bad inputs. With the pivots'
scoreboard entries replaced by their destination, it stops with ``pivot 1
reads entry 1 before column 10 writes it``. With a one-term job that rewrites
z_07 put after q_0 and a lane latency of 4, it stops with ``early write
overwrites entry 43 before form 0 reads it``.

Not checked
-----------

The lane-latency figures come from the model alone, with the drain and the
weight wait following the latency. The RTL counts the weight wait as a fixed
8 cycles. The rule for a reciprocal result that finds no free port is modeled
but never occurred in the traced cases. The RTL and the testbenches were not
changed, and apart from the traced copy of the core's unit testbench, which
passed every case, neither the unit testbenches nor the sign-off bench were
run again.
Three figures outside the schedule sections still follow the old schedule:
the specification's section on the covariance store gives the last pass 30
cycles and its first read 101 cycles later (the trace gives 34, and the first
read 154 cycles after it), its section on the reciprocal unit says the
sequencer reserves the result's write slot (the solve engine holds the result
until a port is free), and the design review quotes the model's 3,352 cycles
twice.
