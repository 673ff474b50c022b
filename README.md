# chsim

chsim is the channel-simulator core of an HF modem test set. It fades two
independent complex baseband paths with up to 256 delay taps each, spread over
up to four propagation modes, at up to 310 kS/s per path. Each tap has its own
Gaussian fading from a second-order Doppler filter, a profile gain and a
Doppler rotation, and each path is summed in a multiply-accumulate against a
2 ms sample history. Samples and in-band configuration arrive on an AXI4-Stream
input and the faded samples leave on an AXI4-Stream output. The block is one
flat level, `chsim`, on sky130hd with six SRAM macros and an 82 MHz core clock,
built for 15 years of continuous rack operation.

![routed layout of run R28](runs/routed.png)

## Targets and results

The design is not signed off. The latest run is R28: the ECO stage and every
stage after it, at commit 2ec84cc, on a copy of R27's build folder, which is
`make signoff` of commit 68d91a5 from an empty build folder; the sign-off
call renewed runs/signoff.csv (`--record`). Its verdict was SIGNOFF OPEN: 27
checks pass, and the one check that is open, sdc, is open only on its two
'tool:' rows; the record check does not apply to a call that writes the
record. Setup and hold are met in both modes at every corner, no data pin is
over the slew limit, and DRC, LVS, routing and antennas are clean. Of the
project's own checks, all pass but the clock-layer check; the antenna check
on the GDS passes. Only SIGNOFF PASS is signed off. Release 1.3 comes from
run R25, release 1.2 from run R20, release 1.1 from run R12 and release 1.0
from run R10 (all SIGNOFF OPEN); release 1.3's layout has nets over the
antenna limit on the GDS (see Releases). R28 is no release. The misses that
remain are listed below, each with its best figure, its cause and the
attempts made, and in signoff/pending.

| target | specification | result | run |
|---|---|---|---|
| sustained rate, both paths with 256 taps | at least 310 kS/s | 316.6 kS/s | R28 sign-off, bench `workload` |
| rate with a commit at every 256-tap sample | at least 310 kS/s (264 core cycles a sample) | 314.2 kS/s, no output interval over 264 core plus 2 stream cycles | R28 sign-off, bench `commit` |
| latency, idle lane, 256 taps | at most 3752 ns | 3531 ns | R28 sign-off, bench `latency` |
| latency directly behind a packet of its path (up to 16 words), idle lane | at most 3752 ns | 3688 ns | R28 sign-off, bench `commit` |
| bench runs on the RTL and both netlists | all pass | all pass | R28 sign-off, bench and gatesim |
| line and branch coverage | 90% | 99.8% and 99.6% | R28 sign-off, coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | R28 sign-off, mutants |
| logic cells (synthesized, buffers and ties aside) | at most 148,000 (planned 74,000) | 74,449 | R28 sign-off, size |
| die area | at most 3,541,100 um2 (freeze outline) | 3,541,015 um2 (2371.30 x 1493.28 um) | R28 sign-off, goals |
| setup, slow corner, 82 MHz, extracted | met | met in both modes, worst +0.022 ns (func) | R28 sign-off, slack |
| hold, slow and fast corners, extracted | met | met in both modes, worst +0.044 ns (fast corner) | R28 sign-off, slack |
| clock slew at register pins, typical corner | at most 150 ps | met, worst 124 ps | R28 sign-off, clocks |
| clock slew at every tree pin, every corner and mode | at most 0.40 ns | met, worst 0.309 ns at the slow corner | R28, make clock-slew |
| clock trunk on met3 and met4 at double width | no exception | 165 of 168 trunk nets with wiring outside the rule | R28, make clock-layers |
| data slew | at most 0.75 ns | met at every corner, worst 0.727 ns at ss | R28 sign-off, electrical |
| DRC, LVS, antennas | clean | clean | R28 sign-off |
| antenna ratio on the GDS, every metal, with the metal and gates inside cells and memories | no net over the technology LEF's limit | no net over it; the closest is at 70% of its limit (`_024636_`, met4) | R28, make antenna-gds |
| static IR drop per rail | at most 3% | 0.060% (VSS), 0.053% (VDD), an estimate | R28 sign-off, ir |
| power on the workload, typical corner | (recorded) | 154.5 mW, an estimate (the memories count only as their Liberty states) | R28 sign-off, power |

R27 ran every stage, from the grade set-up on, on 7 cores with 8 threads
and took 2 h 41 min to the GDS; its sign-off failed on routing, DRC and LVS
errors that its ECO stage's routes had left. R28 reran the ECO stage on
R27's routed database with the whole-layout check (flow/eco_check.tcl),
which found those five nets and had them routed again, then finishing,
GDS, the sign-off call and the project's own checks. Every figure in the
table comes from R28's build. Timing figures that pass through a memory
rest on the memories' typical-only Liberty views, scaled by the grade, and
are estimates. runs/route-10.rst records R26 to R28, runs/route-9.rst R22
to R25, and runs/runs.rst lists every run.

What is open, in order of weight:

- Clock trunk layers (the project's own check), after three attempts: in
  R28, 165 of 168 trunk nets carry wiring outside the rule: low-layer
  pieces beyond pin access (398 from one pin over 1.6 um, 125 joining
  pins, 27 away from pins) and 9 nets on upper layers other than met3 and
  met4 (R25: 165 of 168, with 10 such nets; R20: 175 of 178).
  Every trunk net has the double rule and is at least 0.60 um wide on met3 and met4. The
  attempts: (1) R10, the trunk with the double rule and the met3/met4
  layer range from the tree stage on, and met3 and met4 at full capacity
  at global route: 129 of 132 nets outside; (2) R12, the trunk rebuilt
  with its last level split to a 120 fF load budget: 168 of 173 (R14: 176
  of 178, R15: 175 of 178); (3) the trunk routed alone on R15's global
  routes, ahead of every other net (scripts/trunk_route_trial.tcl,
  runs/route-6.rst): still 175 nets outside the rule (323 pieces from one
  pin over 1.6 um, 101 joining pins, 11 away). So the pieces come from the
  detailed router's pin access inside each pin's routing cell, not from
  congestion, and the router has no per-net layer
  range. The met5 pieces come from the global route's guides; with those
  moved to met3 the trial had none. What limits it is the router.
- Setup is met by 0.022 ns in R28, at lane 0's rotator
  (`direction[6]_reg` to `x[67]_reg`), so any change to the routed nets
  near it can lose it. Before its ECO stage, R28's routed database missed
  setup by 0.128 ns on 2 endpoints (R25: 0.035 ns on 3). The ECO stage routes its changed nets
  with every other net held (flow/hold.tcl, flow/eco_route.tcl), and those
  routes can come out longer than the first ones: in R23 a resize and four
  pin swaps by repair_timing cost the rotator path 0.17 ns once routed.
  The repair stage's rebuffering can
  leave buffer chains that no wire needs (five `buf_2` within 15 um on the
  rotator path); the ECO stage removes such chains on failing paths only,
  and the repair stage was not changed.
- The global-route stage's upsizing (flow/upsize.tcl) does not leave
  registers out, which shortened a launch register's clock-to-output on
  R20's worst hold path. R28's worst hold is +0.044 ns at the fast corner,
  on a scan path between two gain registers of lane 0's Doppler filter. A
  weakness, not mended.
- The useful skew (flow/skew.tcl) does not keep port registers out of its
  choice. In R28 the port-register skew of `clk_core` at the slow corner is
  0.192 ns against sign-off's limit of 0.5 ns (R20: 0.482 ns). A weakness,
  not mended.
- The sign-off command reads the memories' early check derate at the slow
  corner (0.4993) as helping. The memories' hold times are negative, so the
  factor tightens their hold checks, as the grade requires. This is listed
  as a fault of the command (a "tool:" row), seen again in R12 to R25, R27
  and R28 under signoff 1.6d, and the grade check stands in.
- The antenna diodes load the nets that they protect. With the diode
  counted as diffusion only, the flow adds more of them (2,436 in R28
  against 2,095 in R26, R25's layout rebuilt), and the worst data slew rose from
  0.689 ns (R25) to 0.727 ns in R28 (`_083043_/Y`, slow corner), against
  the limit of 0.75 ns. Some nets carry many diodes (33 on `net22945`,
  into lane 0's `sum_q[0]_reg/D`): the flow does not steer routes for
  antennas, so a long met5 route is protected by diodes alone. A weakness,
  not mended.
- The antenna check on the GDS reads 1 to 2% below the ratios reported on
  the GDS of commit d7f786f for four nets (8422 against 8508 on
  `net22945`); the difference was not traced. Its figures agree with
  check_antennas read with the grade's cell LEF.

Closed in R28: antennas on the GDS and the ECO stage's routing errors.
R28 has no net over the antenna limit on the GDS (`make antenna-gds`). The
flow reads the grade's copy of the cell LEF (scripts/grade_setup.py), in
which the antenna diode's pin has no gate area, as its layout has none; the
kit's LEF states 0.4347 um2, with which check_antennas passes layouts that
break the rule on the GDS, such as release 1.3's (see Releases). The ECO
stage checks the whole layout with every net as regular wiring after each
route that is clean by the router's count, in a session of its own, and
routes the nets that the check names again (flow/eco_check.tcl), so that a
rerouted net's spacing to a held one, and a held wire across a resized
cell, are found before sign-off. runs/route-10.rst records both.
Closed in R25: the commit's rate and latency, by the staged commit and
the two-word copy (see RTL freeze), and the hand-off models' missing grade
(see Hand-off).
Closed in R20: the trunk net without the double rule. The tree stage set
the rule before its detour round the memories, and one detour left
`clkbuf_trunk_34_clk` driving only the new buffer, a trunk net with the
default rule; the stage now sets the rule again after the detours
(commit 1ad2a91).
Closed in R19: data slew. R15's 27 pins over the limit sat on four nets
that the global route inside the detailed route's antenna repair led round
on met1 and met2; such nets now keep their own global routes with guides
added to their new diodes (flow/guides.tcl, R17: 11 pins left, all on one
net). That last net was a `buf_2` on a 600 um route, under the limit on
the global routes' parasitics and 1.35 times that extracted; drivers of
nets over 70% of the limit at global route now take the next drive
strength (flow/upsize.tcl, 615 cells in R19). R19's worst data slew is
0.681 ns.
Closed in R15: setup at the slow corner (R12 -0.322 ns on 35 endpoints,
R13 -0.238 ns on 13, R14 -0.035 ns on 1), by a second round of setup and
hold repair after legalization in the repair stage and by useful skew
there: registers still short of setup slack, with room on their own
outgoing paths and on hold, take their clock through a delay buffer.
Closed in R12 against R10: the shift mode's reset crossing (hold delay
cells are kept off it), the npc.2 DRC error (`and2_0` padded), and the
clock pins that the tree builder leaves without a net.

## Releases

Release 1.3 is the commit whose message begins "Release 1.3 hand-off", with
the layout, netlist and views of run R25. Its layout breaks the kit's
antenna rule: on R26, the same commit rebuilt to the same layout, six nets
are over the limit on the GDS (runs/route-10.rst), though its sign-off
antenna check passed. Every stage of R25 ran on commit
6133e8e from an empty build folder; the commits between 6133e8e and release
1.3 carry R25's records, this README, the hand-off notes and the pending
list, and change no input of the build. It is not signed off: R25's
sign-off verdict was SIGNOFF OPEN, with the sdc check open on its 'tool:'
rows, and of the project's own checks the
clock-layer check fails, as listed above. It contains the RTL of commit
4f09284 (the staged commit, see RTL freeze), Liberty models with the grade
in every arc, and `make handoff RUN=R25` collects the hand-off set below
from R25's build with a manifest of checksums.

Release 1.2 is the commit whose message begins "Release 1.2 hand-off", with
the layout, netlist and views of run R20. Every stage of R20 ran on commit
1ad2a91 from an empty build folder; the commits between 1ad2a91 and release
1.2 carry R20's records, this README, the hand-off notes and the pending
list, and change no input of the build. It is not signed off: R20's
sign-off verdict was SIGNOFF OPEN, with the sdc check open on its 'tool:'
rows, and of the project's own checks the clock-layer check fails, as
listed above. It contains the
same RTL as release 1.1, and `make handoff RUN=R20` collects the hand-off
set below from R20's build with a manifest of checksums.

Release 1.1 is the commit whose message begins "Release 1.1 hand-off", with
the layout, netlist and views of run R12. Each of R12's stages ran on a
commit whose inputs for that stage are those of commit 3441364, on which its
tree, routing, ECO and finishing stages and the first sign-off call ran. The
commits between 3441364 and release 1.1 carry R12's records, this README,
the hand-off notes and the pending list, and change no input of the build. It is not signed off: R12's
sign-off verdict was SIGNOFF OPEN, with setup, data slew and clock-layer misses
(runs/route-4.rst). It contains the RTL
frozen at f1a0a6f with the registered phase select of commit 7391be1, and the
hand-off set below, which `make handoff RUN=R12` collects from R12's build
with a manifest of checksums.

Release 1.0 is commit f858fcb, with the layout, netlist and views of run R10
(SIGNOFF OPEN; runs/signoff-r10.rst lists its misses). Its build inputs are
those of commit 874d28a.

The sign-off command's release run (`--release`) was made for none of them,
since it needs SIGNOFF PASS.

## Hand-off

The chip team receives, from one `make signoff` build, the final GDS, the
netlist with and without physical-only cells, the abstract LEF, Liberty at
the slow, typical and fast corners with the grade's derates in every arc
(with an early-arrival model each), SPEF per corner, the constraints by mode
(`func`, `shift`), the grade's derates per corner for flat timing and the
grade set-up script with the lines that run it on an installed kit, the pin
order, the clock-layer report, the run table, this README and the hand-off
notes (doc/handoff.rst). To rebuild it:

    make signoff
    make handoff RUN=R25

`make handoff` rebuilds nothing. It checks that every item is present and
comes from the same build as the sign-off report, and writes
build/chsim/handoff/MANIFEST.json with each file's checksum, the commit, the
run's name and the verdict.

## RTL freeze

The RTL is frozen at commit f1a0a6f ("Clock gates in place of hold muxes;
narrower filter coefficients; paired breakpoint select"). After the freeze an
RTL change needs a reason from a report, a review row or a failing test,
written in its commit. The pin order is recorded in flow/pin_order.txt, which
the floorplan check (make check-floorplan, in CI) holds the layout to, and
the freeze outline (die 2371.30 x 1493.28 um, core 2351.06 x 1471.52 um,
from the specification's 46% utilization of the placeable area) is derived in
doc/floorplan.rst and checked there too. The floorplan keeps that core
since commit 87bfeff, so that a later netlist change leaves the die as it is.

One RTL change follows the freeze, after release 1.0: the tap sequencer holds
the selected mode's slope phase in a register (commit 7391be1), because
R10's worst path ran through that select into the phase add. The bench,
coverage and mutant checks and the model and four-state checks pass on it,
and in R12 the sign-off command's equivalence check passed on it as well
(22 of 37,549 compare points rest on 20,000 random cycles, the rest are
proved).

A second change follows release 1.2 (commit 4f09284), because the bench case
`commit` failed on the frozen RTL: a sample that commits at a busy lane took
275 core cycles (298.2 kS/s against at least 310), and a sample directly
behind a 16-word packet of its path at an idle lane took 3781 ns (at most
3752). A commit no longer waits for the previous sample's taps to leave the
pipeline, since each group of active words changes as the committing
sample's first tap reaches the stage that reads it, and the decoder copies a
packet two words a cycle. The case then passes at 314.2 kS/s and 3688 ns.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `chsim` is the top |
| tb/ | the self-checking top-level testbench |
| tests/ | the case generator; its cases in tests/cases/ |
| model/ | the bit-accurate reference model and the Doppler spectrum check |
| sdc/ | constraints by mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the grade set-up and the project's own checks |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | specification, interface, floorplan, hand-off notes and design review |
| runs/ | run table and run records |

## Tools

The flow needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with NumPy, the sky130A PDK with
its SRAM macros, and the `signoff` command, which is the project's sign-off
and is installed on the build machine. Only its verdict SIGNOFF PASS counts
as signed off. Where the command cannot judge the design correctly, the item
stays open in signoff/pending with a reason that starts with "tool:", and
the smallest check of the project's own stands in. One such item is open:
the sign-off command reads the memories' early check derate at the slow
corner (0.4993) as helping, but their hold times are negative (-0.056 ns),
so the factor tightens the check. The grade check (scripts/grade_check.py,
run by `make signoff`) stands in and fails when a memory check derate
loosens its check.

The sign-off command's antenna check runs check_antennas on the final
database, so it judges each cell by the LEF that the flow read. With the
kit's cell LEF, check_antennas counts the antenna diode's pin as gate, which
the diode's layout does not have, and passes nets that break the rule in
the GDS. The flow reads the grade's copy of the cell LEF without that gate
area, and the project's antenna check on the GDS (scripts/antenna_gds.py,
run by `make signoff`) measures with the gates and metal that the layout
has. `make antenna-gds-selftest` runs it on two small layouts, one of which
must fail, and on a copy of the final GDS without the diodes' diffusion,
which must fail. On R26's layout it names the same six nets outside the
memories as check_antennas read with the grade's copy, with the same ratios
and limits to the unit; check_antennas also names four nets into the
memories, whose LEF gate area of 0.06 um2 is below their layouts' gates. It
reads 1 to 2% below the ratios reported on the GDS of commit d7f786f for
four of those nets; that difference was not traced.

## Test command

    make ci

runs the sign-off command's lock, design, bench, coverage and mutant checks,
the model's Doppler spectrum check, the flow through global placement with its
checks for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, then legal placement with the early sign-off run, the
floorplan and scan check and the scan shift simulation on it, and the
four-state reset simulation on the RTL and the synthesized netlist. CI
places lightly, in build/ci, with global placement that has no timing weights
and legal placement without electrical or setup repair, because none of its
checks judges slew or slack. A clean run of .ci/run took 10.9 minutes on 4
threads beside a sign-off run, with an empty HOME (commit 2ec84cc), and 7.5
minutes on an otherwise idle machine (commit eb4fde0). `make place` builds the
full flow through legal placement in build/chsim.

    make signoff

builds the flow to GDS from whatever is missing (2 h 41 min to the GDS on 8
threads and 7 cores from an empty build folder in R27: global placement 38
minutes, detailed routing with its antenna rounds 93, the ECO stage 12; in
R28 the ECO stage with its extra route and checks took 18 minutes, the
sign-off command 30 and the project's own checks 17),
then runs the full sign-off command and
the project's own checks on the final layout: the grade check of the derates
and limits that the sign-off run read, the clock slew at every pin of the
clock tree in both modes at the slow, typical and fast corners (fails over
0.40 ns), the clock trunk's layers and widths, the antenna ratio of every
metal on the GDS, utilization, pin sides and
order and the freeze outline, the scan shift simulation through every chain,
the four-state reset simulation, the logic-cell ceiling and the hand-off
views (LEF, Liberty per corner, SPEF, netlist, constraints). Every step runs
even when an earlier one fails, and build/chsim/signoff_steps.txt lists the
outcomes. The sign-off command's verdict only counts when it is SIGNOFF PASS.
