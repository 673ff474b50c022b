R8 sign-off run
===============

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on R8's checkout (see
``route-2.rst``) found every stage through detailed routing up to date, ran
the ECO stage, finishing and the GDS, then the sign-off command and the
project's own checks. The ECO stage extracted the routed database and found
more than an ECO serves, so it kept the database:

.. code-block:: text

   eco: worst slack -4.922 ns, 3937 failing endpoints
   eco: more misses than an ECO serves (300 endpoints, -0.5 ns)

That count uses the flow's own constraints, which time the scan enable and
the reset at the functional period. The sign-off command's figures below are
the ones that count.

Sign-off checks
---------------

=============  =======  ==========================================================
check          result   what R8 showed
=============  =======  ==========================================================
lock           pass
design         pass
bench          pass     15 of 15 items, 316.57 kS/s, 3531.2 ns
coverage       pass
mutants        pass
gatesim        pass     synthesized and final netlists, random starts and all ones
size           pass     73,860 logic cells
equiv          pass
rtl            pass     22 of 37,357 compare points rest on 20,000 random cycles
structure      pass
crossings      fail     one crossing unlisted: the output port's write-pointer Gray
                        top bit, which synthesis keeps as ``write_bin[3]``
placement      pass
macros         pass
grid           pass
routing        open     1,340 met3 minimum-area, 2 met1 spacing, 2 met1 notch
antenna        fail     no violation; failed only on a pending row to remove
power          pass
ir             pass
drc            open     1,340 m3.6 (met3 minimum area), 4 m1.1 and 1 m1.2, the same
                        places as the routing rules check
lvs            pass
corners        pass
parasitics     pass
slack          open     func: setup -1.97 ns at ss (456 endpoints), hold -0.097 ns
                        at ss, -0.016 ns at tt, -0.042 ns at ff; shift: setup
                        -19.9 ns and hold -3.41 ns on the scan enable
clocks         open     clock-pin slew up to 210 ps at tt on 30 of 12,305 pins
electrical     open     6,775 pins over 0.75 ns at ss (worst 3.06 ns), loads over
                        the limit on fanout buffers and memory read-data outputs
sdc            pass
constrained    pass
exceptions     pass
=============  =======  ==========================================================

.. code-block:: text

   figures: bench_path_rate_ksps=316.57 bench_latency_ns=3531.2 synth_cells=78583
   die_area_um2=3.541e+06 core_area_um2=3.4596e+06 cell_area_um2=8.6815e+05
   wire_length_um=3.4189e+06 power_mw=144.88 period_ns=12.195
   setup_slack_ns=-19.906 hold_slack_ns=-3.4051
   SIGNOFF FAIL chsim (not signed off): 22 passed; failed: crossings, antenna;
   open: routing, drc, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Other figures of the run: 73,566 logic cells in the synthesized netlist,
64.6% utilization at the end (89,509 placed cells besides fill), 144.9 mW on
the workload (70.2 mW of it the memories at 8 mW each and their Liberty), an
IR drop of 0.06% (1.1 mV) with the supplies ideal at the met5 pin shapes, a
mean core-clock latency of 6.21 ns with 1.17 ns of skew, and a worst
functional setup slack of +2.15 ns at the typical corner and +3.51 ns at the
fast one. ``--record`` wrote runs/signoff.csv.

Two failures came from the configuration rather than the layout. The pending
list still had a row for antennas, which R8 cleared in three rounds of
repair, and the crossing list did not name ``u_out_port.write_bin[3]_reg``,
which stands for the Gray top bit of that pointer in this netlist (R7's
netlist kept ``read_bin[3]`` instead). Both are mended after the run: the row
is gone, and the crossing entry names the register, with which a crossings
run on R8's final netlist passes 10 of 10 items.

The project's own checks
------------------------

``scripts/signoff_steps.sh`` ran each own check after the sign-off command
and listed the outcomes in ``build/chsim/signoff_steps.txt``:

.. code-block:: text

   signoff          FAIL  1939 s  signoff_verdict
   grade            FAIL     1 s  make --no-print-directory grade-check SIGNOFF_OUT=build/signoff/chsim
   clock-slew       FAIL   406 s  make --no-print-directory clock-slew
   clock-layers     FAIL     8 s  make --no-print-directory clock-layers
   floorplan        FAIL    28 s  make --no-print-directory check-floorplan CHECK_STAGE=9_final
   scan             pass   243 s  make --no-print-directory scan-check CHECK_STAGE=9_final
   xprop            pass    59 s  make --no-print-directory xprop-check
   size             pass     1 s  make --no-print-directory size-check SIGNOFF_OUT=build/signoff/chsim
   views            pass   238 s  make --no-print-directory views

- Grade check: every derate in both modes at all three corners is the
  grade's, and the 0.40 ns clock-path limit is missing everywhere, because
  the constraints sourced the limits before the clocks existed. Fixed after
  R8; an early run on R8's placement with the fixed constraints passes.
- Clock slew (19,923 pins on 2,580 clock nets, both modes identical): worst
  1.246 ns at the slow corner, 0.723 ns at the typical and 0.518 ns at the
  fast one, all at ``clkbuf_0_clk_core/A``, with 39, 10 and 5 pins over
  0.40 ns. The clock port drives the wire to a root buffer at the die
  centre; gate outputs, memory and detour buffers and some leaf-buffer inputs
  make up the rest.
- Clock layers: 789 trunk nets, all with the double rule and 0.60 um wide on
  met3 and met4, none unrouted; 752 of them carry met1 or met2 wiring beyond
  pin access (1,311 pieces over 1.6 um from one pin, 414 joining pins, 129 off
  any pin) and 4 some met5. The detailed router leaves the trunk layers that
  global routing assigned.
- Floorplan: the step failed because the check's chain trace did not know the
  delay cells that hold repair puts on the scan paths (its pattern wanted
  ``dlygate_`` where the cell is ``dlygate4sd3_1``), so it lost every chain
  after the first delay cell. With the pattern mended after the run, the
  check passes on R8's final database: 45.94%, the freeze outline, all pins
  south in the recorded order, the memories' placement and halos, and seven
  chains of 1,667 or 1,668 core flops and one of 632 stream flops.
- Scan shift through every chain, the four-state reset check, the logic-cell
  ceiling and the hand-off views (LEF, Liberty at three corners, SPEF,
  netlist, constraints, with a pin check across them) pass.

Not checked in R8: the typical corner's timing in the flow (only sign-off
times it), and the repair path of the ECO stage, which has not run on any
database yet.
