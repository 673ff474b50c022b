R22 to R25: the staged commit, an ECO on the routed database, and the run from empty
====================================================================================

Two commit faults sent the RTL back to the flow. A sample that commits at a
busy lane waited for the previous sample's taps to leave the pipeline, so it
took 275 core cycles (298.2 kS/s) against the requirements' 264, and a
sample directly behind a 16-word packet of its path at an idle lane left its
output 3781.2 ns after it was taken, against 3752 ns. Commit 4f09284 copies
each group of active words as the committing sample's first tap reaches the
stage that reads it and copies packets two words a cycle. The bench case
``commit`` (commit 2f205d7) fails on the old RTL at 298.19 kS/s, a 3375 ns
output interval and 3781.25 ns, and passes on the new one at 314.17 kS/s,
3187.5 ns and 3687.5 ns.

This record covers R22, ``make signoff`` of 4f09284 from an empty build
folder, two ECOs on its routed database (R23, which made the setup miss
worse, and R24, which closed it), and R25, ``make signoff`` of 6133e8e from
an empty build folder, which is the README table's run and release 1.3.

R22: the new RTL from an empty folder
-------------------------------------

``git clone`` of main at 4f09284 into an empty folder, then ``make signoff``
with THREADS = 8 on 8 cores (taskset):

=========================  ===============  ==========
stage                      finished (UTC)   duration
=========================  ===============  ==========
start                      23:02            --
grade, synthesis, scan,    23:04            2 min
floorplan, grid
global placement           23:47            43 min
legal placement            23:48            1 min
tree                       23:54            6 min
repair                     00:00            6 min
global route               00:03            2 min
detailed route             01:15            1 h 12 min
ECO, finishing, GDS        01:18            3 min
sign-off call              01:47            29 min
project's own checks       02:02            15 min
=========================  ===============  ==========

The scan netlist has 745,406 um2 of cells (R20: 741,066), 0.6% more, from
the second copy slot and the staged copy enables. Utilization after scan is
46.37%. The stage reports followed R20's pattern: slow setup -0.117 ns after
the tree (R20 -0.061), +0.139 ns after repair on placement estimates, -0.830
ns on the global routes' estimate with no overflow, and three antenna rounds
in the detailed route (157, 10 and 2 nets), which left one net.

R22's sign-off (1.6d)::

    SIGNOFF FAIL chsim (not signed off): 25 passed; failed: antenna, slack, record;
    open: sdc; not applicable: lock, frozen, rebuilt, levels, faults

- slack: ``setup/func/ss_100C_1v60: -0.035465 ns``, from
  ``g_lane[0].u_lane.u_rotator.direction[6]_reg`` to ``x[66]_reg``, and
  3 of 27,943 endpoints miss, by 0.070 ns in all (``x[66]``, ``x[64]`` and
  lane 1's ``u_mac.sum_i[2]``). Hold is met (+0.045 ns, fast corner).
- antenna: ``net36920 on met1 at g_lane[0].u_lane.u_pipe_gate.u_cell_clone_207/GATE
  (ratio 518.40, at most 400.00)``, the net that the detailed route's third
  round left.
- record: runs/signoff.csv still held R20's figures.

The flow's own extraction at the ECO stage read the same -0.035 ns on the
rotator path, to the picosecond. Its worst path (-0.128 ns) is ``scan_en``
into clock-gate SCE pins at the functional period, which the flow
constraints time because they leave ``scan_en`` free, and which neither
sign-off mode has.

The worst path carries five ``buf_2`` in series, each with one load, all
within 15 um (``rebuffer36690`` to ``rebuffer36694``, 0.2 ns each), between
``_079589_`` and ``place24144``. They come from the repair stage's
rebuffering and are delay that no wire needs.

R23: the ECO stage with repair_timing
-------------------------------------

Commit 2755a73 turns the ECO stage's repairs on: it judges and repairs setup
with ``scan_en`` held low, as in the functional mode, adds diodes where the
antenna check fails, repairs hold, and routes the changed nets with every
other net held (``flow/hold.tcl``, ``flow/eco_route.tcl``). On a copy of
R22's build, from the ECO stage on, 3 threads::

    eco: setup -0.035 ns at 3 endpoints, hold -0.005 ns at 2 endpoints, 0 slew and load misses, 1 antenna nets
    eco: 9 cells added, 36 nets to route again

repair_timing resized one cell and swapped pins on four, and hold repair
added 8 buffers; the three route sessions went 34, 4 and 2 nets to none in
violation. Extracted again, the rotator's ``x[66]`` was at -0.202 ns: the
rerouted nets of the path came out longer round the held wires, and the
path lost 0.17 ns. R23 went no further than its GDS.

R24: buffer chains removed
--------------------------

Commit 7d671e4 removes, before repair_timing, the buffers on failing setup
paths that drive only the next buffer of a chain lying within 50 um
(``setup_buffer_chains`` in ``flow/eco_lib.tcl``). On the same copy of R22's
build, from the ECO stage on, 7 threads::

    eco: 7 chained buffers on failing setup paths removed
    eco: 2 cells added, 30 nets to route again
    eco route 1: 94206 nets held, 28 nets to route
    eco route 1: 0 nets in violations

The seven are the five of the rotator path and two on lane 1's MAC path.
repair_timing then resized one cell, hold repair added 8 buffers, one diode
went in, and one route session finished with no violation and no antenna
miss.

``make gds`` and ``make signoff`` then ran on the same build with THREADS =
8. R24's sign-off (1.6d)::

    SIGNOFF FAIL chsim (not signed off): 27 passed; failed: record; open: sdc;
    not applicable: lock, frozen, rebuilt, levels, faults

- slack: setup +0.00122 ns at the slow corner in functional mode (lane 0's
  rotator, ``direction[6]_reg`` to ``x[67]_reg``), hold +0.045 ns at the
  fast corner. Antenna, DRC, LVS and electrical passed (worst data slew
  0.689 ns).
- record: runs/signoff.csv held R20's figures; the excepted endpoints
  (3440 against 3452) and the wire length (3,881,165 um against 3.78e6)
  moved past its tolerance.
- sdc: its two 'tool:' rows only, as in R12 to R21.

Of the project's own checks, all passed but the clock-layer check (165 of
168 trunk nets outside the rule, against R20's 175 of 178). The sign-off
call that renews the record was cut off when the machine was shut down,
so R24 has no record of its own, and R25 replaces it.

R25: the same flow from an empty build folder
---------------------------------------------

``git clone`` of main at 6133e8e into an empty folder on a newly set-up
machine, then ``make signoff`` with THREADS = 8 on 8 cores (taskset) and
``SIGNOFF_ARGS=--record``, so that the sign-off call renews
runs/signoff.csv:

=========================  ===============  ==========
stage                      finished (UTC)   duration
=========================  ===============  ==========
start                      02:57            --
grade, synthesis, scan,    02:59            2 min
floorplan, grid
global placement           03:45            46 min
legal placement            03:46            1 min
tree                       03:52            6 min
repair                     03:59            6 min
global route               04:01            2 min
detailed route             05:08            1 h 06 min
ECO                        05:15            8 min
finishing, GDS             05:16            1 min
sign-off call              05:50            34 min
project's own checks       06:06            16 min
=========================  ===============  ==========

The stage reports up to the global route give R22's figures: the same scan
area (745,406 um2) and utilization (46.37%), +0.139 ns after repair and
-0.830 ns on the global routes' estimate with no overflow. The ECO stage read
R22's misses to the picosecond and made R24's moves::

    eco: setup -0.035 ns at 3 endpoints, hold -0.005 ns at 2 endpoints, 0 slew and load misses, 1 antenna nets
    eco: 7 chained buffers on failing setup paths removed
    eco: 2 cells added, 30 nets to route again
    eco route 1: 94206 nets held, 28 nets to route
    eco route 1: 0 nets in violations

R25's sign-off (1.6d)::

    SIGNOFF OPEN chsim (not signed off): 27 passed; open: sdc; not applicable:
    lock, frozen, rebuilt, levels, faults, record

- sdc: open on its two 'tool:' rows only (the memories' early check derate
  read as helping, "by 50.07%"), as in R12 to R24.
- slack: setup +0.00122 ns at the slow corner in functional mode
  (``g_lane[0].u_lane.u_rotator.direction[6]_reg`` to ``x[67]_reg``), hold
  +0.045128 ns at the fast corner (``state_rows[57]_reg`` to
  ``state_rows[20]_reg/SCD`` in lane 0's filter). Worst data slew 0.689 ns
  at the slow corner. Antenna, DRC (236 rules) and LVS pass.
- bench: 316.57 kS/s on the workload, 314.17 kS/s and a longest output
  interval of 3187.5 ns in the case ``commit``, 3531.25 ns latency at an
  idle lane and 3687.5 ns directly behind a packet; coverage 99.8% of lines
  and 99.6% of branches; mutants 30 of 30 and 20 of 20.
- record: not applicable, since the call wrote runs/signoff.csv (15
  figures). Setup, hold, power, cell area, excepted endpoints and wire
length equal R24's.
- clocks: slew 124.1 ps at the register pins (typical corner), port skew
  0.190 ns; mean arrivals of clk_core 3.61 / 1.93 / 1.29 ns and clk_stream
  2.05 / 1.09 / 0.72 ns at the slow, typical and fast corners.
- power 154.5 mW (memories 69.8, clock 31.8, leakage 0.07), IR drop 0.053%
  on VDD and 0.060% on VSS; 74,449 logic cells, 96,093 placed cells,
  3,881,165 um of wire.

The project's own checks (``build/chsim/signoff_steps.txt``)::

    signoff          FAIL  1975 s  signoff_verdict
    grade            pass     0 s  make --no-print-directory grade-check SIGNOFF_OUT=build/signoff/chsim
    clock-slew       pass   359 s  make --no-print-directory clock-slew
    clock-layers     FAIL     6 s  make --no-print-directory clock-layers
    floorplan        pass    21 s  make --no-print-directory check-floorplan CHECK_STAGE=9_final
    scan             pass   175 s  make --no-print-directory scan-check CHECK_STAGE=9_final
    xprop            pass    34 s  make --no-print-directory xprop-check
    size             pass     1 s  make --no-print-directory size-check SIGNOFF_OUT=build/signoff/chsim
    views            pass   464 s  make --no-print-directory views

The signoff step fails because the verdict is not SIGNOFF PASS. The clock
slew is 0.307 ns at worst (slow corner, ``clkbuf_0_clk_core_memory/A``),
0.193 ns typical and 0.141 ns fast, in both modes. The clock-layer check
finds 165 of 168 trunk nets with wiring outside the rule (392 low-layer
pieces from one pin over 1.6 um, 122 joining pins, 26 away from pins, 10
nets with met5). The views check, with the derates on the flat side and
models that carry them, gives model less flat slack of at most +0.001 ns
for setup and -0.001 ns for hold (``m_axis_tdata[24]``, slow corner), 0
ports over 0.05 ns. ``make views-selftest`` on R25's build writes the
models without derates, as release 1.2 has them, and the same check fails
on them: model less flat slack up to +0.860 ns for setup (``scan_out[0]``)
and +0.500 ns for hold (``scan_in[0]``) at the slow corner, with 180, 162
and 116 ports over 0.05 ns at the slow, typical and fast corners.

The layout and clock-tree pictures (runs/routed.png, runs/clock_tree.png)
are R25's, from ``make routed-image`` and ``make clock-image``. CI
(``.ci/run`` with an empty HOME, THREADS = 4, on 4 cores beside R25) passed
on 6133e8e in 571 s.

Not done: setup has 0.001 ns of margin, and no run tried to widen it; the
repair stage still makes the buffer chains that the ECO stage removes.
