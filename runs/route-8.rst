R20 and R21: the trunk rule after the memory detours, and a run from an empty build folder
==========================================================================================

R19 (``route-7.rst``) was built in a folder that had been copied forward
from R12's build through R15 and R17, so no run since R12 had shown what the
flow of main, with the changes since, gives from an empty folder. R19's clock-layer report also named one trunk
net without the double rule, ``clkbuf_trunk_34_clk``. This record covers the
fix for that net (commit 1ad2a91) and two runs of that commit: R20 from an
empty build folder in a fresh clone of main, and R21 on a copy of R19's
build.

Change: the trunk rule after the detours
----------------------------------------

The tree stage (``flow/cts.tcl``) sets the ``clock_double`` rule on every
clock net whose loads are all tree buffers, and then leads clock nets whose
driver and loads lie on opposite sides of a memory round it through a new
buffer. In R19 one such detour moved all the loads of
``clkbuf_trunk_34_clk`` (clock gates) behind ``clkbuf_detour_135494``, which
left the net driving that one buffer: a trunk net that had been given the
default rule as a leaf net. Commit 1ad2a91 runs the same test again after
the detours and sets the rule on any net that has become a trunk net. On
R19's placement the stage printed::

    clock_tree: double width and spacing on 169 trunk nets
    clock_tree: 2 clock nets led around the memories
    clock_tree: 1 nets made trunk nets by the detours take the double rule: clkbuf_trunk_34_clk

The other lines of the stage's log up to that point were the same as
R19's.

The runs
--------

R20: ``git clone`` of main at 1ad2a91 into an empty folder, then
``make signoff`` with THREADS = 8 on 8 cores (taskset). Every stage ran,
from the grade set-up on. The log times of each stage:

=========================  =======================  ==========
stage                      finished (UTC)           duration
=========================  =======================  ==========
start                      12:28                    --
grade, synthesis, scan,    12:30                    2 min
floorplan, grid
global placement           13:23                    53 min
legal placement            13:24                    2 min
tree                       13:30                    6 min
repair                     13:38                    8 min
global route               13:41                    3 min
detailed route             15:06                    1 h 25 min
ECO, finishing, GDS        15:09                    3 min
sign-off call              15:36                    28 min
project's own checks       15:50                    14 min
=========================  =======================  ==========

So ``make signoff`` from an empty folder took 3 h 22 min on 8 threads,
2 h 41 min of it to the GDS.

R21: a copy of R19's build, in a worktree at 1ad2a91, ``make signoff`` with
THREADS = 7 on 7 other cores, started at the same time. The content stamps
reran the tree stage and every stage after it; the stages before had the
same inputs as where they ran.

What came out the same
----------------------

- R20's synthesized netlist has the same checksum as R19's (which is R12's),
  and its global placement report is the same line for line, so the
  placement that R12 to R19 inherited is what main builds today.
- R20 and R21 gave the same figures at every point read: the tree and repair
  stages' reports (the same as R19's: slow setup -0.061 ns after the tree,
  +0.135 ns after repair on placement estimates; fast hold +0.030 and
  +0.020 ns), the global route's upsizing (2,016 pins over the threshold
  and 614 drivers resized in the first pass, 1 in the second; R19: 2,043
  pins, 614 and 1), no overflow,
  the detailed route's antenna rounds (167, 11 and 1 nets; 3 and 1 nets
  kept on their old guides; R19: 166, 9 and 1, with 5 and 1 kept), and the
  sign-off figures below to the last digit. The thread count (7 or 8) did
  not change the result here.

Sign-off (the sign-off command 1.6d; R20's first call, at 1ad2a91)
------------------------------------------------------------------

R20's verdict was SIGNOFF OPEN: 28 checks passed, and the sdc check is open
only in its two 'tool:' rows. The lock check is not applicable in a clone
outside the project's working folder; R21, in the working folder, passed it
as well (29 passed). A second call on R20's build, with ``--record``, renewed
``runs/signoff.csv`` (the same verdict and figures; 27 passed, with the
record check not applicable in a call that writes the record).

=====================================  ===================  ===================
figure                                 R19                  R20 and R21
=====================================  ===================  ===================
setup, func, ss                        +0.100 ns            +0.053 ns
hold, ff (both modes)                  +0.020 ns            +0.021 ns
worst data slew, ss                    0.681 ns             0.647 ns
clock slew at register pins, tt        127 ps               126 ps
port-register skew, ``clk_core``, ss   0.487 ns             0.482 ns
mean clock arrival, ``clk_core``, ss   3.705 ns             3.698 ns
placed cells                           95,456               95,463
cell area                              977,299 um2          977,310 um2
wire length                            3,779,160 um         3,779,984 um
power on the workload, tt              155.08 mW            155.09 mW
DRC, LVS, antennas, router             clean                clean
=====================================  ===================  ===================

The worst setup path moved from the filter (R19,
``g_lane[1].u_lane.u_filter.state_a[19]_reg`` to
``g_component[1].state_rows[10]_reg``) to the tap sequencer
(``g_lane[1].u_lane.u_tap_seq.mode[4]_reg`` to ``position[15]_reg``).
The worst hold path is R19's (``noise_product_7[28]_reg`` to
``gain_7[14]_reg/SCD``, fast corner, scan input).

The project's own checks on R20's layout: grade, clock slew (every tree pin
within 0.40 ns at every corner), floorplan, scan, x-propagation, size and
views passed; clock layers failed::

    clock_layers: FAIL: 4029 clock nets, 178 trunk, 3851 leaf, 291 pin-access stubs (longest 1.55 um),
    175 trunk nets with exceptions (0 without clock_double, 0 unrouted, 0 narrow on met3/met4,
    10 on other upper layers, low-layer pieces: 339 from one pin over 1.6 um, 122 joining pins,
    24 away from pins)

Against R19 (1 without the rule, 2 narrow, 346 / 120 / 33 pieces), the net
without the rule is gone, as are the two narrow pieces; the number of trunk
nets outside the rule is the same, 175 of 178, since the pieces from the
router's pin access remain on nearly every net.

``runs/routed.png`` and ``runs/clock_tree.png`` are R20's (``make
routed-image`` and ``make clock-image`` on R20's build).

The sdc 'tool:' rows were tried again: a call of the sdc check alone
(``--only sdc``) on R19's layout before these runs, and the full calls of
R20 and R21, read the memories' early check derate at the slow corner
(0.4993) as "the derate helps, by 50.07%", as before.

CI: ``.ci/run`` on 1ad2a91 in a fresh clone (empty HOME, 4 threads) passed
in 9 min 27 s, beside R21's own checks and R20's sign-off call.

Not done or not checked
-----------------------

- The sign-off command's release run (``--release``) was not made; it needs
  SIGNOFF PASS.
- The ECO stage's repairs stay off (see ``route-6.rst``); the stage only
  extracts and saves, and its extraction read fast hold at -0.007 ns where
  sign-off reads +0.021 ns.
- The upsizing at the global-route stage still resizes registers, and the
  useful skew still does not leave port registers out; neither was changed.
