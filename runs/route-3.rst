R9 and R10: the calibrated wire model, the new clock tree and the split global route
====================================================================================

R9 and R10 are the first full runs with the calibrated wire values
(``flow/layer_rc.tcl``) at every stage before routing, the clock tree built
by ``flow/cts.tcl`` (a root buffer at each clock pin, gate clones with their
registers, leaf drivers at one depth, the memories' own branch), the scan
enable constrained in both modes, the capture registers beside the memories'
read-data pins, and the grade's aging derate taken as a product (1.1235 late
at the slow corner). Both run on 8 threads from an empty build folder.

R9: placement to global route (no routed database)
--------------------------------------------------

R9 ran in a worktree at commit "Capture registers keep room for the widest flop of their family"
for placement and moved forward through the global-route commits; its stages
are content-stamped, so each later commit reran only the stages whose inputs
changed. The build folder was lost with the machine before detailed routing,
so R9 has no routed database; its figures below come from the stage logs as
they were read during the run.

==================================================  =====================
figure (slow corner, grade derates)                 R9
==================================================  =====================
placed setup WNS / TNS, ideal clocks (ns)           -0.86 / -11.76
tree: clock gates, of them clones                   2,795 / 2,529
tree: mean clk_core insertion, ss / ff (ns)         3.849 / 1.527
tree: register latency, min to max (ns)             3.532 to 4.349
tree: register latency, 1st to 99th percentile      3.652 to 4.282
tree: memory clock pins (ns)                        2.30 to 2.62
tree: worst sink slew / tree-input slew (ns)        0.193 / 0.366
tree: setup WNS / TNS after repair (ns)             -1.057 / -8.05
tree: hold ss / ff after repair (ns)                +0.188 / +0.030
7_1_repair: setup WNS / TNS (placement estimates)   -1.031 / -7.22
7_1_repair: overflow of its first route             0
==================================================  =====================

The worst classes at placement were the phase accumulator
(``tap_mode`` to ``phase_acc[30]``), the filter state rows from the capture
registers, the multiply-accumulate and the rotator. The first placement
attempt stopped where resized capture flops, placed FIRM beside the memories,
overlapped tap cells; the capture registers now reserve the width of their
widest variant.

What R9 found in global routing, each now handled in the flow:

- Incremental setup repair on the global routes stopped twice with GRT-0228
  (an edge's usage at 65,534 of 65,535), once before and once after the
  antenna repair. The global-route stage now routes without incremental
  repair: ``7_1_repair`` routes and repairs with the placement estimates, and
  ``7_global_route`` routes the repaired design afresh in a session of its
  own, then repairs antennas. Slew and fanout repair behind the diodes moved
  to the ECO stage.
- A second full route in one session (after ``grt::clear``) came out
  congested where the first had none, so each full route has a session of
  its own.
- One route of the repaired design ended with an overflow of 2 on met4, from
  three nets that ran from below the lane 0 history memory to cells between
  the tiers. ``flow/detours.tcl`` now leads signal nets around the memories
  with a buffer beside them, before and after the repairs (59 nets in R9).
- Detailed routing now refuses to start unless the global route's overflow,
  read from the router's own table, is zero.

R10: the full run
-----------------

R10 is commit "Global-route stage without incremental repair" from an empty
build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. Its flow
inputs through placement are those of R9 at placement, and it reproduced
R9's placement exactly (-0.86 ns, -11.76 ns), as well as its tree figures.
Global placement took about 25 minutes on 8 threads, and the run reached
detailed routing 58 minutes after it started.

==================================================  =====================
figure (slow corner, grade derates)                 R10
==================================================  =====================
placed setup WNS / TNS, ideal clocks (ns)           -0.86 / -11.76
tree: mean clk_core insertion, ss / ff (ns)         3.849 / 1.527
tree: mean clk_stream insertion, ss / ff (ns)       1.879 / 0.717
tree: setup WNS / TNS after repair (ns)             -1.057 / -8.05
tree: hold ss / ff after repair (ns)                +0.188 / +0.030
7_1_repair: setup WNS / TNS (placement estimates)   -1.031 / -7.22
7_global_route: setup WNS / TNS (global routes)     -1.625 / -335.8
7_global_route: hold ss / ff (ns)                   +0.181 / +0.023
7_global_route: overflow                            0
antenna diodes at global route                      1,402
==================================================  =====================

Correlation up to global route
------------------------------

``make correlation`` with the stages up to global route (100 worst
endpoints of each stage, 270 in their union) gives:

.. code-block:: text

   stage            worst slack        TNS  failing  parasitics
   5_2_placed            -0.861      -11.8       59  estimated, placement
   6_cts                 -1.057      -36.2      485  estimated, placement
   7_global_route        -1.625     -335.8     1441  estimated, global routes of 92827 nets

   step                             endpoints   median    worst     best      r
   5_2_placed to 6_cts                    231   -0.172   -5.583    0.649  -0.06
   6_cts to 7_global_route                270   -0.535   -1.534    0.229  -0.26

The tree step moves the median by 0.17 ns, within the 0.2 ns aimed at. Its
worst single loss (-5.58 ns) is ``u_stream_reset.stage1_reg/D``, the reset
crossing whose bound starts from the port's input delay, and the next are
clock-gate enables (SCE) that the tree moved away from their sources. The
global-route step moves the median by 0.54 ns, and its worst losses are in
the lane 0 rotator and phase (up to 1.53 ns). Between the repair stage and
the global-route stage the design only gained the diodes and the new
routes, so the loss is the global routes' estimate against the calibrated
placement estimate. Which of the two is nearer the extracted wires is read
from the routed database below.

The worst path at global route (the phase accumulator) and the worst
rotator path, read in full:

.. code-block:: text

   lane 0 rotator, cosine[11] to rotated_q[20]       lane 0 phase, tap_mode[0] to phase_acc[30]
   launch clock latency     4.246                    launch clock latency     4.086
   capture clock latency    3.601                    capture clock latency    3.400
   reconvergence credit     0.388                    reconvergence credit     0.379
   data path                11.82 (22 cells)         data path                12.69 (23 cells)
   slack                    -0.735                   slack                    -1.625

Both paths stay inside one unit, and both lose about 0.65 ns to the tree:
the launching register is clocked late in the spread and the capturing one
early, and the reconvergence credit gives back only 0.38 ns. The register
latencies span 3.652 to 4.282 ns (1st to 99th percentile) against about
0.3 ns aimed at. The phase path is the 4:1 mode select of the slope phase
followed by the 32-bit accumulation, 23 cells deep, so it misses by about
1 ns even with the skew removed.

The reset crossing into the stream domain (``rst_n`` to
``u_stream_reset.stage1_reg``) misses its 12.195 ns bound by 0.727 ns. Its
input delay counts from the core clock's mean arrival (6.1 + 4.37 ns), and
hold repair for the core-domain loads of ``rst_n`` put a 1.46 ns delay cell
(``dlygate4sd3_1``) on the stretch that the synchronizer shares.

Detailed route and extraction
-----------------------------

Detailed routing started from zero overflow and took 60 minutes on 8
threads: 50,210 violations after the first pass, none after the 18th
iteration, then three antenna rounds (168 nets and 581 diodes in the first,
none left after the third).

.. code-block:: text

   detailed route: 0 violations left
   [INFO ANT-0002] Found 0 net violations.
   Design area 2300240 um^2 66% utilization.

The ECO stage extracts the routed database with the kit's rules before it
repairs anything. The extracted timing agrees with the calibrated placement
estimate, and the global routes' estimate was the outlier:

.. code-block:: text

   stage            worst slack        TNS  failing  parasitics
   5_2_placed            -0.861      -11.8       59  estimated, placement
   6_cts                 -1.057      -36.2      485  estimated, placement
   7_global_route        -1.625     -335.8     1441  estimated, global routes of 92827 nets
   extracted             -1.130       -8.1       50  extracted, 8_1_eco_before_slow.spef

   step                             endpoints   median    worst     best      r
   5_2_placed to 6_cts                    261   -0.221   -5.583    0.649  -0.04
   6_cts to 7_global_route                312   -0.519   -1.534    0.229  -0.26
   7_global_route to extracted            312    0.509    0.163    1.517   0.57

From the tree stage straight to extraction the median endpoint moves by
+0.12 ns (10th to 90th percentile -0.13 to +0.42 ns, worst -0.54 ns), so
the placement estimate with the calibrated layer values is within the
0.2 ns aimed at, and the global routes' estimate reads about 0.5 ns
pessimistic. R8's loss of 1.4 ns at global route came from the diodes and
slew repair behind them (``route-2.rst``). Here the 1,402 diodes of the
global-route stage are in the extracted figure too, and they cost far less.

ECO attempts
------------

The extracted database had 50 failing setup endpoints (-1.130 ns), one hold
miss at the fast corner (-0.005 ns) and 89 slew and load misses, so the ECO
stage repaired all three kinds.

- Attempt 1 stopped in its own placement check (DPL-0033): 13 diodes from
  the detailed route's antenna rounds abutted padded ``o21ai_0`` cells. The
  stage now legalizes a second time with every cell free. On R10's routed
  database that pass moved cells 30 um in all, at most 6.9 um.
- Attempt 2 resized 74 cells, added 40 and rerouted 886 nets. Its
  extraction afterwards read setup -1.164 ns, hold -0.023 ns at the slow
  corner and -0.063 ns at the fast one, and slews up to 2.44 ns behind a new
  fanout buffer (133 fF on ``fanout35223``), all worse than before. The
  sign-off run on it found 67 clock trunk nets open in the extraction
  (``clknet_5_7_0_clk_core_root`` in two pieces, for instance), although the
  detailed router had reported no violation. They were whole before the
  ECO. Repairs on the routed database are therefore off until that is
  understood.
- Attempt 3 mended only clock pins without a net: one net to route. The
  detailed router still started from 990 violations, rerouted clock trunk
  nets across the die and again left 64 of them open, with 172 minimum-area
  errors on met3 and met4 and one met3 spacing error, while it reported
  none. The routed database before the ECO, and the same database after the
  stage's extract-and-restore of every wire, both pass the sign-off routing
  check, so the router's reroute is the cause.
- Attempt 4, the one that stands, routes the one net and then gives every
  other net its routed wire back. Its extraction afterwards equals the one
  before (setup -1.130 ns, hold -0.005 ns at the fast corner with the flow's
  constraints), and sign-off passes routing, LVS, parasitics and antennas
  (``signoff-r10.rst``).

The sign-off run of attempt 2 also found that one clock-gate clone,
``g_lane[0].u_lane.g_word[30].u_shadow_gate.u_cell_clone_4``, had no net on
its clock pin, so two configuration registers of lane 0 had no clock. A
trace of the tree stage with a check after each step showed that
``clock_tree_synthesis`` itself drops the pin: it is connected before the
builder and has no net after it. The ECO stage now joins such a pin to the
net of the nearest copy of the same gate. The tree stage does the same on
the next commits and fails if any clock pin is still without a net; that
check was seen to fail on R10's tree database.

R11: the phase select and the balanced trunk, to the tree stage
---------------------------------------------------------------

R11 is a trial on the commits after release 1.0: the tap sequencer holds the
selected mode's slope phase in a register loaded with the mode, the tree's
last trunk level is split to a load budget of 120 fF, the tree stage mends a
clock pin that the builder leaves without a net, and the floorplan keeps the
freeze core (the 64 new flops had widened the derived die by 2.3 um, and the
first attempt of R11 was stopped for that). It ran on 4 threads beside R10.

=================================================  ==================  ==================
figure (slow corner, grade derates)                R10                 R11
=================================================  ==================  ==================
die (um)                                           2371.30 x 1493.28   2371.30 x 1493.28
placed setup WNS / TNS, ideal clocks (ns)          -0.86 / -11.76      -0.87 / -12.24
worst class at placement                           phase accumulator   lane 1 rotator
tree: mean clk_core insertion, ss (ns)             3.849               3.666
tree: clk_core register latency, 1% to 99% (ns)    3.652 to 4.282      3.329 to 3.866
tree: clock gates, of them clones                  2,795 / 2,529       3,536 / 3,270
tree: setup WNS / TNS after repair (ns)            -1.057 / -8.05      -1.000 / -279.6
tree: hold ss / ff after repair (ns)               +0.188 / +0.030     +0.201 / +0.029
=================================================  ==================  ==================

The phase path left the worst paths at placement, and the lane 1 rotator
(``x[33]`` to ``x[16]``, -0.87 ns) now leads, so the placement WNS did not
move. The register spread at the tree stage fell from 0.63 to 0.54 ns. The
builder again left one clock-gate clone without a clock
(``u_cfg_decoder.g_buffer[14].u_gate.u_cell_clone_3``), and the tree stage
joined it to the net of its nearest copy. The total negative slack after the
tree is far worse than R10's and was not read before the session ended. The
first global route of R11's repair stage needed extra iterations to remove
overflow and was at the ninth of 20 when it was stopped, after 93 minutes,
to free the cores before the session ended. The trial stops there, and its
next step is to read the tree-stage paths and the congestion map: the tree
has 741 more gate copies than R10's and 23 more trunk nets with the double
rule.

R11 read after the session: the placement, not the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage's total negative slack is mostly the flow's own scan-enable
paths: its repair ended with 1,129 failing endpoints, most on register
``SCE`` pins (``scan_en`` is left free in the flow's constraints so that
repair sees shift mode, and sign-off holds it by case analysis). Its worst
signal path is the lane 1 rotator, ``x[16]``, at -0.983 ns.

The congestion comes from global placement. The placer's log
(``5_1_global.log``) of each run:

=================================  ===========================  ===========================
placer                             R10                          R11
=================================  ===========================  ===========================
iteration 430: overflow, HPWL      0.1569, 2.673 m              0.1629, 2.604 m
iteration 440: overflow, HPWL      0.1355, 2.663 m              0.1348, 2.769 m
iteration 450: overflow, HPWL      0.1429, 4.311 m (+61.9%)     0.1810, 3.655 m (+32.0%)
end                                divergence found at 450,     no divergence found;
                                   back to iteration 437:       iteration 481: 0.0973,
                                   0.147, 2.608 m               4.203 m
=================================  ===========================  ===========================

Both placers blew the cells apart after an overflow of about 0.135. R10's
found the divergence and went back; R11's did not, and its last 40
iterations took the half-perimeter wire length up by 52% from iteration
440. Two trials on R11's placement (4 threads each, tree
stage and repair stage, uncommitted copies of the tree script) tell the
tree apart from the placement:

- t1, R10's tree (no split of the last trunk level, R10's limit on moving
  gate copies up): register latency 1% to 99% of 3.347 to 4.209 ns, setup
  -1.104 / -645.2 ns after the tree, and the first global route again in
  overflow iterations. A global route of its tree database with three
  congestion iterations ended with an overflow of 11,454 (met2 6,638,
  met4 2,947, met1 1,042, met3 745, met5 82), 8.08 m of routes and 57.9%
  usage, where R10's repair stage routed 5.24 m at 35.5% with none.
- t2, the split trunk level with each new branch buffer at the centroid of
  its loads: stopped in its first global route once t1 had shown the cause.

Global placement now stops at an overflow of 0.15, after both of its
timing-driven updates (at 0.63 and 0.19), which is where R10's placer ended.
