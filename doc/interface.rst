chsim interface
===============

chsim talks to the sample router over two AXI4-Stream ports, one in each
direction, both on ``clk_stream``. Samples and configuration share the input
stream, and faded samples and status words share the output stream. This
document gives what is seen at the ports, fully enough to verify the block from
them. The arithmetic behind each output word is in the specification.

Ports
-----

Every pin is on the south edge, in the order of this table from west to east.

==================  ===  =====  ============  ==========================  ==================================
port                dir  width  clock         budget (func)               function
==================  ===  =====  ============  ==========================  ==================================
``scan_in``         in   8      shift clocks  4.878 ns, chain 7 12.5 ns   scan chain inputs
``scan_en``         in   1      shift clocks  held 0 in func              scan shift enable
``s_axis_tdata``    in   32     clk_stream    input 12.5 ns               sample or configuration word
``s_axis_tdest``    in   2      clk_stream    input 12.5 ns               path of a sample
``s_axis_tuser``    in   1      clk_stream    input 12.5 ns               high for a configuration word
``s_axis_tvalid``   in   1      clk_stream    input 12.5 ns               word offered
``s_axis_tready``   out  1      clk_stream    output 14.0 ns              word taken
``rst_n``           in   1      clk_core      input 6.1 ns                reset, active low
``clk_stream``      in   1                                                stream clock, 32 MHz
``clk_core``        in   1                                                core clock, 82 MHz
``m_axis_tready``   in   1      clk_stream    input 12.5 ns               word taken
``m_axis_tvalid``   out  1      clk_stream    output 14.0 ns              word offered
``m_axis_tid``      out  2      clk_stream    output 14.0 ns              path, or 3 for a status word
``m_axis_tdata``    out  32     clk_stream    output 14.0 ns              faded sample or status word
``scan_out``        out  8      shift clocks  4.878 ns, chain 7 12.5 ns   scan chain outputs
==================  ===  =====  ============  ==========================  ==================================

A word moves on a rising edge of ``clk_stream`` at which valid and ready are both
high. Ready may depend on nothing but the block's own state. Once chsim raises
``m_axis_tvalid`` it keeps the word and ``m_axis_tid`` stable until the word
moves. ``s_axis_tready`` may fall at any edge.

Input words
-----------

A word with ``s_axis_tuser`` low is a sample for path ``s_axis_tdest``, with I in
bits 15:0 and Q in bits 31:16. A word with ``s_axis_tuser`` high belongs to a
configuration packet (the specification, section Configuration, gives the
header, the register map and the commit rules). ``s_axis_tdest`` is ignored on
configuration words.

Output words
------------

==============  ==============================================================
``m_axis_tid``  ``m_axis_tdata``
==============  ==============================================================
0, 1            faded sample of that path, I in bits 15:0 and Q in bits 31:16
3               status word (the specification, section Status request)
==============  ==============================================================

Each sample for path 0 or 1 gives exactly one output word with that ID, and the
words of one ID leave in input order. The order between IDs is free.

Where requests meet
-------------------

=================================  ==============================================
case                               outcome
=================================  ==============================================
packet, then samples of its path   the first sample after the packet in the
                                   input stream is the first to use it, however
                                   busy the lane is
two packets, no sample between     they take effect together at the next sample
packet while an earlier one waits  the input stops until the earlier packet's
for its commit on the same path    sample has committed, then the packet is taken
broken packet                      no register changes; counted; the words up to
                                   the next sample are dropped
packet cut short by a sample       dropped and counted; the sample is processed
failed commit check                the active configuration stays; counted
sample for path 2 or 3             taken, dropped and counted
two lanes and a status word ready  the combiner serves them in turn; each ID
at once                            keeps its own order
output held (``m_axis_tready``     the output FIFO fills, then the lanes stop,
low)                               then the input; nothing is lost
input FIFO full                    ``s_axis_tready`` is low until a word leaves
lane busy                          samples for every path wait behind its sample
                                   in the input FIFO
=================================  ==============================================

Reset
-----

``rst_n`` is synchronous to ``clk_core`` and must stay low for at least 16 core
cycles. What the ports show:

=====================================  =========================================
time                                   ports
=====================================  =========================================
``rst_n`` falls                        nothing changes yet
up to 3 stream edges later             ``s_axis_tready`` and ``m_axis_tvalid``
                                       low; until then an output word queued
                                       before reset may still move, and input
                                       words may still be taken and are lost
while ``rst_n`` is low                 ``s_axis_tready`` and ``m_axis_tvalid``
                                       low
``rst_n`` rises                        still low for 2 or 3 stream edges
after that                             ``s_axis_tready`` high, also while the
                                       lanes clear their memories (512 core
                                       cycles), as the specification's Clocks
                                       and reset section describes
=====================================  =========================================

After reset every register is zero, so no path has active taps and every sample
gives a zero output word until a configuration commits. The status counters are
zero. The filter state and the history start from zero, and each mode starts its
filter from a fresh random value at its first sample.

Scan
----

With ``scan_en`` high, both clocks shift eight chains from ``scan_in`` to
``scan_out`` at up to 20 MHz, with a budget of 20 ns on ``scan_in`` and
``scan_out``. Chain 7 holds the stream-domain flops and chains 0 to 6 the
core-domain flops. The shift leaves the functional state undefined, so
a reset must follow. In functional mode ``scan_out`` shows the last flop of
each chain and carries no meaning, and it may be unknown until that flop is
first written.
