R16: slew misses mended on the routed database, and the trunk routed alone
==========================================================================

R15 (``route-5.rst``) left 27 data pins over the 0.75 ns slew limit at the
slow corner and one at the typical corner, and 175 of 178 clock trunk nets
with wiring outside the trunk rule. This record finds where R15's slew
misses come from, runs the clock trunk alone through the detailed router,
and mends the slew misses on R15's routed database with the detailed router
working around held nets.

Where R15's slew misses come from
---------------------------------

The figures below were read from R15's stage databases
(``7_global_route.odb``, ``8_detail_route.odb``, ``9_final.odb``) with
odb in OpenROAD: each net's loads and diodes, its global-route guides by
layer (summed guide lengths) and its routed length by layer
(``scripts/net_layer_lengths.tcl``).

=========================  ===========================  ===========================  ==============================
net (worst sign-off slew)  driver and load              guides at global route (um)  routed, final (um)
=========================  ===========================  ===========================  ==============================
``net35180`` (1.114 ns)    ``wire35189`` (buf_12) to    met5 448, met4 44, met3 31   met1 759, met2 924 (11 diodes)
                           lane 0 history ``din0[23]``
``net36444`` (0.955 ns)    ``detour_536453`` (buf_8)    met3 347, met4 232           met1 491, met2 866, met3 178,
                           to ``_080174_/A2``                                        met4 267
``net36447`` (0.922 ns)    ``detour_836456`` (buf_8)    met3 333, met4 253           met1 147, met2 575, met3 433,
                           to ``_080167_/A2``                                        met4 545, met5 102
``_018273_`` (0.799 ns)    ``_080956_`` (or4_4) to      met3 173, met4 336           met1 210, met2 438, met3 178
                           ``place25183/A``                                          (8 diodes)
=========================  ===========================  ===========================  ==============================

None of these nets had a diode in the global-route database, whose own
antenna check found no violation (``7_antennas.rpt``). The detailed
route's first antenna round found 157 nets (186 pins) in violation and
inserted 555 diodes, the second 11 nets and 40 diodes, the third none.
Among the pins of the first round were 119 clock-gate ``GATE`` pins, 85
register ``D`` pins, six memory pins (five ``din0``, one ``addr1``) and
seven trunk nets. After the first round the nets above had new guides from
the incremental global route that ``repair_antennas`` runs: ``net35180``
then had met1 924 um and met2 994 um of guides for a driver and load
448 um apart, where the first global route had led it over met5. The
detailed router followed them, so each repaired net came back two to four
times as long and on the resistive low layers, with its diodes as extra
load. The slew repair of the repair stage runs before all of this, so no
margin there can see it (R15 had 40%, R14 30%).

The detour buffers were placed as intended. R15's pending row named
``detour_836456`` as the driver of ``din0[23]``; that was wrong, its load
is ``_080167_/A2``.

Clock trunk routed alone (trial)
--------------------------------

Question: do the trunk nets leave met3 and met4 because signal nets compete
for the tracks? ``scripts/trunk_route_trial.tcl`` reads R15's global-route
database, sets every other net aside (special, guides kept aside), moves the
trunk guides from met5 to met3, and detail-routes the 178 trunk nets alone
(6 threads; the route took 1 min 18 s and left no violation). The
project's clock-layer report then read the trial database:

=======================================  ==================  ==================
trunk nets (178)                         R15, final          trunk alone
=======================================  ==================  ==================
nets outside the rule                    175                 175
low-layer pieces from one pin > 1.6 um   338                 323
low-layer pieces joining pins            124                 101
low-layer pieces away from pins          28                  11
nets with met5                           10                  0
narrow on met3/met4, without the rule    2, 1                2, 1
met1 + met2 length (um)                  1,852 + 2,668       1,151 + 2,038
met3 + met4 length (um)                  24,519 + 18,491     25,428 + 18,727
=======================================  ==================  ==================

With no other net in the way the router still lays 3.2 mm of the trunk on
met1 and met2, in pieces of 2 to 60 um at the pins, inside the pin's global
routing cell where the guides allow met1 and met2. The met5 wiring came
from the global router's guides (20 guides on 10 nets), not from the
detailed router. A second variant that allowed the trunk only met3 and
met4 (guides on met1 and met2 moved to met3) stopped in the router with
DRT-0218 (a guide not connected to the design) and DRT-0229, since the
cells' pins are on li1. This was the third attempt at the trunk layers
after R10's and R12's; it shows that the pieces come from the router's pin
access and not from congestion, so the item stays open with R15's figure.

Repairs on the routed database with the other nets held
-------------------------------------------------------

The ECO stage had its repairs off since R10, because every detailed route
on a routed database also moved untouched nets, the clock trunk among them
(141 trunk nets in the trials on R12). The stage now holds every routed net
that no edit touched as special wiring while the detailed router works
(``flow/hold.tcl``): each shape of the routed wire becomes a special box,
and the wire and its global-route guides are kept and put back after the
route. The trials and R16's first four attempts kept the stage's repairs:
two rounds of ``repair_design`` at a 10% slew margin, setup repair when 300
endpoints or fewer fail, hold repair. The fifth attempt replaced
``repair_design`` (below).

Trials on a copy of R15's routed database, 8 threads, led to the stage's
routing in sessions:

- Repairs: 14 buffers and 10 resized drivers for the slew and fanout
  misses, 15 resized cells for setup (worst flow setup -0.121 to +0.015 ns
  on the placement estimate, all on scan-enable ``SCE`` paths, which
  sign-off holds constant), one hold buffer; 39 cells added, resized or
  moved and 69 nets to route again.
- Everything else held, in one route: 22 violations (11 pairs of met1
  shorts and spacing errors between a rerouted net and a held one, at the
  pins of new and resized cells) stayed from the fourth to the tenth
  router iteration.
- Leaving the signal nets within 2 um of the edited cells free with their
  wires (585 nets) gave 1,760 violations, and within 0 um (192 nets) 1,195
  in the first iteration and 132 in the fourth, where it was stopped. The
  router reads a routed database with 1,078 violations of its own (1,055
  met3 spacing), as a plain route of two unrouted nets on R15's routed
  database showed, so any routed net left free is open to rerouting.
- The router crashed (signal 11 in ``dbITerm::setAccessPoint``) at the end
  of its first run in a session read from the routed database. With the
  stored access points cleared first it ran through; so did a session read
  from a DEF of the same database.
- A net held and then released in a session could not be routed again in
  that session: the router stopped with DRT-0218 (a guide not connected to
  the design) on each such net, though its guides were unchanged. In a
  fresh session the same nets routed.

The stage therefore runs in sessions. ``flow/eco.tcl`` repairs, takes the
wires off the changed nets and saves. Each ``flow/eco_route.tcl`` session
routes the nets without wires, with every other routed net held, for ten
router iterations; the nets of its violations lose their wires for the next
session; when a route leaves no violation, antenna violations get diodes
and the repaired nets go to the next session. ``flow/eco_final.tcl``
extracts and saves the stage. On the trial's edits (6 threads) five
sessions took the route to no violation and no antenna miss. In that trial
the third session also took the wires off the nets crossing the new diode
(4 nets), which the stage no longer does:

=======  =============  ============================  ====================
session  nets to route  router violations at the end  antenna nets after
=======  =============  ============================  ====================
1        67             22 (23 nets)                  1
2        23             3 (3 nets)                    1
3        3              0                             1, repaired: 11 nets
4        11             2 (2 nets)                    0
5        2              0                             0
=======  =============  ============================  ====================

R16: five attempts at the stage
-------------------------------

Each attempt ran the ECO stage on a copy of R15's build up to its detailed
route (same inputs); the repairs of the first four are those of the trials.

=======  ==========  ===========================================  ================================================
attempt  commit      routing                                      outcome
=======  ==========  ===========================================  ================================================
1        9d83230     rounds within one session                    first route 23 nets in violations; the second
                                                                  stopped with DRT-0218 on the released nets
2        0951b35     sessions; the nets crossing edited cells     44 nets in violations (34 violations) after the
                     (55) also rerouted                           first session against 23 (22); 22 after the
                                                                  second; stopped
3        dbc604d     sessions; also the nets within 2 um of each  265 nets added after the first session; 1,660
                     violation, six router iterations             violations in the second session's first
                                                                  iteration, 810 in its third; stopped
4        e8c7edd     sessions, violations' nets only (6 threads)  clean after five sessions, but repair_design's
                                                                  fanout buffers (buf_1, clkbuf_2,
                                                                  dlymetal6s2s_1 on 17 loads) were sized for
                                                                  nets without wires: after routing, slews up to
                                                                  2.64 ns and flow setup -1.294 ns
5        a81cf2c     as 4, repair_design replaced by routing the  clean after five sessions (20 nets, then 10, 3,
                     four detoured nets again (6 threads)         6 after an antenna repair, 2); the nets kept
                                                                  their guides and came back as before
                                                                  (``net35180``: met1 758, met2 927 um)
=======  ==========  ===========================================  ================================================

Attempt 4's fanout repair came from the flow's fanout limit of 16, which
counts antenna diodes as loads (7 fanout misses before the repair); its
buffers were chosen while the new nets had no parasitics (EST-0027). The
flow's setup misses before the repairs (-0.121 ns at 15 endpoints) are all
on scan-enable paths, which sign-off holds constant; attempt 5 resized 15
cells for them and added one hold buffer, and ended at -0.056 ns on the
flow's constraints.

Attempt 5 marked the detoured nets for a new global route by
disconnecting and reconnecting their drivers between ``global_route
-start_incremental`` and ``-end_incremental``, and the router gave them the
same guides. A trial that ran a full ``global_route`` in a session read
from R15's routed database also left the four nets' guides as they were
(same guide lengths by layer). Routing those nets directly needs guides
from elsewhere, for instance from the global-route stage's database with
the diodes' cells added; that was not tried.

R16's sign-off
--------------

R16 is attempt 5: the ECO stage at commit a81cf2c on 6 threads, and the
finishing, GDS and sign-off stages on 8 (``make signoff``, without
``--record``). Sign-off's summary line:

    SIGNOFF FAIL chsim (not signed off): 26 passed; failed: routing, drc;
    open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults

=====================================  =====================  =====================
figure                                 R15                    R16
=====================================  =====================  =====================
setup, func, ss (ns)                   +0.117                 +0.118
hold, worst (ns)                       +0.037 (ff)            +0.037 (ff)
data slew over 0.75 ns, ss             27 pins, 1.114 ns      27 pins, 1.095 ns
data slew over 0.75 ns, tt             1 pin, 0.767 ns        1 pin, 0.751 ns
routing check, DRC                     clean                  1 met1 spacing (m1.2)
antenna, LVS                           pass                   pass
=====================================  =====================  =====================

The spacing error lies at (1185.56, 877.03) um between ``net35973``, which
the ECO rerouted after a diode was added to it, and ``net29918``, which was
held; the router reported no violation there. Of the 4,029 clock nets one
changed its route (the leaf net ``u_cfg_decoder.g_buffer[13].u_gate.gated_clk``,
rerouted in a violation pair); no trunk net changed, and 29 signal nets did
(routed lengths by layer from ``scripts/net_layer_lengths.tcl`` on R15's and
R16's ECO databases). The 'tool:' rows of the sdc check read as in R12 to
R15. The project's own checks on R16 (same call): grade, clock slew
(0.340 ns worst, at the slow corner), floorplan, scan shift, four-state,
size and views pass; clock layers fails with R15's counts (175 of 178 trunk
nets, 338 / 124 / 28 low-layer pieces, 10 nets with met5).

R16 closes nothing, and its ECO repairs are off again (``repair_routed``
in ``flow/eco.tcl``), as in R15: the held routing works, but the repairs
that it would carry do not mend these misses, and the sign-off error
between a rerouted and a held net is not understood. What would mend the
misses is routes for the four nets that follow the first global route's
upper layers, either guides taken from the global-route stage or an
antenna repair in the detailed-route stage that keeps each net's guides;
neither was tried.
