Runs
====

Runs of the physical flow that decided something. Timing is at the slow
corner (ss_100C_1v60) with the grade's derates, estimated parasitics and ideal
clocks, except R5, which has the built tree and gives the worst hold of the
slow and fast corners. Hold is the worst hold slack, and overflow is the
global placer's final overflow (for R5 to R8 the global router's). DRC is not counted before routing. Area is the
cell area after scan replacement (memories aside).

=====  =====================  ========  ========  =========  ========  ====  =======  ===========  =================================================
run    stage reached          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC   cells    area (um2)   tree
=====  =====================  ========  ========  =========  ========  ====  =======  ===========  =================================================
R1     synthesis              --        --        --         --        --    96,673   765,950      first landing of all units, uncommitted
R2     placement              -1.136    -37.74    +0.45      0.143     --    82,127   754,628      lane RTL landed, phase operands not yet registered
R3     global placement       -1.14     -23.91    --         0.138     --    82,632   763,987      commit "Phase step operands registered"
R4     placement              +0.057    0.00      +0.42      0.139     --    82,632   764,093      commit "Setup repair at placement and a tighter synthesis target"
R5     clock tree             -0.030    -0.131    +0.030     0         --    --       --           R4 placement, commit "Clock tree, routing, finishing and GDS stages"
R6     detailed route         -2.283    -982.8    -0.540     0         0     --       --           R4 placement, commit after "Open items follow the flow to the clock tree"
R7     detailed route         -0.202    -0.212    -0.006     0         --    82,321   762,849      commit "Phase adds split over two cycles; ..."
R8     sign-off               -1.970    -236.5    -0.097     0         1345  78,583   738,266      commit "Clock gates in place of hold muxes; ..." (frozen RTL)
R9     global route           -1.031    -7.22     +0.030     0         --    78,583   738,266      calibrated wires, new tree; build lost before detailed routing
R10    sign-off               -1.130    -8.20     +0.056     0         1     78,583   738,266      commit "Global-route stage without incremental repair"; release 1.0
R11    clock tree             -1.000    -279.6    +0.029     --        --    78,660   741,066      trial: phase select registered, balanced trunk level
R12    sign-off               -0.322    -2.79     +0.062     0         0     78,654   741,066      phase select, balanced trunk, placer stopped at 0.15, wider slew repair
R13    sign-off               -0.238    -1.11     +0.066     0         0     78,654   741,066      R12 tree database, second repair round after legalization
R14    sign-off               -0.035    -0.035    +0.034     0         0     78,654   741,066      R13 and useful skew at the repair stage
R15    sign-off               +0.117    0.00      +0.037     0         0     78,654   741,066      R14 and a 40% slew margin at the repair stage
R16    sign-off               +0.118    0.00      +0.037     0         1     78,654   741,066      R15 routed database, ECO repairs routed with the other nets held
R17    sign-off               +0.114    0.00      +0.035     0         0     78,654   741,066      R15 global routes, antenna-repaired nets kept on their old guides
R19    sign-off               +0.100    0.00      +0.020     0         0     78,654   741,066      R17 repair database, stronger drivers at global route
R20    sign-off               +0.053    0.00      +0.021     0         0     78,654   741,066      empty build folder, fresh clone of main at 1ad2a91 (trunk rule after the detours)
R21    sign-off               +0.053    0.00      +0.021     0         0     78,654   741,066      R19 build copy from the tree stage on, same commit, 7 threads
R22    sign-off               -0.035    -0.070    +0.045     0         0     79,545   745,406      empty build folder, fresh clone at 4f09284 (staged commit)
R23    GDS                    -0.202    --        --         0         --    79,545   745,406      R22 routed database, ECO repairs on (flow extraction)
R24    sign-off               +0.001    0.00      +0.045     0         0     79,545   745,406      R22 routed database, ECO with chained buffers removed, 7d671e4
R25    sign-off               +0.001    0.00      +0.045     0         0     79,545   745,406      empty build folder, fresh clone at 6133e8e; release 1.3
R26    GDS                    --        --        --         0         --    79,545   745,406      empty build folder, fresh clone at d7f786f (R25 rebuilt, antenna cause)
R27    sign-off               +0.022    0.00      +0.044     0         2     79,545   745,406      empty build folder, fresh clone at 68d91a5 (grade's cell LEF)
R28    sign-off               +0.022    0.00      +0.044     0         0     79,545   745,406      R27 routed database, ECO with the whole-layout check, 2ec84cc
=====  =====================  ========  ========  =========  ========  ====  =======  ===========  =================================================

R6's figures are the extracted timing of its routed database (flow/eco.tcl's
report), and its DRC count is the detailed router's. R9's are those of its
repair stage on the calibrated placement estimate, since its build was lost
before detailed routing. R10's, R12 to R22's, R24's, R25's, R27's and R28's are the sign-off run's, R23's those of the flow's own extraction at its ECO stage, R26 has only its GDS (its sign-off call was stopped, R25's layout being the same), and R11's
those of its tree stage (R11 was stopped in its first global route). R7's are those of its
global routes, since it was stopped in detailed routing. R8's are the
sign-off run's, with parasitics extracted from the final layout.

R1 gives the cell counts for LANES = 2 (the row) and LANES = 3 (141,822).
R3's figures are those of the global placement report, before port buffers,
electrical repair and legalization. Its database was lost (see its record).
A side run of R3 with a plain global placement reached -1.61 ns WNS,
-78.37 ns TNS and +0.35 ns hold after repair and legalization.

Records
-------

- R1: ``synth-lanes.rst``, the first synthesis with LANES = 2 and LANES = 3.
- R2: ``placement-1.rst``, the floorplan and the first pass through placement.
- R3: ``placement-2.rst``, the pass on the registered phase operands.
- R4: ``placement-3.rst``, setup repair at placement and an 8 ns mapping target.
- R5: ``cts-1.rst``, the clock tree and global route on R4, which stopped in
  antenna rerouting. ``backend-trial.rst`` records the first trial of these
  stages on R2.
- R6: ``route-1.rst``, the first detailed route, and the extracted timing that
  showed the wire model's error.
- R7 and R8: ``route-2.rst``, the first full runs from clean checkouts; R8 is
  the first full sign-off run, on the frozen RTL. ``signoff-r8.rst`` lists its
  checks.
- R9, R10 and R11: ``route-3.rst``, the calibrated wire model, the new clock
  tree, the split global route and the ECO attempts; R10 is the run of
  release 1.0, and ``signoff-r10.rst`` lists its checks. The memory
  arrangement trial on R10's netlist is in ``arrangement-trial.rst``. The
  cause of R11's congestion (its global placement) is at the end of
  ``route-3.rst``.
- R12: ``route-4.rst``, the first full run with the registered phase select,
  the balanced trunk and the bounded placer, with the trial of repair on the
  routed database; ``signoff-r12.rst`` lists its checks.
- R13, R14 and R15: ``route-5.rst``, three runs from R12's tree database
  (the second repair round after legalization, useful skew at the repair
  stage, and the 40% slew margin), with two trials of repair on the routed
  database of R12.
- R16: ``route-6.rst``, the cause of R15's slew misses, the clock trunk
  routed alone, and the ECO stage's repairs on R15's routed database with
  the other nets held (five attempts). R16's DRC figure is the sign-off
  routing check's one met1 spacing error.
- R17 and R19: ``route-7.rst``, the detailed route's antenna repair with the
  repaired nets kept on their global routes (R17, on R15's global routes),
  and stronger drivers at the global-route stage (R19, on R17's repair
  database); R19 is the README table's run.
- R20 and R21: ``route-8.rst``, the trunk rule set again after the tree
  stage's memory detours, and the first run of main from an empty build
  folder since R12 (R20), with the same commit on a copy of R19's build
  (R21); R20 is the README table's run.
- R22 to R25: ``route-9.rst``, the staged commit from an empty build folder
  (R22), two ECOs on its routed database (R23, and R24 with chained buffers
  removed), and the same flow from an empty build folder (R25); R25 is the
  README table's run and release 1.3.
- R26 to R28: ``route-10.rst``, the antenna diode's gate area in the kit's
  cell LEF, found on R26 (d7f786f rebuilt) with the new antenna check on
  the GDS, the flow with the grade's copy of the cell LEF (R27), and the
  ECO stage again with a whole-layout routing check (R28, on R27's routed
  database); R28 is the README table's run.
