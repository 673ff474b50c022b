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

![routed layout of run R15](runs/routed.png)

## Targets and results

The design is not signed off. The latest run is R15, which started from
R12's tree database and ran the stages from the repair stage on, the
sign-off command and the project's own checks. Its verdict was SIGNOFF
OPEN: 27 checks pass, and every check that fails is on the pending list.
Setup and hold are met in both modes at every corner. Only SIGNOFF PASS is
signed off. Release 1.1 comes from run R12 and release 1.0 from run R10
(both SIGNOFF OPEN). The misses that remain are listed below, each with its
best figure and cause, and in signoff/pending.

| target | specification | result | run |
|---|---|---|---|
| sustained rate, both paths with 256 taps | at least 310 kS/s | 316.6 kS/s | R15 sign-off, bench `workload` |
| latency, idle lane, 256 taps | at most 3752 ns | 3531 ns | R15 sign-off, bench `latency` |
| bench runs on the RTL and both netlists | all pass | all pass | R15 sign-off, bench and gatesim |
| line and branch coverage | 90% | 99.8% and 99.6% | R15 sign-off, coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | R15 sign-off, mutants |
| logic cells (synthesized, buffers and ties aside) | at most 148,000 (planned 74,000) | 73,597 | R15 sign-off, size |
| die area | at most 3,541,100 um2 (freeze outline) | 3,541,015 um2 (2371.30 x 1493.28 um) | R15 sign-off, goals |
| setup, slow corner, 82 MHz, extracted | met | met in both modes, worst +0.117 ns (func) | R15 sign-off, slack |
| hold, slow and fast corners, extracted | met | met in both modes, worst +0.037 ns | R15 sign-off, slack |
| clock slew at register pins, typical corner | at most 150 ps | met, worst 126 ps | R15 sign-off, clocks |
| clock slew at every tree pin, every corner and mode | at most 0.40 ns | met, worst 0.340 ns at the slow corner | R15, make clock-slew |
| clock trunk on met3 and met4 at double width | no exception | 175 of 178 trunk nets with wiring outside the rule | R15, make clock-layers |
| data slew | at most 0.75 ns | 27 pins over at ss, worst 1.114 ns; 1 at tt (R14: 7 at ss, worst 0.796 ns) | R15 sign-off, electrical |
| DRC, LVS, antennas | clean | clean | R15 sign-off |
| static IR drop per rail | at most 3% | 0.060% (VSS), 0.053% (VDD), an estimate | R15 sign-off, ir |
| power on the workload, typical corner | (recorded) | 154.9 mW, an estimate (the memories count only as their Liberty states) | R15 sign-off, power |

R15 ran in one build folder, which began with a copy of R12's build up to
and including its tree stage; every stage up to the tree has the same
inputs at R15's commits as where R12 ran it, so the content stamps reran
none of them. The repair, global-route and detailed-route stages ran on
commit e560d05 (the 40% slew margin, with the useful skew of a4cd447), and
the ECO and finishing stages on commit 26d8805 (nets named like an
instance renamed). A first sign-off call there was stopped after its
timing checks had found setup and hold met, since the pending list's slack
row then had nothing under it. The sign-off call of the table (with
`--record`, which renewed runs/signoff.csv) and the project's own checks
ran on commit 05a1dfe, which differs from 26d8805 only in the pending list.
Every figure in the table comes from that one build. Timing figures that
pass through a memory rest on the memories' typical-only Liberty views,
scaled by the grade, and are estimates. runs/route-5.rst records R13 to
R15 and the trials of repair on the routed database; R12 is in
runs/route-4.rst and runs/signoff-r12.rst.

R16 (runs/route-6.rst) ran the ECO stage with its repairs on and its
routes made with every untouched net held, on a copy of R15's build up to
its detailed route, at commit a81cf2c (the ECO stage on 6 threads, the
finishing stage, sign-off and the project's own checks on 8). Its sign-off
call (without `--record`) gave SIGNOFF FAIL: setup +0.118 ns and hold
+0.037 ns as in R15, the same 27 slew pins at the slow corner (worst
1.095 ns) and one at the typical corner, the same 'tool:' rows, and one
met1 spacing error (routing check and DRC rule m1.2) between a rerouted
net and a held one. It is not the table's run, and the ECO stage's repairs are off again,
as they were in R15.

What is open, in order of weight:

- Data slew: 27 pins over 0.75 ns at the slow corner (worst 1.114 ns) and
  one at the typical corner (0.767 ns), all in R15. All 27 sit on four nets
  that the detailed route's antenna repair rerouted: the global route that
  `repair_antennas` runs gave them long met1 and met2 guides, so the net
  into the lane 0 history memory's `din0[23]` went from 448 um of met5
  guides to 1,692 um of met1 and met2 with 11 diodes (runs/route-6.rst).
  The repair stage's slew repair runs before that and cannot see it: R14,
  at a 30% margin, had 7 pins (worst 0.796 ns), R15 at 40% 27, and 50%
  crashed `repair_design`.
- Repair on the routed database stays off. The ECO stage can now route with
  every untouched net held as special wiring (flow/hold.tcl,
  flow/eco_route.tcl, one router session per route): in R16, on R15's
  routed database, its routes converged in five sessions with no violation
  by the router's count, and no trunk net moved. But its repairs did not
  mend the misses: `repair_design` left the memory net as it was and sized
  new buffers for nets without wires (2.64 ns after routing), and routing
  the four nets again kept their guides and their routes. R16's sign-off
  found 27 pins at the slow corner (worst 1.095 ns) and one met1 spacing
  error between a rerouted net and a held one, which the router had not
  reported. With the repairs off, the stage is as in R15.
- Clock trunk layers (the project's own check): 175 of 178 trunk nets carry
  wiring outside the rule: low-layer pieces beyond pin access (338 from one
  pin over 1.6 um, 124 joining pins, 28 away from pins), 10 nets with met5,
  2 narrow on met3/met4, and one net without the double rule. Routed alone
  on R15's global routes, with no other net in the way
  (scripts/trunk_route_trial.tcl), the trunk still had 175 nets outside the
  rule (323 pieces from one pin over 1.6 um, 101 joining pins): the pieces
  come from the detailed router's pin access inside each pin's routing
  cell, not from congestion, and the router has no per-net layer range. The
  met5 pieces come from the global route's guides; with those moved to met3
  the trial had none.
- The useful skew (flow/skew.tcl) does not keep port registers out of its
  choice. In R15 the port-register skew of `clk_core` at the slow corner is
  0.488 ns against sign-off's limit of 0.5 ns (R14: 0.486 ns, at a
  delayed multiply-accumulate register).
- The sign-off command reads the memories' early check derate at the slow
  corner (0.4993) as helping. The memories' hold times are negative, so the
  factor tightens their hold checks, as the grade requires. This is listed
  as a fault of the command (a "tool:" row), seen again in R12 to R16 under
  signoff 1.6d, and the grade check stands in.

Closed in R15: setup at the slow corner (R12 -0.322 ns on 35 endpoints,
R13 -0.238 ns on 13, R14 -0.035 ns on 1), by a second round of setup and
hold repair after legalization in the repair stage and by useful skew
there: registers still short of setup slack, with room on their own
outgoing paths and on hold, take their clock through a delay buffer.
Closed in R12 against R10: the shift mode's reset crossing (hold delay
cells are kept off it), the npc.2 DRC error (`and2_0` padded), and the
clock pins that the tree builder leaves without a net.

## Releases

Release 1.1 is the commit whose message begins "Release 1.1 hand-off", with
the layout, netlist and views of run R12. Each of R12's stages ran on a
commit whose inputs for that stage are those of commit 3441364, on which its
tree, routing, ECO and finishing stages and the first sign-off call ran. The
commits between 3441364 and release 1.1 carry R12's records, this README,
the hand-off notes and the pending list, and change no input of the build. It is not signed off: R12's
sign-off verdict was SIGNOFF OPEN, with the misses above. It contains the RTL
frozen at f1a0a6f with the registered phase select of commit 7391be1, and the
hand-off set below, which `make handoff RUN=R12` collects from R12's build
with a manifest of checksums.

Release 1.0 is commit f858fcb, with the layout, netlist and views of run R10
(SIGNOFF OPEN; runs/signoff-r10.rst lists its misses). Its build inputs are
those of commit 874d28a.

The sign-off command's release run (`--release`) was made for neither, since
it needs SIGNOFF PASS.

## Hand-off

The chip team receives, from one `make signoff` build, the final GDS, the
netlist with and without physical-only cells, the abstract LEF, Liberty at
the slow, typical and fast corners (with an early-arrival model each), SPEF
per corner, the constraints by mode (`func`, `shift`), the grade's derates
per corner and the grade set-up script with the lines that run it on an
installed kit, the pin order, the clock-layer report, the run table, this
README and the hand-off notes (doc/handoff.rst). To rebuild it:

    make signoff
    make handoff RUN=R12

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
checks judges slew or slack. A clean run of .ci/run took 10 minutes on 6
threads beside a flow run (commit 8297da5). `make place` builds the
full flow through legal placement in build/chsim.

    make signoff

builds the flow to GDS from whatever is missing (about three and a half
hours on 8 threads from an empty build folder in R12: global placement 52
minutes beside a CI run, detailed routing with its antenna rounds 78, the
sign-off command 32 and the project's own checks about 20), then runs the full sign-off command and
the project's own checks on the final layout: the grade check of the derates
and limits that the sign-off run read, the clock slew at every pin of the
clock tree in both modes at the slow, typical and fast corners (fails over
0.40 ns), the clock trunk's layers and widths, utilization, pin sides and
order and the freeze outline, the scan shift simulation through every chain,
the four-state reset simulation, the logic-cell ceiling and the hand-off
views (LEF, Liberty per corner, SPEF, netlist, constraints). Every step runs
even when an earlier one fails, and build/chsim/signoff_steps.txt lists the
outcomes. The sign-off command's verdict only counts when it is SIGNOFF PASS.
