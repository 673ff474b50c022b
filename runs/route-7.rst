R17 and R19: guides kept through the antenna repair, stronger drivers at global route
=====================================================================================

R15 (``route-5.rst``) left 27 data pins over the 0.75 ns slew limit at the
slow corner and one at the typical corner. ``route-6.rst`` traced all 27 to
four nets that the detailed-route stage's antenna repair had rerouted on
long met1 and met2 guides. This record keeps those guides (R17), then takes
the one net that R17 left over the limit to its cause and mends it at the
global-route stage (R19).

R17: the repaired nets keep their guides
----------------------------------------

Change (commit 9e85d6c, ``flow/guides.tcl``, called from
``flow/route_detail.tcl``): before each antenna round the stage records the
global-route guides of every signal net. After ``repair_antennas`` has
placed its diodes and routed the repaired nets again with the global
router, a net whose new guides are longer than its old ones by more than
20% plus 30 um gets its old guides back, with guides added from each new
diode's routing cell to the nearest old guide (met1 and met2 across, and a
stack up to that guide's layer), and its wires taken off, so that the next
detailed route lays it inside its old guides. A net keeps its old guides
once; if it still breaks the antenna rule in the next round, the repair's
guides stand. Tested first on R15's routed database with R15's global-route
guides of the four nets (the four were found and given their old guides
back, 3 to 21 guides added for their diodes).

R17 ran on a copy of R15's build up to its global-route stage, at commit
9e85d6c, 8 threads (``make signoff``; the content stamps reran the
detailed-route stage and everything after it). The detailed-route stage
took 1 h 27 min.

=====================  ====================================  ====================================
antenna round          R15                                   R17
=====================  ====================================  ====================================
1                      157 nets, 555 diodes                  157 nets, 555 diodes, 11 nets keep
                                                             their old guides
2                      11 nets, 40 diodes                    12 nets, 44 diodes, none kept
3                      none                                  1 net (``net21814``), 5 diodes
after the last route   0 violations, 0 antenna nets          0 violations, 0 antenna nets
=====================  ====================================  ====================================

The eleven nets and their routes (routed lengths by layer from
``scripts/net_layer_lengths.tcl`` on the final databases):

=============  =====================  ===================================  ===================================
net            guides, old / repair    R15 routed (um)                      R17 routed (um)
=============  =====================  ===================================  ===================================
``net35180``   552 / 2,001            met1 759, met2 924, met4 9           met1 12, met2 15, met3 5, met4 9,
                                                                           met5 447
``net36444``   649 / 2,001            met1 491, met2 866, met3 178,        met1 26, met2 14, met3 303,
                                      met4 267                             met4 211
``net36447``   683 / 2,042            met1 147, met2 575, met3 433,        met1 3, met2 25, met3 309,
                                      met4 545, met5 102                   met4 236
``_018273_``   580 / 1,415            met1 210, met2 438, met3 178         met1 28, met2 122, met3 129,
                                                                           met4 279
``_018286_``   621 / 1,063            met1 113, met2 293, met3 75,         met1 7, met2 107, met3 80,
                                      met4 44                              met4 229, met5 10
``net26252``   1,076 / 1,504          met1 146, met2 296, met3 188,        met1 38, met2 82, met3 304,
                                      met4 137                             met4 353
``net23047``   545 / 718              met1 34, met2 332, met3 20,          met1 20, met2 66, met3 94,
                                      met4 54                              met4 324
``net25162``   531 / 938              met1 149, met2 330                   met1 17, met2 65, met3 127,
                                                                           met4 292
``net29426``   552 / 752              met1 82, met2 277, met3 10           met1 2, met2 72, met3 116,
                                                                           met4 206
``net36289``   649 / 932              met1 257, met2 264, met3 18          met1 13, met2 57, met3 258,
                                                                           met4 189
``_017599_``   697 / 883              met1 335, met2 146, met3 32          met1 31, met2 47, met3 361,
                                                                           met4 113
=============  =====================  ===================================  ===================================

Guide lengths are the long sides of the guide boxes summed over layers, so
a path with guides on two layers counts twice; they serve only to compare a
net with itself.

R17b (trial, stopped after the first antenna round): the same stage with
the global-route stage's capacity adjustments on met1 and met2 (0.45 and
0.35) set before ``repair_antennas``, on 7 threads. Its first round found
the same 157 nets, and the repair's global routes detoured the same eleven
nets by the same lengths, so the missing adjustments are not the cause of
the detours; the trial was stopped and is not in the flow.

R17's sign-off (same call, without ``--record``):

    SIGNOFF OPEN chsim (not signed off): 28 passed; open: electrical, sdc;
    not applicable: frozen, rebuilt, levels, faults

=====================================  =====================  =====================
figure                                 R15                    R17
=====================================  =====================  =====================
setup, func, ss (ns)                   +0.117                 +0.114
hold, worst (ns)                       +0.037 (ff)            +0.035 (ff)
data slew over 0.75 ns, ss             27 pins, 1.114 ns      11 pins, 0.903 ns
data slew over 0.75 ns, tt             1 pin, 0.767 ns        none
routing check, DRC, antenna, LVS       pass                   pass
=====================================  =====================  =====================

All eleven pins of R17 sit on one net, ``net25162``: its driver
``place25162/X`` (a ``buf_2`` that the placement stage's repair added), the
register pin ``u_cfg_decoder.wdata_q[9]_reg/D`` and nine diodes
(``ANTENNA_2055`` to ``ANTENNA_2063``), all at 0.903 ns. It is one of the
eleven nets that kept their guides. Its route in R17 is 600 um, mostly on
met3 and met4; in R15, on the repair's guides, it was 480 um on met1 and
met2 and not among the 27 pins. A ``buf_2`` is weak for either route. On
the global-route stage's parasitics (R15's and R17's database, the same)
the net read 0.668 ns, under the limit, so no stage before the detailed
route saw it; 0.903 ns extracted, with the diodes, is 1.35 times that.

The project's own checks on R17 (same call): grade, clock slew (0.340 ns
worst, at the slow corner), floorplan, scan shift, four-state, size and
views pass; clock layers fails with 175 of 178 trunk nets (336 low-layer
pieces from one pin over 1.6 um, 125 joining pins, 27 away from pins,
10 nets with met5, 2 narrow, 1 without the double rule). The sdc check's
'tool:' rows read as before under signoff 1.6d.

R19: stronger drivers at the global-route stage
-----------------------------------------------

Cause of R17's miss: a weak driver on a long net, which neither the repair
stage (placement estimates) nor the global-route stage (0.668 ns on its own
parasitics, under the 0.75 ns limit) flagged, and which extracted, with
diodes, read 1.35 times the global-route figure.

Change (commit ec2dba0, ``flow/upsize.tcl``, called from
``flow/route_global.tcl`` after the global route and before its antenna
repair): with parasitics from the global routes, every data pin over 70%
of the grade's slew limit (0.525 ns) is found from the timer's own
violator report under a lowered limit (its pin count must match the
timer's count), and the driver of its net takes the next drive strength of
its own cell family (``buf_2`` to ``buf_4``, ``or4_2`` to ``or4_4``), in up
to three passes; clock cells and memories are left alone. No new net or
buffer is made: the resized cells are legalized and their nets routed again
by the global router's incremental mode. The 70% comes from R17's ratio of
1.35 between extracted and global-route slew on ``net25162``.

R19 ran on a copy of R17's build up to its repair stage, at commit ec2dba0,
8 threads (``make signoff``; the stamps reran the global-route stage and
everything after it).

==========================================  ==========================================
step                                        R19
==========================================  ==========================================
upsizing, pass 1                            2,043 pins over 0.525 ns, 614 drivers
upsizing, pass 2                            91 pins, 1 driver
upsizing, pass 3                            89 pins, none resizable (largest drive,
                                            memory or clock drivers)
global-route stage, after antenna repair    overflow 0; setup -0.875 ns (TNS -53.6 ns,
                                            R17 -61.4 ns); hold +0.117 ns ss,
                                            +0.013 ns ff (R17 +0.023 ns)
design area                                 2,341,439 um2 (R17 2,338,588 um2)
antenna round 1                             166 nets, 521 diodes, 5 nets keep their
                                            old guides (one of them the clock trunk
                                            net ``clknet_0_clk_core_memory``)
antenna round 2                             9 nets, 42 diodes, 1 net keeps its guides
antenna round 3                             1 net, 6 diodes
after the last route                        0 violations, 0 antenna nets
ECO stage, flow's own extraction            no slew or load miss; setup -0.109 ns at
                                            5 endpoints; hold -0.008 ns at one
                                            endpoint (fast corner, a scan input)
==========================================  ==========================================

The ECO stage's hold figure comes from the flow's own extraction, which in
R17 read 0.017 ns below sign-off's at the fast corner; sign-off found hold
met in R19 (below). The ECO stage's repairs stay off (R16), so nothing was
changed there.

R19's sign-off. The first call (``make signoff`` at ec2dba0) read:

    SIGNOFF FAIL chsim (not signed off): 28 passed; failed: electrical;
    open: sdc; not applicable: frozen, rebuilt, levels, faults

Every electrical item passed; the check failed only on its pending row,
which matched no failure any more ("nothing fails under the pending row
chsim:electrical: remove the row"). With that row taken out of the pending
list (commit 2d620d9), the call of the README table ran again on the same
build with ``--record``:

    SIGNOFF OPEN chsim (not signed off): 28 passed; open: sdc; not
    applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================  =====================  =====================
figure                                 R15                    R17                    R19
=====================================  =====================  =====================  =====================
setup, func, ss (ns)                   +0.117                 +0.114                 +0.100
hold, worst (ns)                       +0.037 (ff)            +0.035 (ff)            +0.020 (ff)
data slew over 0.75 ns, ss             27 pins, 1.114 ns      11 pins, 0.903 ns      none (worst 0.681 ns)
data slew over 0.75 ns, tt             1 pin, 0.767 ns        none                   none (worst 0.394 ns)
cell area (um2)                        974,512                974,535                977,299
port-register skew, clk_core (ns)      0.488                  0.488                  0.487
routing check, DRC, antenna, LVS       pass                   pass                   pass
=====================================  =====================  =====================  =====================

The project's own checks on R19 (the first call's ``make signoff``): grade,
clock slew (0.341 ns worst, at the slow corner), floorplan, scan shift,
four-state, size and views pass; clock layers fails with 175 of 178 trunk
nets (346 low-layer pieces from one pin over 1.6 um, 120 joining pins, 33
away from pins, 10 nets with met5, 2 narrow, 1 without the double rule).
The trunk net that kept its guides in the first antenna round
(``clknet_0_clk_core_memory``) is among the 175. The net without the double
rule is ``clkbuf_trunk_34_clk``: in R17's tree database its only load is
``clkbuf_detour_135494``, so the tree stage's detour round the memories
moved its loads behind a new buffer after the stage had set the rule on
the nets whose loads were all tree buffers, when this one still fed clock
gates. Not mended here: the fix is in the tree stage, which no run of this
record reran.

``runs/routed.png`` and ``runs/clock_tree.png`` were R19's (``make
routed-image`` and ``make clock-image`` on R19's build) until R20's
replaced them (``route-8.rst``).

Hold at the fast corner fell from +0.035 ns to +0.020 ns. R19's worst hold
path runs from ``g_lane[0].u_lane.u_filter.g_component[0].noise_product_7[28]_reg/Q``
to the scan input ``SCD`` of ``g_component[1].gain_7[14]_reg``, with the
capture clock 0.445 ns later than the launch clock at the fast corner (the
flow's own extraction at the ECO stage). The upsizing took that launch
register from ``sdfxtp_1`` (R17) to ``sdfxtp_2``, so its clock-to-output
came down on a path with no hold buffer. The upsizing does not leave
registers out; that is a weakness of ``flow/upsize.tcl``, listed here and
not mended.

Not checked in this record: R19 was not run from an empty build folder (its
stages up to the repair stage are R12's and R15's, with the same inputs).
