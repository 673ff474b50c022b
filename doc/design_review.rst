chsim design review
===================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row below is a case that broke the plan,
the fix now in the specification, and the run that shows it handled. Bench runs
are named by their ``+test`` value in the top-level testbench.

First review
------------

====  ========  ==================================================  ==============================================  =====================================
id    severity  failing case                                        fix                                             covered by
====  ========  ==================================================  ==============================================  =====================================
R1    serious   One update rate per lane cannot serve a 0.1 Hz      Update exponent R(m) per mode, with its own     ``make model-check`` (spectrum at
                mode (rounding noise at R = 9) and a 10 Hz mode     counter, update flag and newer-memory bit.      e = 0.007 and 0.2); bench run
                (nearly white at R = 12) on one path.               Host keeps e = 5.7 fD 2^R / fs in 0.007..0.2.   ``doppler``
R2    serious   Per-sample controls switch while the previous       Update, init, newer bit and counter travel      bench runs ``boundary``, ``config_order``
                sample's last taps are in flight, so late taps      with each tap; the update gate is the OR of     and ``commit``
                are frozen or take the new profile.                 flags in flight; a commit reaches each stage
                                                                    with its sample's first tap.
R3    serious   Core-side FIFO pointers reset while the stream      Core domain enters reset only once the stream   bench runs ``reset`` and
                side still reads them: stale words appear.          reset has come back; stream leaves last.        ``reset_sweep``
R4    serious   Memories keep old samples and state over reset,     Each lane clears history and state (512         bench runs ``reset`` and
                and power up unknown in simulation.                 cycles) before its first sweep.                 ``random_start``
R5    serious   A commit depends on timing: a cut packet leaves     Whole packet buffered and checked before the    bench runs ``config_order`` and ``broken``
                words in the shadow, and a sample may or may not    copy; the first sample after the packet in
                see a packet depending on lane load.                input order carries the commit.
R6    serious   Clock gates hold registers out of their             Every gate's enable includes the reset.         bench run ``random_start``; gate-level
                synchronous reset.                                                                                  simulation from random starts
R7    serious   ``scan_en`` held by case analysis in both modes,    Held at 0 in ``func`` and at 1 in ``shift``;    ``signoff`` timing in both modes;
                so shift-to-capture is never timed.                 the flow's constraints time it on both          ``make scan-check``; the enable's own
                                                                    clocks, so repair sees its own paths.           paths in the ECO stage's timing report
R8    serious   Four state memories in one row need 2069 um of      Unrotated macros with 40 um channels; the       floorplan script and picture
                a 1930 um core; turned, their ring legs miss        floorplan document records the arrangement.
                the met5 straps.
R9    serious   46% taken over the whole core leaves cells at       Utilization counted over the placeable area     ``make check-floorplan``
                71% to 96% of the placeable area.                   (core less macros and channels).
R10   serious   SRAM address and mask pins carry a 0.04 ns          Run-time Liberty copy without that limit; pins  ``signoff`` electrical check
                transition limit that no cell meets.                held to 0.75 ns and listed.
R11   serious   A tree built to 0.40 ns at ss misses 150 ps at      Leaf nets built to 0.22 ns at ss.               ``signoff`` clocks check; own clock
                the typical corner.                                                                                 slew script (not yet written)
R12   minor     A mode's span past 511 wraps, and counts over       Checked at commit; a failing configuration      bench run ``broken``
                256 alias state addresses.                          keeps the old one and is counted.
R13   minor     One active tap with queued samples rereads its      A sweep lasts at least 16 cycles.               bench run ``taps``
                state 9 cycles later, before the write-back.
R14   minor     A cell derate replaces the design-wide one, so      Memories get their own derate, 10% each way     ``signoff`` sdc check
                "10% more" on memories was ambiguous.               plus aging at the slow corner.
R15   minor     A CORDIC started at tap issue stretches the         The phase is issued ahead of the data path.     bench run ``latency``
                drain to 28 cycles.
====  ========  ==================================================  ==============================================  =====================================

Second review
-------------

====  ========  ==================================================  ==============================================  =====================================
id    severity  failing case                                        fix                                             covered by
====  ========  ==================================================  ==============================================  =====================================
S1    serious   Packet P1, sample S1, packet P2, sample S2 on a     The decoder waits while a marked sample of the  bench run ``config_order``
                busy lane: P2 lands in the shadow before S1         path waits or commits, and the input stops
                commits, so S1 uses P1 and P2.                      during each copy.
S2    serious   The stream side keeps taking words for up to three  Core reset follows the stream reset; the        bench runs ``reset`` and
                stream cycles after the core has entered reset.     stream enters reset first and leaves last.      ``reset_sweep``
S3    serious   With two banks, a partial packet brings back the    The shadow equals the active configuration      bench runs ``config_order`` and ``broken``
                values from two commits ago, and a rejected count   after every commit or rejection.
                blocks every later packet.
S4    serious   A commit that narrows a mode's Doppler spread       Such a commit, and reset, start each of the     bench run ``boundary``; ``make
                leaves old state that the new filter amplifies      mode's taps from a fresh random value at the    model-check``
                about 20 times, for seconds.                        filter's level.
S5    serious   The typical-only SRAM view at the slow corner is    The grade script scales the memories' slow      ``signoff`` sdc and slack checks
                derated by 17% only, so a read path would pass      derate and checks by the measured typical-to-
                at typical speed.                                   slow ratio of the kit's cells.
====  ========  ==================================================  ==============================================  =====================================

Findings during design
----------------------

====  ========  ==================================================  ==============================================  =====================================
id    severity  failing case                                        fix                                             covered by
====  ========  ==================================================  ==============================================  =====================================
D1    serious   Rounding -2r and r^2 on their own splits the        a2 is rounded first and a1 = round(-512         ``make model-check``
                double pole into a complex pair at e = 0.007, so    sqrt(a2)), which keeps the pole real.
                the rms and spread miss by 11%.
D2    minor     A seed that repeats every 32 bits keeps that        Seeds are 127 bits without repetition; the      model unit checks; every bench run
                period in the noise for millions of words, 4%       first 16,000 words are within 0.5%.             compares against the model
                low in rms.
D3    serious   256 taps with every factor at -32768 give 2^39,     Accumulators are 41 bits.                       bench run ``taps`` (sums near 2^38)
                which a 40-bit accumulator wraps.
D4    serious   Writing a sample to history at the boundary         The sample is written by its own first tap,     bench runs ``taps`` (delay 511) and
                overwrites the slot that the previous sample's      just ahead of that tap's read.                  ``workload``
                delay-511 tap has still to read.
D5    serious   A serial commit check after the drain put a         The check runs after every shadow write, one    bench runs ``latency`` (commit samples
                commit sample at 4000 ns, after the 3752 ns limit.  mode per cycle, and is ready seven cycles       included) and ``commit``
                                                                    after the last write.
D6    minor     ``m_axis_tid`` was unknown from reset until the     Its flops take the stream reset.                ``make xprop-check``
                first output word.
====  ========  ==================================================  ==============================================  =====================================
