First mutation run
==================

The first run of sign-off's mutation check, at commit ``a7fb1b8``, with the
eleven testbench runs passing in the simulator, stopped before any mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 62 s
           error run: with no mutant on, run test=workload of turin_mvdr_tb does not pass on
           the RTL as Yosys reads it: BENCH FAIL, after: ERROR [core cycle 2847] workload
           segment 0 beat 0 beam 0: got (-9594, 12919), expected (-27, -30)

The mutation check simulates the RTL as Yosys with the slang front end reads
it, so the failure meant that this reader and the simulator disagreed on some
unit. Each unit was read alone by the same front end and dropped into the
simulation of the source in place of its own RTL. The lane, the reciprocal
unit, the core and the beam output passed their benches that way, and so did
every periphery unit but the steering store, whose ``test=registers`` run then
read back only the first byte of element 0 of every host write:

.. code-block:: text

   ERROR [core cycle 1706] STEER[0][0] reads 0000005a, expected 00c3ff5a (mask ffffffff)
   ERROR [core cycle 1732] STEER[0][1] reads 00000000, expected 01c3fe5a (mask ffffffff)

The host read-modify-write merged each byte at the offset
``32 * host_element[0] + 8 * i``. The front end read that variable offset
wrongly. Two writes with constant offsets, one for each element, give the same
function in every reader (``92849bd``). Equivalence checking could not have
shown this, since synthesis reads the RTL through the same front end, so the
synthesized netlists before ``92849bd`` carry the same fault.

After the fix the mutation check passed:

====================  ==============  ==============
item                  before          after
====================  ==============  ==============
runs with no mutant   workload fails  all pass
mutants, all modules  not run         passed
mutants, control      not run         passed
survivors             \-              4
====================  ==============  ==============

The four survivors were a scoreboard compare in the solve engine, one bit of a
Newton product in the reciprocal unit, the sample buffer's read-enable register
and the reset term of a beam-output clock-gate enable.

================================  ==========================================  ================
survivor                          test added                                  now
================================  ==========================================  ================
``recip_unit.sv:229``,            case ``reciprocal_sweep`` in                caught
``estimate_7[9]`` stuck at 1      ``test=extremes``: 16 segments with
                                  diagonal matrices whose 128 pivots sit on
                                  both sides of each seed entry's rounding
                                  step
``beam_output.sv:85``, reset      ``test=core_reset`` resets the core at each  caught
term of the beam 0 accumulator    of the 11 cycles of a sample period and
gate inverted                     requires the next segment to be exact
``solve_engine.sv:551``,          none                                        survives
scoreboard clear inverted
``sample_buffer.sv:46``,          none                                        survives
``read_q`` stuck at 1
================================  ==========================================  ================

Two survivors remain, and they are listed as weaknesses of the testbench. The
solve engine's schedule does not depend on the data, so no job ever waits on
its scoreboard, and the inverted clear shows only as a segment period of 3,469
cycles in place of 3,472. Every result stays exact. The specification bounds
the period at 3,544 and does not fix it, so no check of the exact figure was
added. The stuck read enable of the sample buffer reloads the read-vector
register every cycle from a read port that holds its last value, so nothing
that the core reads changes. It costs power only.
