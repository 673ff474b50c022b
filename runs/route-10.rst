R26 to R28: the antenna diode's gate area, the antenna check on the GDS, and the ECO's whole-layout check
========================================================================================================

Four nets of commit d7f786f's GDS were reported over the antenna limit on
met5 while the sign-off command's antenna check (check_antennas on the
final database) passed: ``sum_q[0]_reg/D`` and ``sum_i[2]_reg/D`` of lane
0's MAC, ``partial_q[3]_reg/D`` of lane 1's MAC and ``_069235_/B2``. This
record covers R26, which rebuilds d7f786f to find the cause, R27, the flow
with the cause removed, and R28, the ECO stage again on R27's routed
database with a check that R27's ECO lacked.

The cause
---------

The kit's cell LEF gives the antenna diode's pin (``sky130_fd_sc_hd__diode_2``,
CLASS CORE ANTENNACELL) ``ANTENNAGATEAREA 0.4347`` as well as its diffusion
area. The diode's layout has diffusion and no poly, so it has no gate. Of
the kit's 1,313 input pins with a gate area that could be matched to a
labelled net of the cell layouts, this is the only one whose LEF value
differs from the gate area (poly over diffusion) of its layout; every other
pin agrees to the 0.0001 um2 (a KLayout extraction of each cell, not
committed). check_antennas and repair_antennas therefore added 0.4347 um2
of gate for each diode that a net got, and a net with eleven diodes had
its side area divided by 4.9 um2 of gate where the layout has 0.159 um2.
Every diode raised the limit, as its diffusion does, and also lowered the
ratio, which it does not.

Commit 68d91a5 gives the flow a copy of the cell LEF (``scripts/grade_setup.py``,
``build/chsim/grade/cells/``) without the gate area of antenna cells, and
with 0.06 um2 on any signal input that has none (the kit's cell LEF has no
such input; the memories' copies already gave each of their 59 and 57
inputs 0.06). Commit 6c47c68 adds ``scripts/antenna_gds.py`` (``make
antenna-gds``, a step of ``make signoff``), which measures on the GDS: for
each metal from li1 to met5 it extracts the layout with the layers up to
that one connected, and divides each net's side area on that metal (merged
perimeter times the technology LEF's thickness) by the gate area that it
joins by then, against the technology LEF's ANTENNADIFFSIDEAREARATIO at the
source and drain diffusion that it joins by then. A driver or diode thus
counts only from the layer that joins it, and the metal and gates inside
the cells and memories count as drawn.

R26: commit d7f786f from an empty build folder
----------------------------------------------

``git clone`` of main at d7f786f into an empty folder, ``make signoff`` with
THREADS = 8 on 8 cores (taskset), 14:38 to 17:13 for the GDS. Its ECO stage
read R25's misses to the picosecond (``eco: setup -0.035 ns at 3
endpoints, hold -0.005 ns at 2 endpoints``), so R26 is R25's layout. Its
sign-off call was stopped once the GDS was there, since R25's stands.

On R26's GDS, ``scripts/antenna_gds.py`` (run by hand, 2 min 29 s on 6
processes)::

    # met3      18693      1
    # met5        489      5
    net22945 met5 8422 5582 1339.10 0.1590 7.4547 ANTENNA_329/DIODE ... sum_q[0]_reg/D place22945/X
    net30796 met5 4367 3130 694.37 0.1590 1.3257 ANTENNA_24/DIODE partial_q[3]_reg/D place30796/X
    net22805 met5 7519 5582 1195.58 0.1590 7.4547 ANTENNA_306/DIODE ... sum_i[2]_reg/D place22805/X
    net29462 met5 3425 3130 847.58 0.2475 1.3257 ANTENNA_1557/DIODE _069235_/B2 place29462/X
    net30199 met3 2844 2774 703.96 0.2475 0.4347 ANTENNA_562/DIODE place30198/A
    net24774 met5 3020 2952 480.19 0.1590 0.8802 ANTENNA_2089/DIODE x[36]_reg/D place24774/X
    antenna_gds: FAIL: 6 nets over the limit

(columns: net, layer, ratio, limit, side area, gate area, diffusion, in um2).
The four nets reported on d7f786f's GDS are among them with the same
limits; the ratios reported there were 1 to 2% higher (8508, 4453, 7605 and
3480), and the two further nets were not among them. The difference was
not traced; R26 was built on this machine with THREADS = 8.

check_antennas on R26's final DEF, read with the same technology and memory
LEFs (``check_def.tcl``, not committed): with the kit's cell LEF it finds no
net; with the grade's copy it finds 11. Seven are the six above, with the
same ratios and limits to the unit (8422.04 against 5581.88 on net22945),
and four run into the memories (``csb0`` and ``csb1`` of lane 1's history,
its ``addr1[2]`` and lane 0's ``din0[28]``), where the memories' LEF gate
area of 0.06 um2 is below the gates that their layouts have, so that the
GDS check passes them.

R27: the flow with the grade's cell LEF
---------------------------------------

``git clone`` of main at 68d91a5, ``make signoff`` with THREADS = 8 on 7
cores (taskset 8-14, beside R26):

=========================  ===============  ==========
stage                      finished (UTC)   duration
=========================  ===============  ==========
start                      14:59            --
grade, synthesis, scan,    15:00            1 min
floorplan, grid
global placement           15:38            38 min
legal placement            15:39            1 min
tree                       15:46            7 min
repair                     15:51            5 min
global route               15:54            3 min
detailed route             17:27            1 h 33 min
ECO                        17:39            12 min
finishing, GDS             17:40            1 min
sign-off call              18:11            31 min
=========================  ===============  ==========

The antenna repairs, against R26's:

=====================================  ====================  ======================
                                       R26 (kit's cell LEF)  R27 (grade's copy)
=====================================  ====================  ======================
global route: diodes, 5 rounds         1,542                 1,728
global route: nets left                0                     2
detailed route: nets in rounds 1-3     157, 10, 2            174, 15, 1
detailed route: diodes in rounds 1-3   526, 24, 2            627, 65, 10
ECO: antenna nets at its start         1                     1
diodes in the final layout             2,095                 2,436
=====================================  ====================  ======================

On R27's GDS the antenna check passes (2 min 5 s): no net over the limit on
li1 to met5, and the closest net is ``_024636_`` on met4 at 3645 against
5230 (70%). The four nets reported on d7f786f now read, by check_antennas
with the grade's copy, which agrees with the GDS check: net22945 3057
against 9407 on met5 (33 diodes), net30796 4196 against 6086 on met5 (18
diodes), net22805 5180 against 7495 on met3 (22 diodes; its met5 is gone)
and net29462 1434 against 3130 on met3. A copy of R27's GDS without the
diodes' diffusion (``make antenna-gds-selftest``, run by hand with the
commands of ``mk/antenna.mk``) fails with 166 nets over the limit (met1 5,
met2 13, met3 131, met4 16, met5 1), and the two small layouts of
``scripts/antenna_gds_test.py`` fail (a diode that joins only on met3, met2
at 1667 against 400) and pass (the same diode joined on met2) as they should.

R27's sign-off (1.6d)::

    SIGNOFF FAIL chsim (not signed off): 25 passed; failed: routing, drc, lvs;
    open: sdc; not applicable: lock, frozen, rebuilt, levels, faults

- antenna: passed. The command's check reads the cells that the database
  holds, which are now the grade's copy.
- slack: setup +0.022 ns at the slow corner, hold +0.044 ns. The ECO
  stage's extraction read setup -0.128 ns at 2 endpoints in functional mode
  before its repairs and +0.022 ns after them (lane 0's rotator,
  ``x[67]_reg``).
- routing, drc, lvs: ``Metal_Spacing/met1`` between
  ``g_lane[0].u_lane.g_word[35].shadow[12]`` and ``net37113`` and between
  ``shadow[31]`` and ``net37298``, DRC m1.2 at the same two places, and a
  short of ``net23015`` (``u_rotator.y[63]_reg/D``) across the inside of
  ``_078807_`` on met1, which LVS reports as well. All come from the ECO
  stage: its route sessions judge the rerouted nets against the held ones
  as special wiring, and reported no violation. ``_078807_`` is one of the
  two cells that the ECO's setup repair sized up, under a held wire that
  was not routed again.

The whole-layout check
----------------------

``drt::check_drc`` on R27's final database, every net regular (90 s on 4
threads), gives 255 markers: 196 and 19 on li1 inside cells, 35 on met3 on
double-rule clock nets, each of one net alone, and the five met1 markers
above. ``layout_violation_nets`` (``flow/hold.tcl``) keeps those between
two objects on met1 to met5 and names exactly ``shadow[12]``,
``net37113``, ``shadow[31]``, ``net37298`` and ``net23015``.

Commit 8b42f17 ran that check inside each route session of the ECO stage.
R28's first attempt, on a copy of R27's build at that commit, showed that
there it finds nothing: routes 2 and 3 read 0 nets, the router's own design
being what the check then reads. The attempt was stopped before its
sign-off call. Commit 2ec84cc runs the check in a session of its own on the
saved database (``flow/eco_check.tcl``) after each route that is clean by
the router's count; the nets that it names lose their wires and the to-do
file asks for another route. Run by hand on R27's saved routed database it
names the five nets, and on R26's none.

R28: the ECO stage again on R27's routed database
-------------------------------------------------

A copy of R27's build folder in a clone of main, pulled to 2ec84cc, then
``make signoff`` with THREADS = 8 on 8 cores and ``SIGNOFF_ARGS=--record``.
Make reran the ECO stage and everything after it, from R27's routed
database (about 18:37 to 18:56 for the GDS). The ECO stage made R27's repairs and then
one more route::

    eco: setup -0.128 ns at 2 endpoints, hold 0.002 ns at 0 endpoints, 0 slew and load misses, 1 antenna nets
    eco: 7 chained buffers on failing setup paths removed
    eco: 5 cells added, 39 nets to route again
    eco route 1: 94197 nets held, 37 nets to route
    eco route 1: 6 nets in violations
    eco route 2: 0 nets in violations
    eco route 2: 1 nets to route again after the antenna repair
    eco route 3: 0 nets in violations
    eco route 3: 0 nets with antenna violations
    eco check 3: 5 nets in violations between two objects on met1 to met5
    eco route 4: 94229 nets held, 5 nets to route
    eco route 4: 0 nets in violations
    eco check 4: 0 nets in violations between two objects on met1 to met5

R28's sign-off (1.6d), 29 min 35 s::

    SIGNOFF OPEN chsim (not signed off): 27 passed; open: sdc; not applicable:
    lock, frozen, rebuilt, levels, faults, record

- routing, DRC (0 violations) and LVS pass; the antenna check passes.
- slack: setup +0.021711 ns at the slow corner in functional mode (lane 0's
  rotator, ``direction[6]_reg`` to ``x[67]_reg``, as in R25), hold
  +0.043565 ns at the fast corner (``gain_7[1]_reg`` to ``gain_7[15]_reg/SCD``
  in lane 0's filter, a scan path).
- electrical: no pin over the slew limit; worst data slew 0.7268 ns at the
  slow corner (``_083043_/Y``), against R25's 0.689 ns.
- sdc: open on its two 'tool:' rows only, as in R12 to R27.
- record: not applicable, since the call wrote runs/signoff.csv.
- clocks: slew 123.5 ps at the register pins (typical corner), port skew
  0.192 ns; mean arrivals of clk_core 3.61 / 1.94 / 1.29 ns.
- power 154.5 mW (memories 69.8, clock 31.8, leakage 0.07), IR drop 0.053%
  on VDD and 0.060% on VSS; 74,449 logic cells, 96,434 placed cells,
  3,881,935 um of wire (37,353 um on met5).
- bench, coverage and mutants as in R25: 316.57 kS/s, 314.17 kS/s in the
  case ``commit``, 3531.25 and 3687.5 ns, 99.8% and 99.6%, 30 of 30 and 20
  of 20.

On R28's GDS the antenna check passes with the same nearest nets as R27's
(``_024636_`` on met4 at 70% of its limit), and ``make
antenna-gds-selftest`` on R28's build passes: the small layouts fail and
pass as they should, and the GDS without diode diffusion fails with 166
nets over the limit.

The project's own checks (``build/chsim/signoff_steps.txt``)::

    signoff          FAIL  1775 s  signoff_verdict
    grade            pass     0 s  make --no-print-directory grade-check SIGNOFF_OUT=build/signoff/chsim
    clock-slew       pass   352 s  make --no-print-directory clock-slew
    clock-layers     FAIL     5 s  make --no-print-directory clock-layers
    antenna-gds      pass   146 s  make --no-print-directory antenna-gds
    floorplan        pass    17 s  make --no-print-directory check-floorplan CHECK_STAGE=9_final
    scan             pass    85 s  make --no-print-directory scan-check CHECK_STAGE=9_final
    xprop            pass    25 s  make --no-print-directory xprop-check
    size             pass     0 s  make --no-print-directory size-check SIGNOFF_OUT=build/signoff/chsim
    views            pass   362 s  make --no-print-directory views

The signoff step fails because the verdict is not SIGNOFF PASS. The clock
slew stays within 0.40 ns at every tree pin (worst 0.309 ns at
``clkbuf_0_clk_core_memory/A``, slow corner). The clock-layer check fails
as before: 165 of 168 trunk nets with exceptions (398 low-layer pieces from
one pin over 1.6 um, 125 joining pins, 27 away from pins, 9 nets on upper
layers other than met3 and met4).

The commits after 2ec84cc change the comments of ``flow/eco_check.tcl``,
``flow/hold.tcl`` and ``scripts/grade_setup.py``, and no command, so a
build from them reruns every stage by its content stamps with the same
scripts in effect.
