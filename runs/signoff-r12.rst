R12 sign-off run
================

R12's build (``route-4.rst``) ran ``make signoff THREADS=8`` from the tree
stage on, at commit "R11 record: the placers' iterations 430 to 450 of both
runs", through the ECO stage (repairs off: it kept the routed database),
finishing, the GDS, the sign-off command and the project's own checks.

.. code-block:: text

   eco: setup -0.322 ns at 73 endpoints, hold 0.027 ns at 0 endpoints, 16 slew and load misses
   eco: 0 clock pins without a net
   eco: repairs on the routed database are off, misses left as routed
   eco: no repair, the routed database is kept as it is

That first sign-off call gave SIGNOFF FAIL on two book-keeping items: the
pending row for DRC covered nothing (``fail pending/*: nothing fails under
the pending row chsim:drc: remove the row``), and the record of
runs/signoff.csv still held R10's figures (setup -0.3216 against -1.1303,
power 152.69 against 149.07 mW, excepted endpoints 3,452 against 3,424). The
pending list was brought to R12, and a second call on the same build,
``signoff run signoff/chsim.toml --out build/signoff/chsim -j 8 --record``,
renewed runs/signoff.csv. The table is that second call's.

Sign-off checks
---------------

=============  =======  ==========================================================
check          result   what R12 showed
=============  =======  ==========================================================
lock           pass
design         pass
size           pass     73,597 logic cells of the 148,000 planned
bench          pass     15 of 15 items, 316.57 kS/s, 3531.2 ns
structure      pass
antenna        pass     no net breaks an antenna rule
crossings      pass
placement      pass
equiv          pass     compared with scan_en = 0; 22 of 37,549 compare points
                        rest on 20,000 random cycles
coverage       pass     lines 99.8% (981 of 983), branches 99.6% (262 of 263)
parasitics     pass
electrical     open     16 pins over 0.75 ns at ss in both modes, worst 0.888 ns
                        (``ANTENNA_758/DIODE``, one of nine diodes on
                        ``u_cfg_decoder.wdata_q[10]``'s net)
slack          open     func: setup -0.322 ns at ss, 35 of 27,886 endpoints
                        (-2.788 ns in all), ``state_rows[3]`` to ``gain_7[15]``
                        of lane 1's filter; shift: met (the ``rst_n`` crossing
                        +1.128 ns); hold met at every corner in both modes
                        (worst +0.062 ns)
corners        pass
grid           pass
constrained    pass
sdc            open     the memories' early check derate (0.4993) read as helping;
                        a fault of the command, since their hold times are negative
clocks         pass     117 ps at the register pins at tt; port skew within limits
exceptions     pass
macros         pass
routing        pass
power          pass     152.7 mW on the workload at tt, 69.8 mW of it in the
                        memories (an estimate)
ir             pass     0.053% on VDD and 0.060% on VSS, ideal supplies at the
                        54 met5 pin shapes of each net
gatesim        pass     22 of 22 items
mutants        pass     30 of 30 and 20 of 20
lvs            pass     296,739 instances, 93,135 nets and 95 ports compared
rtl            pass
drc            pass     236 rules; density not checked; memories as black boxes
goals          pass     bench rate, latency and die area
=============  =======  ==========================================================

.. code-block:: text

   SIGNOFF OPEN chsim (not signed off): 26 passed; open: slack, electrical, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

Every check that fails is on the pending list, so the verdict is OPEN and
not FAIL. Only SIGNOFF PASS is signed off.

Project checks
--------------

From the first call's ``signoff_steps.txt`` (the second call changed
nothing that they read):

=============  =======  ==========================================================
check          result   what R12 showed
=============  =======  ==========================================================
grade          pass     derates and limits as the sign-off run read them
clock-slew     pass     20,249 tree pins, worst 0.370 ns at the slow corner
clock-layers   fail     168 of 173 trunk nets with wiring outside the rule (332
                        low-layer pieces from one pin over 1.6 um, 120 joining
                        pins, 27 away from pins; 14 nets with met5; 2 narrow on
                        met3/met4; one without the double rule)
floorplan      pass
scan           pass     8 chains, 12,369 flops shifted through
xprop          pass     RTL and synthesized netlist
size           pass     73,597 logic cells
views          pass     93 pins in every view; model within 0.045 ns of flat
                        timing at every corner
=============  =======  ==========================================================

Memory interfaces on the final database (``make memory-paths``, flow
constraints, extracted parasitics) at the slow corner:

.. code-block:: text

   memory                               read setup  write side setup  longest pin net
   g_lane[0].u_lane.u_history.u_macro        5.453             3.096    644.4 um
   g_lane[0].u_lane.u_state_a.u_macro        5.637             2.003    581.8 um
   g_lane[0].u_lane.u_state_b.u_macro        5.480             2.688   1149.5 um
   g_lane[1].u_lane.u_history.u_macro        5.334             3.046    586.7 um
   g_lane[1].u_lane.u_state_a.u_macro        5.360             1.034    565.5 um
   g_lane[1].u_lane.u_state_b.u_macro        5.500             1.941    557.0 um

Each memory's read clock is 1.14 to 1.35 ns ahead of its capture registers at
the slow corner. No memory pin misses the data slew, and no read-data output
is over its load limit.

What was not run
----------------

The sign-off command's release run (``--release``) was not made, because
the verdict is not SIGNOFF PASS. Timing that passes through a memory rests
on the typical-only memory views scaled by the grade, and power and IR drop
count the memories only as far as their Liberty states, so those figures are
estimates.
