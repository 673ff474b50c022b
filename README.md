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

![routed layout of run R10](runs/routed.png)

## Targets and results

The design is not signed off. Release 1.0 comes from run R10, a full
`make signoff` from an empty build folder, whose verdict was SIGNOFF OPEN:
25 checks pass, and every check that fails is on the pending list. Only
SIGNOFF PASS is signed off. The misses that remain are listed below, each
with its best figure and cause, and in signoff/pending.

| target | specification | result | run |
|---|---|---|---|
| sustained rate, both paths with 256 taps | at least 310 kS/s | 316.6 kS/s | R10 sign-off, bench `workload` |
| latency, idle lane, 256 taps | at most 3752 ns | 3531 ns | R10 sign-off, bench `latency` |
| bench runs on the RTL and both netlists | all pass | all pass | R10 sign-off, bench and gatesim |
| line and branch coverage | 90% | 99.8% and 99.6% | R10 sign-off, coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | R10 sign-off, mutants |
| logic cells (synthesized, buffers and ties aside) | at most 148,000 (planned 74,000) | 73,566 | R10 sign-off, size |
| die area | at most 3,541,100 um2 (freeze outline) | 3,541,015 um2 (2371.30 x 1493.28 um) | R10 sign-off, goals |
| setup, slow corner, 82 MHz, extracted | met | -1.130 ns, 48 endpoints (func); -0.397 ns, 1 endpoint (shift) | R10 sign-off, slack |
| hold, slow and fast corners, extracted | met | met in both modes | R10 sign-off, slack |
| clock slew at register pins, typical corner | at most 150 ps | met | R10 sign-off, clocks |
| clock slew at every tree pin, every corner and mode | at most 0.40 ns | met, worst 0.384 ns at the slow corner | R10, make clock-slew |
| clock trunk on met3 and met4 at double width | no exception | 129 of 132 trunk nets with met1/met2 pieces beyond pin access, 8 with met5 | R10, make clock-layers |
| data slew | at most 0.75 ns | 89 pins over at ss, worst 0.958 ns | R10 sign-off, electrical |
| DRC, LVS, antennas | clean | one npc.2 DRC error at a cell abutment; LVS and antennas clean | R10 sign-off |
| static IR drop per rail | at most 3% | 0.060% (VSS), 0.053% (VDD), an estimate | R10 sign-off, ir |
| power on the workload, typical corner | (recorded) | 149.1 mW, an estimate (the memories count only as their Liberty states) | R10 sign-off, power |

R10 ran the flow through detailed routing on commit 61bc2b5 and the ECO
stage, finishing, GDS and the sign-off run on commit 874d28a, whose flow
inputs before the ECO stage are the same. Every figure in the table comes
from that one build. Timing figures that pass through a memory rest on the
memories' typical-only Liberty views, scaled by the grade, and are estimates.
runs/route-3.rst records R9 and R10 and runs/signoff-r10.rst lists R10's
sign-off checks.

What is open, in order of weight:

- Setup at the slow corner: -1.130 ns on 48 endpoints in the functional
  mode (R10). The worst path runs from `tap_mode[0]` through the 4:1 select
  of the slope phase and the 32-bit phase add to `phase_acc[30]`, 12.7 ns of
  logic; the lane rotator's CORDIC stages, the filter state rows and the
  multiply-accumulate follow within 0.5 ns. Register skew inside one unit
  costs the worst paths about 0.25 ns more (latency spread 0.63 ns between
  the 1st and 99th percentile). Three attempts did not close it: the
  calibrated wire model at every stage before routing (R9, R10), which brought
  the tree-stage estimate within 0.12 ns of extraction at the median; setup
  repair at each stage, which could not shorten these paths, and on the
  routed database, which made timing worse and broke the clock trunk's
  routing (R10, ECO attempt 2); and the memory tiers swapped, which placed
  1.0 ns worse (runs/arrangement-trial.rst). Later commits, which are not in
  release 1.0, take the select out of the phase add (+0.89 ns on that path
  after synthesis) and balance the tree's last trunk level (spread 0.63 to
  0.42 ns on R10's placement); run R11 has them through the tree stage.
- In the shift mode the reset crossing `rst_n` to `u_stream_reset.stage1`
  misses its 12.195 ns bound by 0.397 ns under the shift clocks' 1.5 ns
  setup uncertainty. Its input delay counts from the core clock's mean
  arrival, and hold repair for the core-domain loads of `rst_n` put a
  1.46 ns delay cell on the stretch that the synchronizer shares.
- Data slew: 89 pins over 0.75 ns at the slow corner (worst 0.958 ns) on
  nets that the global route's antenna diodes load. Slew repair behind the
  diodes moved to the ECO stage, where repair is now off.
- Repair on the routed database is off. In R10 the detailed router, asked to
  route one net, rerouted clock trunk nets across the die and left 64 of
  them open without reporting a violation; the ECO stage now puts every
  other net's routed wire back afterwards, which passes routing, LVS and
  parasitics, but setup, hold and slew repairs there would need the same
  care for many nets.
- The clock tree builder drops one sink's clock pin in each run (R10 and
  R11). Release 1.0 has it mended in the ECO stage; the later commits also
  mend it in the tree stage, which fails if any clock pin stays unconnected.
- One DRC error: npc.2 (nitride poly cut spacing) at (462.38, 485.62) um,
  where an `a32oi_1` abuts an `and2_0`. The placement padding covered only
  the tie cell and `o21ai_0` in R10; later commits pad `and2_0` as well,
  not yet in a full run.
- Clock trunk layers (the project's own check): 129 of 132 trunk nets
  carry met1 or met2 wiring beyond pin access (366 pieces from one pin over
  1.6 um, 78 joining pins, 25 away from pins), and 8 use met5. The detailed
  router lays them off their met3 and met4 guides, and no per-net layer
  control in it was found.
- The sign-off command reads the memories' early check derate at the slow
  corner (0.4993) as helping. The memories' hold times are negative, so the
  factor tightens their hold checks, as the grade requires. This is listed
  as a fault of the command (a "tool:" row), and the grade check stands in.

## Release 1.0

Release 1.0 is the commit that adds this entry, with the layout, netlist
and views of run R10. Its build inputs are those of commit 874d28a, on which
R10's sign-off call ran. The commits between them carry R10's records,
this README and the wording of the pending list, and change no input of the
build. It is not signed off: R10's sign-off verdict was SIGNOFF OPEN, with
the misses above. It contains the RTL frozen at f1a0a6f, the flow and
constraints of commit 874d28a, and the hand-off set below, which `make handoff`
collects from R10's build with a manifest of checksums. The sign-off
command's release run (`--release`) was not made, since it needs SIGNOFF
PASS.

## Hand-off

The chip team receives, from one `make signoff` build, the final GDS, the
netlist with and without physical-only cells, the abstract LEF, Liberty at
the slow, typical and fast corners (with an early-arrival model each), SPEF
per corner, the constraints by mode (`func`, `shift`), the grade's derates
per corner and the grade set-up script with the lines that run it on an
installed kit, the pin order, the clock-layer report, the run table, this
README and the hand-off notes (doc/handoff.rst). To rebuild it:

    make signoff
    make handoff RUN=R10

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
coverage and mutant checks and the model and four-state checks pass on it.
The equivalence check needs a final layout, so it runs with the next full
run, which has not been made.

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
checks judges slew or slack. A clean run of .ci/run took 11 minutes on 3
threads beside two flow runs (commit 109de03). `make place` builds the
full flow through legal placement in build/chsim.

    make signoff

builds the flow to GDS from whatever is missing (about three hours on 8
threads from an empty build folder in R10: global placement 25 minutes,
detailed routing 60, the sign-off command 29 and the project's own checks
about 20), then runs the full sign-off command and
the project's own checks on the final layout: the grade check of the derates
and limits that the sign-off run read, the clock slew at every pin of the
clock tree in both modes at the slow, typical and fast corners (fails over
0.40 ns), the clock trunk's layers and widths, utilization, pin sides and
order and the freeze outline, the scan shift simulation through every chain,
the four-state reset simulation, the logic-cell ceiling and the hand-off
views (LEF, Liberty per corner, SPEF, netlist, constraints). Every step runs
even when an earlier one fails, and build/chsim/signoff_steps.txt lists the
outcomes. The sign-off command's verdict only counts when it is SIGNOFF PASS.
