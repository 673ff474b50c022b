chsim specification
===================

chsim is the channel-simulator core of an HF modem test set. It fades two
independent complex baseband paths with up to 256 delay taps each, spread over
up to four propagation modes, at a nominal 250 kS/s and at most 310 kS/s per
path. It is one flat block, ``chsim``, on sky130hd with an 82 MHz core clock,
built for 15 years of continuous rack operation. Its planned size is 74,000
logic cells (buffers and ties aside), with twice that as the ceiling, and its
die outline at RTL freeze is 2371.30 x 1493.28 um.

Each path is served by one lane. A sample enters on the input stream, crosses
into the core clock domain, and is written into its lane's history memory.
The lane then sweeps all active taps of that path, one tap per core cycle, and
accumulates the faded sum. The sum is rounded and leaves on the output stream
with the path number as its ID.

Units
-----

=====================  ========================  ============  ==============================================
unit                   module                    clock         contents
=====================  ========================  ============  ==============================================
input port             ``chsim_in_port``         stream, core  asynchronous FIFO (35-bit words, depth 16),
                                                               dispatcher, one holding register per lane
configuration decoder  ``chsim_cfg_decoder``     core          packet parser, 16-word packet buffer,
                                                               write bus to the lanes, status counters
lane (two)             ``chsim_lane``            core          the units below, one path per lane
tap sequencer          ``chsim_tap_seq``         core          sweep control, tap addresses, per-tap controls
phase accumulators     ``chsim_phase``           core          shift and slope phase per mode
noise source           ``chsim_noise``           core          one complex Gaussian word per tap
Doppler filter         ``chsim_doppler_filter``  core          second-order recursion and interpolation
profile gain           ``chsim_profile``         core          amplitude from 8 breakpoints per mode
Doppler rotation       ``chsim_rotator``         core          CORDIC and complex multiply
multiply-accumulate    ``chsim_mac``             core          tap gain times delayed sample, 41-bit sums
output combiner        ``chsim_out_port``        core, stream  round-robin merge, asynchronous FIFO
                                                               (34-bit words, depth 8)
=====================  ========================  ============  ==============================================

Technology cells sit behind wrappers: ``chsim_sram_512x32`` and
``chsim_sram_256x32`` (the kit's sky130_sram_2kbyte_1rw1r_32x512_8 and
sky130_sram_1kbyte_1rw1r_32x256_8), ``chsim_clock_gate``
(sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``), ``chsim_sync``
(two-flop synchronizer) and ``chsim_reset_sync``.

The number of lanes is the parameter ``LANES`` of ``chsim`` (2 or 3, one path
per lane). It is 2. The first synthesis and the reason for the choice are in
the run records.

Number formats
--------------

All samples are two's complement. An input or output word carries I in bits
15:0 and Q in bits 31:16. Right shifts written ``>>>`` are arithmetic and round
toward minus infinity. ``sat16`` clamps to -32768..32767 and ``sat15`` clamps to
-32767..32767.

========================  ===========  ========================================
quantity                  format       scale
========================  ===========  ========================================
sample, filter state      signed 16    full scale 1.0 = 32768
noise word                signed 16    rms 9459 per component
b0                        unsigned 18  2^-20
a1, a2                    signed 18    2^-16 (range -2 to 2)
profile breakpoint        unsigned 16  2^-16
profile step              unsigned 16  2^-13 breakpoint intervals per tap
phase, shift and slope    unsigned 32  2^-32 turn
cosine and sine           signed 16    32767 = 1.0
tap gain                  signed 16    32768 = 1.0
accumulator               signed 41    2^-30
========================  ===========  ========================================

Tap structure
-------------

A path has four modes. Mode m has a first delay ``d0(m)``, a delay step
``ds(m)`` and a tap count ``n(m)``, all in samples. Its taps are numbered
i = 0 .. n(m)-1 and tap i has delay ``d0 + i*ds``. The taps of all modes share
one numbering k = 0 .. N-1, N = n(0)+n(1)+n(2)+n(3), with mode 0 first. Tap k
keeps its filter state at address k of both state memories. A sweep issues the
taps in order of k, one per core cycle.

The sample with number n (counted from 0 after reset) is written to history
address n mod 512. Tap k of that sample reads history address
(n - delay) mod 512. History holds zeros after reset, so a tap whose delay
reaches back before the first sample contributes nothing.

Noise source
------------

Each lane has one generator of a binary sequence b[j] with the recurrence
b[j] = b[j-126] xor b[j-127] (polynomial x^127 + x + 1, primitive). After reset
b[0] .. b[126] hold the lane's seed: b[j] is bit j of the 128-bit number

======  =====================================
lane    seed (hexadecimal, bit 0 rightmost)
======  =====================================
0       A54FF53A 3C6EF372 BB67AE85 6A09E667
1       5BE0CD19 1F83D9AB 9B05688C 510E527F
2       E9B5DBA5 B5C0FBCF 71374491 428A2F98
======  =====================================

The seed must not repeat within the register. A seed with a 32-bit period keeps
that period in the sequence for millions of bits, and its first 16,000 noise
words come out 4% low in rms. With the seeds above they are within 0.6% in
each component.

The generator advances once for every tap that a sweep issues, whatever the
mode's update state, and never on a padding or idle cycle. The t-th issued tap
after reset (t = 0, 1, ...) takes the 112 bits b[127+112t] .. b[127+112t+111].
They form eight signed 14-bit words u0 .. u7, word u_v being bits
b[127+112t+14v] (least significant) to b[127+112t+14v+13] (sign). The noise
word is wI = u0+u1+u2+u3 and wQ = u4+u5+u6+u7, each between -32768 and 32764,
with an rms of 9459.

In hardware the generator is a 127-bit register that takes 112 new bits each
cycle that it advances. Each new bit is the exclusive-or of two old bits, so the
step needs no chained logic.

Doppler filter
--------------

Each tap has a complex fading gain g from a second-order all-pole recursion on
I and Q:

    s_new = sat16((b0*w - 16*(a1*s1 + a2*s2) + 2^19) >>> 20)

where w is the tap's noise word, s1 the newest and s2 the second newest stored
output. The recursion runs once every 2^R(m) samples of its path, with the
update exponent R(m) between 4 and 13 set per mode. One state memory holds the
newest output and the other the older one. A per-mode bit tells which, and each
update overwrites the older one, so the two memories alternate.

Each mode has a 13-bit sample counter c(m). For each sample:

============  =============================  ==========================================
state         tap gain g                     state memories
============  =============================  ==========================================
init          v = (7*w) >>> 4                v written to both, newer := memory A
update        g = s1 (the newest)            s_new written over s2, newer toggles
otherwise     g = s2 + (((s1-s2)*c) >>> 13)  unchanged
============  =============================  ==========================================

A sample is an init sample for a mode whose init flag is set, an update sample
when c(m) = 0 and the flag is clear, and otherwise an interpolation sample.
After each sample the init flag clears and c(m) advances by 2^(13-R(m)) modulo
2^13. Reset and some commits (below) set the init flag and clear c(m). So the
first sample after an init is an interpolation with c = 2^(13-R), and the first
update follows 2^R samples after the init. Between updates g moves linearly from
the previous output to the newest, one update interval late, so g is continuous.

The init sample starts each tap at a random value at the filter's output level
instead of zero. A filter started from zero would take 1/e updates to reach its
level, and one started from the old state of a different filter would carry a
transient of several times its rms for seconds.

Choosing the coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~

The filter has a double real pole at r = 1 - e. Here fD is the rms (one-sigma)
width of a tap's Doppler spectrum, so the two-sigma frequency spread of ITU-R
F.1487 is 2 fD. For a Doppler spread fD at a sample rate fs, the host chooses
R(m) so that

    e = 5.7 * fD * 2^R / fs

lies between 0.007 and 0.2, and sets the registers

    a2 = round(r^2 * 2^16)
    a1 = round(-512 * sqrt(a2))

which keeps the two poles together on the real axis. Rounding -2r and r^2 each
on its own splits them into a complex pair at small e, and the rms and spread
then miss by up to 11%. The input gain is

    b0 = round(2^20 * (4096 / 9459) * sqrt((1 - r^2)^3 / (1 + r^2)))

so that the recursion's output has an rms of 4096 per component. The limits on e
come from the 16-bit state. Below 0.007 the rounding noise of the recursion,
amplified by about 1/(4 e^3), comes near the signal. Above 0.2 the spectrum
between updates is no longer shaped and the interpolation folds it. At 250 kS/s
the range is fD = 0.038 Hz to 1.07 Hz at R = 13 and 19.2 Hz to 548 Hz at R = 4.
The measured spectrum at both ends of the range is in the model's check
(``make model-check``).

Profile gain
------------

Each mode has eight amplitude breakpoints p[0] .. p[7] and a profile step. Tap
i of the mode has position pos = (i * step) mod 2^16, breakpoint index
j = pos[15:13] and fraction f = pos[12:0]. Its amplitude is

    a = p[j] + (((p[j+1] - p[j]) * f) >>> 13),   with p[8] = p[7]

For breakpoints spread evenly over a mode of n taps, the host sets
step = floor(7 * 2^13 / (n - 1)). The scaled gain is q = (g * a) >>> 16, in I and
Q.

Doppler rotation
----------------

Each mode has a shift phase and a slope phase, 32 bits each, both zero after
reset. For sample n the lane uses the phases as they stand and then adds the
mode's shift word and slope word to them, once per sample, with the words in
force for that sample. The phases of all four modes advance on every sample of
the path, also those of modes without taps. Tap i of mode m has the phase

    phi = shift_phase(m) + i * slope_phase(m)    (mod 2^32)

so each tap's Doppler frequency is the shift frequency plus i times the slope
frequency. A word W gives W * fs / 2^32 Hz.

The phase gives a cosine and a sine by a CORDIC of 16 iterations on the upper 18
bits p = phi[31:14]. Quadrant qd = p[17:16]. The angle z starts at
p[15:0] * 4 (signed 20 bits, units 2^-20 turn), x at 19898 and y at 0, all
signed 18 bits. Iteration i = 0 .. 15 does

    if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]

with ATAN[i] = round(2^20 * atan(2^-i) / (2 pi)):

====  ======  ====  =====  ====  ====  ====  ===
i     ATAN    i     ATAN   i     ATAN  i     ATAN
====  ======  ====  =====  ====  ====  ====  ===
0     131072  4     10417  8     652   12    41
1     77376   5     5213   9     326   13    20
2     40884   6     2607   10    163   14    10
3     20753   7     1304   11    81    15    5
====  ======  ====  =====  ====  ====  ====  ===

Then c = sat15(x) and s = sat15(y), and the quadrant turns them: qd = 0 gives
(c, s), 1 gives (-s, c), 2 gives (-c, -s) and 3 gives (s, -c). The tap gain is

    hI = sat16((qI*c - qQ*s) >>> 15)
    hQ = sat16((qI*s + qQ*c) >>> 15)

Multiply-accumulate and output
------------------------------

For each tap, with x the history sample that it reads:

    accI += hI*xI - hQ*xQ
    accQ += hI*xQ + hQ*xI

Both accumulators start at zero for each sample and are 41 bits wide. A sum of
256 taps with 16-bit factors reaches 2^39 only when every factor is -32768,
which 40 bits would wrap. The output is
yI = sat16((accI + 2^12) >>> 13), and yQ likewise. A single tap of amplitude 1.0
with a filter at its nominal rms therefore has a mean power gain of -3 dB.
A sample of a path with no active taps gives an output of zero.

Every accepted sample of a path with a lane gives exactly one output word, with
``m_axis_tid`` equal to the path, in the order of the samples.

Configuration
-------------

Configuration travels in band. Words with ``s_axis_tuser`` high form packets. A
packet starts with a header and carries up to 16 data words. The header fields
are:

=======  ==========  ============================================================
bits     field       values
=======  ==========  ============================================================
7:0      address     first register word, 0x00 to 0x2F
15:8     count       data words that follow: 1 to 16 for a write, 0 for a status
                     request
17:16    path        target path of a write, less than LANES
30:18    reserved    0
31       op          0 write, 1 status request
=======  ==========  ============================================================

A write is valid when the reserved bits are zero, the count is 1 to 16, address
plus count is at most 0x30 and the path has a lane. Data word i goes to register
word address + i of that path.

Each path has 48 register words:

============  ======  =========================================================
word          bits    contents
============  ======  =========================================================
8m+0          8:0     first delay d0(m), 0 to 511
8m+0          24:16   delay step ds(m), 0 to 511
8m+1          8:0     tap count n(m), 0 to 256
8m+1          19:16   update exponent R(m), 4 to 13
8m+2          17:0    b0
8m+3          17:0    a1
8m+4          17:0    a2
8m+5          31:0    shift word (phase step per sample)
8m+6          31:0    slope word (slope phase step per sample)
8m+7          15:0    profile step
0x20+4m+v     15:0    breakpoint p[2v] of mode m
0x20+4m+v     31:16   breakpoint p[2v+1] of mode m
============  ======  =========================================================

Bits not listed are ignored. Every register is zero after reset, so a path has
no active taps until it is configured.

Buffering and commit
~~~~~~~~~~~~~~~~~~~~

The decoder collects a whole packet before anything changes. Once its last word
has arrived and the header is valid, the decoder copies the data words into the
path's shadow registers, two per core cycle, and marks the path. The first
sample of that path that follows the packet in the input stream carries a commit
mark, and the lane commits the shadow at that sample's boundary. The outcome
therefore follows the input order and never the timing. Packets with no sample
of their path between them commit together.

Before the copy of a packet, the decoder waits while a marked sample of the same
path waits in the holding register or its commit is under way. While it copies,
the input stops, so no later sample can reach its lane before the copy ends. In
the sequence packet P1, sample S1, packet P2, sample S2 for one path, S1 uses P1
alone and S2 uses P1 with P2 on top.

A commit does not wait for the previous sample's taps to leave the pipeline.
The lane copies the active words in three groups, each as the committing
sample's first tap reaches the stage that reads it. Words 8m+1, 8m+5 and 8m+6
change at the commit, the profile steps, filter coefficients and breakpoints as
the first tap reaches the filter, and the delays (word 8m+0) as it reaches the
history read. The previous sample's taps have passed those stages by then, so
every tap reads its own sample's configuration and no output mixes two
configurations.

The commit checks the shadow: every mode with n(m) > 0 must have R(m) between 4
and 13 and a last delay d0 + (n-1)*ds of at most 511, and the counts must add
up to at most 256. A shadow that passes becomes the active configuration. One that fails is replaced
by the active one and counted. Either way the shadow equals the active
configuration after the commit, so a packet that changes a few words never
brings back older values.

A commit that passes sets the init flag of mode m (and clears c(m)) when a
packet since the last commit has written one of the words 8m+0 to 8m+4, or the
tap count of a lower mode, since that moves the state addresses of mode m. A
write counts whether or not it changes the value, and every write of word 8j+1
counts as a write of n(j). A failed commit sets no init flag. Phases continue through every commit.

Status request
~~~~~~~~~~~~~~

A header with op 1, count 0 and the reserved bits zero asks for a status word.
Its address and path fields are ignored. Any other header with op 1 is broken.
The word counts exactly the events ahead of its request in the input stream,
however long the output holds it back. While it waits to leave, samples behind
the request keep flowing and configuration words wait. The decoder waits until
every commit of a sample that came before it in the input stream has been made,
then sends one word with ``m_axis_tid`` = 3:

=======  ================================================================
bits     counter (each 8 bits, saturating at 255, cleared by reset)
=======  ================================================================
7:0      broken packets
15:8     failed commits on path 0
23:16    failed commits on path 1
31:24    samples dropped because their path has no lane
=======  ================================================================

Broken packets
~~~~~~~~~~~~~~

A header that is not valid is a broken packet. It is counted, and every
following word with ``s_axis_tuser`` high is dropped until a word with it low.
A packet that ends (a word with ``s_axis_tuser`` low arrives) before its count is
complete is broken too. It is counted and dropped, and the word that ended it is
taken as a sample. A packet longer than its count leaves a word that is read as a
new header, which normally fails the header check. A broken packet changes no
register.

Samples for a path with no lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes, a sample for path 2 or 3 is accepted, dropped and counted.

Lane operation
--------------

Each lane takes one tap per core cycle. A sample's work is the boundary (commit
if marked, per-mode controls) in at most 8 cycles, then the sweep of N taps. The
sample itself is written to history by its first tap, a few stages ahead of that
tap's history read. Writing it at the boundary would be too early, because the
previous sample's last tap (delay 511) may still have to read the same address.
The commit check runs again after every shadow write, one mode per cycle, and
has its result seven cycles after the last write. A commit at a busy lane
therefore stays within the 8 boundary cycles, and one directly behind its packet
at an idle lane also waits for the copy and the check. A sweep lasts at least 16
cycles, padded with idle cycles when few taps are active, so that a tap's state
write-back always lands before the next sample reads the same address. The next
sample's boundary may start while the previous sample's last taps are still in
the pipeline. Every control that a tap needs (its mode, init and update flags,
the newer-memory bit and c(m)) travels with the tap down the pipeline, and a
commit reaches each stage with the first tap of its sample.

State and history memories are read on port 1 and written on port 0. A read's
data appears after the falling edge of the clock, so it is captured in
registers beside the memory's pins, and only that capture sits in the half-cycle
path. A history address is never written in the same cycle as it is read, and a
state address is never read in the cycle in which it is written.

Memory contents survive reset and power up random. After reset each lane writes
zeros to all 512 history and 256 state addresses (512 cycles) before its first
sweep. The input FIFO already accepts words during that time.

Each lane holds up to four finished sums. It starts a sample only while a place
is free for its sum, so back-pressure at the output stops the lanes, then the
dispatcher, then the input, and nothing is lost.

Streams
-------

The input FIFO takes a word whenever it has room. The dispatcher reads it in
order. A sample moves to its lane's holding register when that is empty, so a
busy lane stops samples for every path behind it. Configuration words go to the
decoder. The output combiner takes finished sums from the lanes and status
words in round-robin order. The order of words with different IDs is free.

Clocks and reset
----------------

============  ==============  ==========  ==========
clock         port            functional  scan shift
============  ==============  ==========  ==========
core          ``clk_core``    82 MHz      20 MHz
stream        ``clk_stream``  32 MHz      20 MHz
============  ==============  ==========  ==========

The clocks are asynchronous. The only crossings are the two FIFOs (Gray
pointers through two-flop synchronizers, words read from registers that the
pointers qualify) and the reset.

``rst_n`` is active low and synchronous to ``clk_core``. Every flip-flop has a
synchronous reset or none, and every clock gate opens during reset. The reset
sequence is:

1. ``rst_n`` falls. From the next core edge on the dispatcher reads no input
   word and the combiner writes no output word.
2. Two or three stream edges later the stream domain is in reset:
   ``s_axis_tready`` and ``m_axis_tvalid`` are low and both FIFOs' stream-side
   pointers are zero.
3. Two or three core edges after that the synchronized stream reset reaches the
   core, and the core domain is in reset while ``rst_n`` stays low.
4. ``rst_n`` rises. The core domain leaves reset at once, and the stream domain
   two or three stream edges later. Only then do ``s_axis_tready`` and
   ``m_axis_tvalid`` rise.

So the stream domain enters reset first and leaves last, and no FIFO pointer
changes while the other side still reads it. Between steps 1 and 2 (at most
three stream cycles) the output may still present and complete a word queued
before reset, and the input may still accept words. Those input words are
discarded by the reset. No port accepts or presents a word while the logic
behind it is in reset.

The minimum reset is 16 core cycles at the nominal clocks: three stream cycles
for the reset to reach the stream domain (94 ns, 8 core cycles), three core
cycles to come back, one cycle in reset, and margin. A shorter reset gives
undefined results. After reset the lanes clear their memories for 512 core
cycles. During the clear ``s_axis_tready`` stays high while the input FIFO (16
words) has room, and samples move on into the lanes' holding registers.

Scan
----

``scan_en`` high selects shift. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``: seven on core-domain flops and one on stream-domain flops.
No chain crosses a clock domain or ends on a synchronizer's first stage.
``scan_en`` opens every clock gate. In the RTL ``scan_out`` is zero and the
chains are stitched after synthesis.

Floorplan
---------

The block is a rectangle of 1.6:1 with every pin on the south edge, in the
order of the port table in the interface document. The memories stand in the
northern part, lane 0 in the west half and lane 1 mirrored in the east, with
each history memory in the tier nearer the south logic and every memory's read
data facing south. Utilization is counted over the placeable area, which is
the core less the memories and their 40 um channels, and the outline is
computed from the measured cell area so that it is 46%. Signals route on met1
to met5. The power grid has met1 rails, met4 vertical straps and met5
horizontal straps that cross the memories and land on their met4 rings. The
document "chsim floorplan" gives the numbers, the macro positions and the
reasoning.

Throughput and latency
----------------------

A sample with 256 active taps takes at most 8 boundary and 256 sweep cycles,
264 in all, which at 82 MHz is 310.6 kS/s per path. Both lanes run at once.

Latency counts from the stream edge that accepts a sample to the stream edge
that transfers its output word, with the lane idle, all 256 taps active and the
output not held back. Its bound is 300 core cycles plus three stream cycles
(3752 ns):

=================================================  ============================
step                                               budget
=================================================  ============================
FIFO write to read side (synchronizer, read)       4 core cycles
dispatch and boundary                              8 core cycles
sweep of 256 taps                                  256 core cycles
pipeline drain, rounding, combiner and FIFO write  24 core cycles
output synchronizer and output register            3 stream cycles
total                                              292 core plus 3 stream cycles
=================================================  ============================

The latency run of the testbench measures it (``FIGURE latency_ns``) and the
workload run measures the sustained rate (``FIGURE path_rate_ksps``). The
commit run measures both again, with a one-word packet ahead of every sample
for the rate and with each sample directly behind a packet of its path (up to
16 words) at an idle lane for the latency. A run fails when a path's rate is
below 310 kS/s, when one output follows the last by more than 264 core cycles
plus two stream cycles, or when a latency exceeds the bound.
