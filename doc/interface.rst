Interface
=========

``turin_mvdr`` takes segments of 128 sample vectors of eight complex channels on
a 256-bit AXI4-Stream input and returns four nulled beams a sample on a 128-bit
AXI4-Stream output. A 32-bit AXI4-Lite slave on ``cfg_clk`` programs the
steering vectors and the diagonal loading, and reads status and weights.

Clocks
------

============  ===========  ==============  ==========================================
clock         1 GHz grade  standard grade  notes
============  ===========  ==============  ==========================================
``core_clk``  1000 ps      1176.4 ps       everything but the AXI4-Lite slave
``cfg_clk``   2000 ps      2352.8 ps       divided from the source of ``core_clk``
                                           outside the block, rising with every
                                           other ``core_clk`` rise
============  ===========  ==============  ==========================================

One layout serves both grades, with ``core_clk`` at 1 GHz or at 850 MHz and
``cfg_clk`` at half of it. Every figure in this chapter that is counted in
clock cycles is the same at both grades. The two clocks are synchronous, and
every path between them is timed. The ``core_clk`` edges on which ``cfg_clk``
also rises are called shared edges below.

Ports
-----

=====================  ====  =====  ==========  =====================================
port                   dir   width  clock       function
=====================  ====  =====  ==========  =====================================
``core_clk``           in    1                  core clock
``cfg_clk``            in    1                  configuration clock
``core_rst_n``         in    1      core_clk    synchronous reset of the core, low
``cfg_rst_n``          in    1      cfg_clk     synchronous reset of the slave, low
``s_axis_tdata``       in    256    core_clk    sample vector
``s_axis_tvalid``      in    1      core_clk
``s_axis_tlast``       in    1      core_clk    last beat of a segment
``s_axis_tready``      out   1      core_clk
``m_axis_tdata``       out   128    core_clk    four beams
``m_axis_tvalid``      out   1      core_clk
``m_axis_tlast``       out   1      core_clk    last beat of a segment
``m_axis_tready``      in    1      core_clk
``s_axil_awaddr``      in    12     cfg_clk
``s_axil_awvalid``     in    1      cfg_clk
``s_axil_awready``     out   1      cfg_clk
``s_axil_wdata``       in    32     cfg_clk
``s_axil_wstrb``       in    4      cfg_clk
``s_axil_wvalid``      in    1      cfg_clk
``s_axil_wready``      out   1      cfg_clk
``s_axil_bresp``       out   2      cfg_clk     OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out   1      cfg_clk
``s_axil_bready``      in    1      cfg_clk
``s_axil_araddr``      in    12     cfg_clk
``s_axil_arvalid``     in    1      cfg_clk
``s_axil_arready``     out   1      cfg_clk
``s_axil_rdata``       out   32     cfg_clk
``s_axil_rresp``       out   2      cfg_clk     OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out   1      cfg_clk
``s_axil_rready``      in    1      cfg_clk
``scan_en``            in    1                  scan shift enable, 0 in operation
``scan_in``            in    16                 scan chain inputs
``scan_out``           out   16                 scan chain outputs
=====================  ====  =====  ==========  =====================================

Every stream and slave port follows the AXI4 handshake rules, and the block
never makes its valid wait for a ready. ``scan_out`` is driven low in
operation. The ports hold no ``tkeep``, ``tuser`` or ``prot`` signals.

Sample stream
-------------

Channel c of a beat is ``s_axis_tdata[32c+31:32c]``, with I in the lower 16
bits and Q in the upper 16, both two's complement. One beat is one sample time.
A segment is 128 beats, and ``s_axis_tlast`` must be high on beat 127 and on
no other.

The ingest counts beats from 0. A segment whose ``tlast`` comes early is
dropped at that beat, and the next beat is beat 0 of a new segment. A segment
whose beat 127 has no ``tlast`` is dropped, and the beats that follow are
dropped up to and including the next beat with ``tlast``, after which the next
beat is beat 0. Each dropped segment adds one to ``FRAMING_ERRORS``. After a
core reset the next accepted beat is beat 0, so a front-end caught in mid
segment is dropped once and then framed again.

Two banks each hold one segment, and one fills while the other is processed.
The ingest fills them in turn, bank 0 first after a core reset. The bank being
filled changes, and becomes full, at the edge after the one that takes beat 127
of a segment that is complete (``tlast`` on beat 127). A dropped segment leaves
its bank as it was. A full bank is freed by the segment that holds it once that
segment has read its last sample vector, or within five cycles of its start
when it is dropped for want of a valid steering bank. A segment in a full bank
behind one so dropped starts at most 8 cycles after the dropped segment's
start.

``s_axis_tready`` is a register. In the cycle after a ``core_clk`` edge it is
high when ``CONTROL.ENABLE`` was set before that edge and the bank being filled
is free after it, with one exception. Ready is low for the cycle after an edge
at which it was high, the next beat to be written is beat 127 and the other bank
is full, since a beat taken at that edge would close the segment with no free
bank. The exception never applies while the beats after a beat 127 without
``tlast`` are dropped, because none of them is written. Ready is therefore low
while both banks are taken, which happens when segments arrive faster than one
a segment period or when the beam output is held back. It is also low for one
cycle after ``ENABLE`` is set, since it follows ``ENABLE`` one edge late, and
after each core reset as section Resets states. At the front-end's rate of one
segment every 5,440 cycles it stays high except for those cycles.

Beam stream
-----------

Beam b of a beat is ``m_axis_tdata[32b+31:32b]``, with I in the lower 16 bits
and Q in the upper 16. Beat t of a segment carries the four beams of sample t,
and ``m_axis_tlast`` marks beat 127. The words follow Arithmetic, section
Beams, bit for bit. Beats leave in sample order through a four-beat FIFO, and
while ``m_axis_tready`` is low the block stops computing beams once the FIFO is
full, without losing any. A segment that starts with no valid steering bank is
taken in and dropped without beams, and adds one to ``NO_STEERING``.

Segment start
-------------

A segment starts when its bank is full and the previous segment's beams have
all been computed. This is the first cycle of the covariance phase. At that
cycle, in this order:

1. If a commit is pending, the banks swap: the committed bank becomes active,
   ``COMMITS`` counts up, and ``PENDING`` clears.
2. The segment takes the active bank, its valid bit, the commit count and
   ``LOADING``. It uses these to its end, whatever the host writes later.

The bank bits are ``cfg_clk`` registers, so the swap lands at the edge that
ends the start cycle if it is a shared edge, and otherwise at the shared edge
after it. The segment reads its settings at the third edge after the one that
begins the start cycle, so it takes the swap and no write that the slave
accepted after the start cycle began.

The segment period is the number of ``core_clk`` cycles between the last beam
beats of two consecutive segments. When segments wait at the input and the sink
is always ready, it is exactly 3,472 cycles, within the specification's limit
of 3,544, because the phase schedule does not depend on the data. The period is
the sum of the phases: 1,536 cycles of covariance, 517 of factor and solve,
1,408 of apply and 11 of hand-over (the start and the drain).

A segment finds the core idle when, at the edge that takes its beat 127, no
segment is in progress and the other bank holds no segment. It then starts two
cycles after that edge, its first apply term follows 2,056 cycles after the
start, and the first sample takes 25 cycles through the lanes, the rounding and
the FIFO. ``m_axis_tvalid`` therefore rises with the first beam beat at the
2,082nd ``core_clk`` edge after the edge that took beat 127, and the first edge
that can take the beat is the 2,083rd, a latency of 2,083 cycles. When segments
are sent back to back to an idle block with an always-ready sink, the first has
this latency, the second 5,427 cycles and every later one 5,433 cycles, counted
in the same way, because each of these waits for a free bank and for the
segment ahead.

Registers
---------

Addresses are byte offsets, and bits 1:0 of an address are ignored. Writes
honor ``wstrb`` a byte at a time, in the store too. A write to a read-only or
unmapped address, or a refused write, gives SLVERR and changes nothing. A read
of an unmapped address gives SLVERR with data 0.

========  ===================  ======  ==========  =====================================
offset    name                 access  reset       contents
========  ===================  ======  ==========  =====================================
0x000     ``ID``               RO      0x4D564452  block identifier
0x004     ``CONTROL``          RW      0           bit 0 ENABLE: accept samples
0x008     ``STATUS``           RO      0           see below
0x00C     ``LOADING``          RW      0           diagonal loading, unsigned
0x010     ``COMMIT``           WO      \-          bit 0 written as 1: commit the
                                                   inactive steering bank
0x014     ``SEGMENTS``         RO      0           segments whose beams are computed,
                                                   each counted at the edge at which
                                                   its last result leaves the lanes,
                                                   before its last beats are rounded
                                                   and offered
0x018     ``FRAMING_ERRORS``   RO      0           segments dropped by framing
0x01C     ``NO_STEERING``      RO      0           segments dropped with no valid bank
0x020     ``SUBSTITUTES``      RO      0           segments with a substitute pivot or
                                                   quadratic form
0x024     ``MATRIX_EXP``       RO      0           matrix exponent e of the last
                                                   factored segment, signed
0x028     ``COMMITS``          RO      0           bank swaps since reset
0x02C     ``WEIGHT_SEQ``       RO      0           the value that ``SEGMENTS`` takes
                                                   when the segment that solved the
                                                   readable weights is counted (1 for
                                                   the first segment after a core
                                                   reset), 0 for none
0x030     ``WEIGHT_COMMIT``    RO      0           ``COMMITS`` at that segment's start
0x034     ``WEIGHT_EXP01``     RO      0           Ew_0 in bits 11:0, Ew_1 in 27:16,
                                                   signed, other bits 0
0x038     ``WEIGHT_EXP23``     RO      0           Ew_2 in bits 11:0, Ew_3 in 27:16,
                                                   other bits 0
0x03C     ``REVISION``         RO      see below   base release in bits 15:8, metal
                                                   revision in bits 7:0
0x100     ``STEER[b][i]``      RW      none        steering element i of beam b at
                                                   0x100 + 32b + 4i, I in bits 15:0,
                                                   Q in 31:16
0x200     ``WEIGHT[b][i]``     RO      none        weight mantissa w_bi at
                                                   0x200 + 32b + 4i, same format
========  ===================  ======  ==========  =====================================

The bits of ``STATUS`` are the following.

===  ==============  ===============================================
bit  name            meaning
===  ==============  ===============================================
0    VALID0          steering bank 0 holds a committed set, cleared
                     only by a configuration reset and left set by
                     writes into the bank
1    VALID1          the same for steering bank 1
2    PENDING         a commit waits for the next segment start
3    ACTIVE          the active steering bank
4    BUSY            a segment is in progress, cleared at the edge
                     that counts it in ``SEGMENTS``
5    CORE_RESET      the core is in reset
6    STALL           a beat was offered while both banks were full and
                     ``ENABLE`` was set, held until ``ENABLE`` is
                     cleared or the core is reset
7    CLIPPED         a beam part of a computed beat was saturated,
                     held until ``ENABLE`` falls or the core is reset
                     (metal revision 1 on, 0 before)
===  ==============  ===============================================

The slave takes no transfer while the core is in reset, so CORE_RESET reads as
1 only in a read that was accepted just before the reset reached the slave.
Bits that no field names read as 0, in every register, and writes to them are
ignored. A read of ``COMMIT`` returns 0 with OKAY.

``STALL`` tells the host that the front-end had to wait for room, which a
front-end with little buffering can't afford. It belongs to the ``core_clk``
domain, like ``BUSY``. At each ``core_clk`` edge at which the core logic is out
of reset it is

- set when the edge samples ``s_axis_tvalid`` high while ``ENABLE`` is set and
  the bank being filled is full (section Sample stream),
- cleared when the edge samples ``ENABLE`` clear,
- otherwise kept.

A core reset clears it at the first edge of the core logic's reset, and it
stays clear after the reset, since the reset also empties both banks. The bank
being filled is full, as the edge samples it, from the second edge after the
one that takes beat 127 of a complete segment while the other bank is full,
through the edge after which ready rises again. In a run whose segments are
sent back to back, ``STALL`` is therefore set at the second edge after each
beat 127 from the second segment on, because the next segment's beat 0 is
offered at once. The one-cycle drops of ready described in section Sample
stream never set it, since the bank being filled has room then, and neither
does a beat offered while ``ENABLE`` is clear. ``ENABLE`` set again while both
banks are full, as they can be after a configuration reset alone, sets
``STALL`` at the first edge that samples it set if a beat is offered. A
front-end at its rate of one segment every 5,440 cycles with an always-ready
sink never sets it.

A configuration reset alone clears ``ENABLE`` and so clears ``STALL`` at the
next ``core_clk`` edge. To clear the flag in operation the host writes
``CONTROL`` with ``ENABLE`` 0 and then 1. Note that ready is low from the edge
that takes the first write until one cycle after the second, so a beat offered
in that window waits without setting the flag, because the bank being filled
has room.

``CLIPPED`` tells the host that a beam left the block saturated. A clipped
sample spreads into every range bin of the range FFT downstream, and the host
can then lower the scale of the steering vectors or raise ``LOADING``. The flag
is made in the metal layers, so it exists from metal revision 1 of either
outline on (``REVISION`` 0x00001301), and the base layouts read bit 7 as 0.

Each part of a beam word is rounded in two steps (Arithmetic, section Beams).
The first step registers, for each part, whether the quotient
``q = floor(acc / 2^s)`` lies above 32,767 or below -32,768, the guard bit
(the first bit below the quotient) and the low 16 bits of q. A part is clipped
when q lies above or below that range, or when q is 32,767 and the guard bit is
set, since rounding then carries it to 32,768. A part with q of -32,769 and the
guard bit set rounds to -32,768, which is representable, but the register
holds nothing that tells it from a larger magnitude, so it counts as clipped.
Exact words 0x7FFF and 0x8000 that need no saturation don't count.

``CLIPPED`` belongs to the ``core_clk`` domain. Beats are rounded one beam a
cycle once the core completes a sample, and each rounded beam enters the beam
FIFO at the next edge. At each ``core_clk`` edge at which the core logic is out
of reset the flag is

- set when the edge writes a beam with a clipped part into the FIFO,
- otherwise cleared when the edge samples ``ENABLE`` clear and the edge before
  it sampled ``ENABLE`` set,
- otherwise kept.

A set at the edge that samples ``ENABLE`` falling therefore wins, and the flag
is not held clear while ``ENABLE`` stays clear. A full bank starts and computes
its beams whatever ``ENABLE`` is, so the segments that drain after the host
clears ``ENABLE`` still set it. A beat's clip is in the flag from at least one
edge before the edge that raises ``m_axis_tvalid`` with the beat, that is two
edges before the first edge that samples the beat offered, and at the
earliest two edges after the edge that accepts the fourth beat ahead of it,
since the FIFO holds four beats. To clear the flag the host writes ``CONTROL``
with ``ENABLE`` 0, which clears it at the next ``core_clk`` edge, and then 1.
A core reset clears it at the first edge of the core logic's reset, and it
stays clear after the reset, which also empties the lanes and the FIFO. A
configuration reset alone clears ``ENABLE``, so it clears a set flag at the
next ``core_clk`` edge if ``ENABLE`` was set, and leaves it as it is if
``ENABLE`` was already clear. A segment that the reset lets finish can then set
it again.

The read data of a register is loaded at the ``cfg_clk`` edge at which
``s_axil_rvalid`` rises. A read of ``STATUS`` returns ``STALL`` and
``CLIPPED`` as they stood before that edge, so a read loaded at the edge that
sets or clears a flag returns the old value.

``REVISION`` tells the host which layout it talks to. Bits 15:12 hold the major
and bits 11:8 the minor number of the base release, 1 and 3 for release 1.3.
Bits 7:0 hold the metal revision, 0 on the base layers of release 1.3, and are
raised by each later change that alters only the metal layers. Release 1.3
therefore reads ``0x00001300``. Earlier layouts read their own value, such as
``0x00001201`` on release 1.2.1, and metal revision 1 of either outline of
release 1.4 reads ``0x00001301`` (release 1.4.1). Metal revision 2 of either
outline (release 1.4.2) reads ``0x00001302``, and metal revision 3 (release
1.4.3) reads ``0x00001303``. A write to ``REVISION`` gives SLVERR and changes
nothing.

``CONTROL``, ``LOADING``, ``COMMITS`` and the bank bits ACTIVE, VALID0, VALID1
and PENDING belong to the ``cfg_clk`` domain. The counters, ``MATRIX_EXP``,
the weight registers, BUSY, STALL and CLIPPED belong to the ``core_clk`` domain, and the
counters count modulo 2^32.

Steering banks
--------------

The steering store holds two banks of 32 elements. The host reads and writes
only the inactive bank. Writing 1 to ``COMMIT`` sets the inactive bank's valid
bit and ``PENDING``, and the banks swap at the next segment start. While
``PENDING`` is set, a write to ``STEER`` or ``COMMIT`` is refused. A write to
``STEER`` is also refused while a running segment took the inactive bank, which
can happen only after a configuration reset alone. A segment holds the active
bank from its start, after the swap of its start, so until it reads its
settings it never holds the inactive bank, whatever an earlier segment took.

The store has no write mask. A host write reads the 64-bit word that holds two
elements, merges the enabled bytes and writes it back, so neither element is
disturbed by a write to the other.

Weights
-------

A solve writes its weights into the weight bank that the host is not reading,
then swaps the weight banks and updates ``WEIGHT_SEQ``, ``WEIGHT_COMMIT`` and
the exponents in one cycle. A single read returns the bank current when the
store serves it. To read one consistent set, the host reads ``WEIGHT_SEQ``, the
32 words and ``WEIGHT_SEQ`` again, and repeats while the two differ.

Where requests meet
-------------------

=============================================  ===========================================
case                                           outcome
=============================================  ===========================================
write to ``STEER`` while ``PENDING``           SLVERR, no change
``COMMIT`` while ``PENDING``                   SLVERR, no change
``COMMIT`` and a segment start in one cycle    the commit is seen at the next segment
                                               start, since the swap reads ``PENDING``
                                               before the write takes effect
write to ``LOADING`` during a segment          the running segment keeps the value it
                                               took at its start
write to ``STEER`` at a segment start, with    OKAY and written, since the starting
``PENDING`` clear                              segment takes the active bank, even when
                                               the segment before the last configuration
                                               reset took the bank that is now inactive
write to ``LOADING`` and a segment start       a write answered before the start is
                                               taken by that segment, one accepted
                                               after it is not, and one in between
                                               may be either
host store access and the sequencer in one     the sequencer goes first, and the host
cycle                                          access waits for a free cycle
weight read during a weight-bank swap          the read returns the old or the new bank
                                               whole, never a mix within one word
write and read presented together              the write is served first
two elements of one store word written in      each write is a read-modify-write, so the
turn                                           second sees the first
=============================================  ===========================================

The slave serves one transfer at a time. A store access takes at most 48
``core_clk`` cycles, counted from the edge at which the slave has taken the
request (for a write, the later of address and data), or from the end of the
transfer ahead of it if that is later, to the edge that raises the response
valid.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low. The block
registers each on entry and carries each into the other domain through one
register.

=====================  ================================  ================================
                       ``core_rst_n`` alone              ``cfg_rst_n`` alone
=====================  ================================  ================================
minimum length         4 ``core_clk`` cycles             2 ``cfg_clk`` cycles
cleared                sample banks, the segment in      ``CONTROL``, ``LOADING``,
                       progress, the beam FIFO, all      ``COMMITS``, ACTIVE, VALID0,
                       counters, ``MATRIX_EXP``, the     VALID1, PENDING, the slave,
                       weight registers, STALL,          STALL through ``ENABLE``, and
                       CLIPPED                           CLIPPED at the edge that samples
                                                         ``ENABLE`` falling
kept                   ``CONTROL``, ``LOADING``, the     the store's contents, and the
                       bank bits, ``COMMITS``, the       segment in progress, which
                       steering store                    finishes with the settings it
                                                         took
ports held             ``s_axis_tready``,                all AXI4-Lite readies and
                       ``m_axis_tvalid`` and all         valids
                       AXI4-Lite readies low
=====================  ================================  ================================

The core's own logic is reset from the third ``core_clk`` edge after the first
edge that samples ``core_rst_n`` low, so that the slave has lowered its readies
before it, and leaves reset on the third edge after the first that samples it
high. ``m_axis_tvalid`` is low from the first edge that samples ``core_rst_n``
low until the core logic leaves reset, so no beam beat is taken from the second
edge on. A beat offered at the first edge keeps its ``m_axis_tdata`` through
the reset, and its ``m_axis_tlast`` until the core logic's reset clears it. A
segment whose start falls on the first or second edge after the first
that samples ``core_rst_n`` low may or may not start and swap a pending commit,
and the reset clears it either way. The slave is reset from the ``cfg_clk``
edge after the first edge that samples ``cfg_rst_n`` low, and leaves reset on
the edge after the first that samples it high. Its readies and valids are low
from the first edge that samples ``cfg_rst_n`` low, so a response under way
ends there. No port completes a transfer while the logic behind it is in reset.

A segment in progress keeps its settings through a configuration reset whose
first low sample falls after the edge that begins its start cycle, because the
slave's reset clears the host's registers from the third edge after that edge
on, no earlier than the segment reads them. A configuration reset that is
asserted at that edge and was first sampled low there or before clears them
first. The segment then reads no valid steering bank and is dropped, and
``NO_STEERING`` counts it.

A store access that the slave accepted before a core reset is answered with
OKAY if the store had served it before the reset reached the slave, and
otherwise with SLVERR and read data 0, in which case a write changed nothing.
A transfer that the slave accepted before a configuration reset gets no
response after it, since the master shares that reset. A core reset leaves the
store's contents as they were, and ``WEIGHT_SEQ`` reads 0 after it until a new
weight set is complete. The ``WEIGHT`` words are undefined until then.

Counted from the first edge that samples the reset high, ``s_axis_tready`` can
rise after at most 4 ``core_clk`` cycles and the slave's readies after at most
4 ``cfg_clk`` cycles. A transfer offered in the first cycle after a reset ends
waits until then and completes normally.

Scan
----

Scan shifts at 100 MHz on both clocks with ``scan_en`` high and both resets
inactive, through 16 chains from ``scan_in[n]`` to ``scan_out[n]``. The chains
are stitched in the layout. Their lengths and domains are listed in Integration
notes, section Scan.
