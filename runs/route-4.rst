R12: the registered phase select, the bounded placer and the balanced trunk
===========================================================================

R12 is a full run from an empty build folder on 8 threads. Against R10
(release 1.0) it has:

- the RTL change that registers the selected slope phase in the tap
  sequencer (``tap_slope``), which took the 4:1 select out of the phase add;
- the last trunk level of the clock tree split to a load budget of 120 fF,
  with outer gate copies moved up past a full branch;
- the tree stage mending clock pins that the builder leaves without a net,
  and failing if any is left;
- the floorplan kept to the freeze core (2351.06 x 1471.52 um);
- global placement stopped at an overflow of 0.15 (see R11 in the previous
  record: past that point both earlier placers blew the cells apart);
- placement padding on ``and2_0`` as well as the tie cell and ``o21ai_0``;
- the reset crossing kept off hold delay cells after each hold repair;
- the repair stage's slew repair at a 30% margin, run once more after the
  setup and hold repairs and the detours.

Synthesis, scan and the floorplan ran at commit "Placement padding on and2_0
as well"; the placer was restarted at "Global placement stops at an overflow
of 0.15", and the stages from the clock tree on started at "R11 record: the
placers' iterations 430 to 450 of both runs". The content stamps reran
nothing that had not changed.

Placement and tree
------------------

==================================================  ==================  ==================
figure (slow corner, grade derates)                 R10                 R12
==================================================  ==================  ==================
placer end: iteration, overflow, HPWL               437, 0.147, 2.61 m  436, 0.148, 2.59 m
placed setup WNS / TNS, ideal clocks (ns)           -0.86 / -11.76      -1.39 / -18.13
tree: mean clk_core insertion, ss (ns)              3.849               3.677
tree: clk_core register latency, 1% to 99% (ns)     3.652 to 4.282      3.506 to 3.911
tree: clock gates, of them clones                   2,795 / 2,529       2,745 / 2,479
tree: setup WNS / TNS after repair (ns)             -1.057 / -8.05      -0.061 / -0.653
tree: hold ss / ff after repair (ns)                +0.188 / +0.030     +0.172 / +0.030
repair stage: first route's overflow                0                   0
repair stage: setup WNS / TNS, placement estimate   -1.031 / -7.22      -0.182 / -1.060
global route: setup WNS / TNS, route estimate       -1.625 / -335.8     -1.073 / -202.0
global route: overflow                              0                   0
==================================================  ==================  ==================

Each figure is from the run's own stage report (``5_2_placed.rpt``,
``6_cts.rpt``, ``7_1_repair.rpt``, ``7_global_route.rpt``) or, for the
placer, its log.

The placed WNS of -1.39 ns comes from one net in the lane 1 filter's state
update: an ``a21oi_1`` (``_123449_``) drives 63 fF of wire to a ``buf_12``
at 2.06 ns of slew, 1.93 ns of delay. Legalization's largest displacement
was 217.6 um (R10: 224.7 um); which cell moved there was not traced. The
tree stage's electrical repair took that path back, and the phase path,
R10's worst, is gone. The tree builder left three clock-gate clones without
a clock (``u_out_port.g_slot_gate[7]``, ``u_cfg_decoder.g_buffer[2]`` and
``g_lane[0].u_lane.g_word[5].u_active_gate``), and the stage joined each to
its nearest copy's net. No hold delay cell sat between rst_n and the stream
reset in this run, so the crossing step moved nothing.

Routing
-------

The repair stage's first global route had no overflow (35.6% usage, as in
R10), and its slew repair at the 30% margin and the second pass left the
area at 67% of the core (R10: 66%). The global-route stage's antenna repair
put nine diodes on one configuration net, which the detailed route kept.
Detailed routing took 78 minutes on 8 threads: the first route ended with
no violations, and three antenna rounds found 167, 7 and 1 nets, after
which none were left. No hold delay cell sat between ``rst_n`` and the
stream reset's first stage after either repair, so the crossing step moved
nothing.

ECO stage on the extracted wires (``8_1_eco_before.rpt``, slow and fast
corners, flow constraints): setup -0.322 / -4.935 ns at 73 endpoints, hold
+0.174 ns at ss and +0.027 ns at ff, 16 slew misses. Repair on the routed
database is off in the committed flow, so the stage kept the database as
routed; the tree stage had already joined the three unclocked pins, and the
ECO found none.

Sign-off
--------

The first sign-off call on the build returned SIGNOFF FAIL for two
book-keeping items: the DRC pending row had nothing left to cover (the
npc.2 error is gone with ``and2_0`` padded), and the recorded figures of
runs/signoff.csv had moved. The pending list and the record were renewed,
and the second call (with ``--record``) is the run of this record.

===================================================  =========================  =========================
figure                                               R10                        R12
===================================================  =========================  =========================
setup, func, ss (ns)                                 -1.130, 48 endpoints       -0.322, 35 endpoints
setup, shift, ss (ns)                                -0.397 (rst_n crossing)    met (rst_n crossing +1.128)
hold, worst of all corners and modes (ns)            +0.056                     +0.062
data slew over 0.75 ns at ss                         89 pins, worst 0.958 ns    16 pins, worst 0.888 ns
DRC                                                  1 (npc.2)                  0
routing, antennas, LVS, parasitics                   pass                       pass
power on the workload, typical (mW)                  149.1                      152.7
synthesized cells (sign-off count)                   78,583                     78,654
wire length (m)                                      3.736                      3.758
===================================================  =========================  =========================

The worst setup paths by class (func, ss, sign-off timing): the Doppler
filter has most of the 35, from the state rows into the gain interpolation
and the state sums (worst lane 1 ``state_rows[3]`` to ``gain_7[15]``,
-0.322 ns, 11.35 ns of logic) and from the state capture registers into the
state rows (-0.127 ns); then the phase accumulator from the registered slope
(``tap_slope[0]`` to ``phase_acc[31]``, -0.221 ns), the tap sequencer
(-0.087 ns), the rotator (-0.081 ns), the multiply-accumulate (-0.037 ns)
and the phase slope (-0.004 ns). On the worst path the launch and capture
registers hang on different second-level branches of the tree: with the
grade's derates the capture clock arrives 0.60 ns before the launch clock,
and 0.23 ns of that comes back as reconvergence credit.

Own checks on the build: grade, clock slew (worst 0.370 ns at the slow
corner, 0.228 ns at typical, at the memory branch's first buffer), floorplan,
scan shift, four-state, size and views pass. Clock layers fails: 168 of 173
trunk nets have wiring outside the rule (332 low-layer pieces from one pin
over 1.6 um, 120 joining pins, 27 away from pins, 14 nets with met5, 2 narrow
on met3/met4, and ``clkbuf_trunk_34_clk`` without the double rule).

Repair on the routed database, a trial
--------------------------------------

The same build, copied after detailed routing, ran the ECO stage with
repair on the routed database switched on (``set repair_routed 1`` in
``flow/eco.tcl``, on a side branch that is not merged), using the committed
restore of every net outside the rerouted set. The repairs added 20 cells
and rerouted 313 nets; the detailed router started from 2,601 violations
and ended with none. The result was worse on every count, so the committed
flow keeps the repairs off:

- ECO report: setup -0.794 / -20.82 ns (from -0.322 / -4.935).
- Sign-off (stopped during DRC, after routing): routing FAIL with 87 shorts
  and spacing errors on met1 to met5 where rerouted nets run over restored
  wires; antenna FAIL on 2 nets; 73 slew misses (worst 2.71 ns at the
  enables of ``g_lane[0].u_lane.u_pipe_gate`` clones) and 2 load misses;
  setup -0.462 ns on 25 endpoints.

The restored wires are what the router had moved out of the way, so
putting them back shorts the new routes. Repair after routing needs the
router to keep the other nets, which it does not do here.

Correlation
-----------

``make correlation`` on the build (setup slack at ss of the union of each
stage's 100 worst endpoints, 259 endpoints; ``correlation/endpoint_slack.txt``
of the build):

================  ===========  ==========  =======  =========================================
stage             worst (ns)   TNS (ns)    failing  parasitics
================  ===========  ==========  =======  =========================================
5_2_placed        -1.392       -18.1       72       estimated, placement
6_cts             -0.091       -1.1        28       estimated, placement
7_global_route    -1.073       -202.0      584      estimated, global routes
extracted         -0.322       -4.9        73       extracted (the ECO stage's SPEF)
================  ===========  ==========  =======  =========================================

From the tree stage to extraction the worst slack moved by 0.23 ns, a
little over the 0.2 ns that each step should keep to. The repair stage lies
between them (it moved the placement estimate's worst slack to -0.182 ns),
so the tree stage's estimate and extraction are 0.14 ns apart where the
repairs are counted. The global routes' estimate again reads pessimistic:
the median endpoint loses 0.618 ns from the tree stage to global route and
gets 0.614 ns back from global route to extraction. The placement-to-tree
step's largest losses are the flow's own scan-enable paths into clock-gate
``SCE`` pins, which sign-off holds by case analysis.

Slew repair behind the diodes, two trials on R12's databases
------------------------------------------------------------

Both were run after the sign-off run, on 4 threads, with uncommitted copies
of the stage scripts, to find where the diodes' load can be repaired before
detailed routing:

- t3, antenna repair in the repair stage right after its first global route
  and ahead of the slew repair (on R12's tree database): it put 1,482 diodes
  on the unrepaired nets in its first pass, about as many as R12's own
  global-route stage put on the repaired ones, so the repair stage would
  carry the diodes of nets that its buffers then split. Stopped before its
  global-route stage.
- t4, slew repair at a 30% margin after the global-route stage's antenna
  repair, with the router following incrementally (on R12's repair-stage
  database): on the global routes' estimate it found 3,209 slew misses,
  resized 3,083 cells and added 99 buffers, and the incremental route then
  stopped with GRT-0116 (congestion), though the full route before it had
  none. R9's incremental repair had stopped on GRT-0228.

Neither is in the flow. The remaining slew misses are few enough (16 pins
on three nets) that a driver resize on the routed database without new
nets is the next thing to try.
