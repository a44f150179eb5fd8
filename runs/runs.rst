Runs
====

Each row is one run of the flow or of the sign-off command. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty.
WNS and TNS are for ``clk_core`` setup; placement figures use placement
parasitics and ideal clocks. A dash means the run did not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GR overflow
     - DRC
     - cell area (um2)
   * - size-1
     - b658aec
     - synthesis at 6, 8, 10 banks
     - --
     - --
     - --
     - --
     - --
     - 586,363 (8 banks)
   * - place-1
     - b658aec
     - placement
     - -68.38
     - -8,704
     - --
     - --
     - --
     - 758,875
   * - tclose-r2
     - 7abb7b3 + edits
     - global route
     - -0.49 (placement); -12.67 (global route)
     - -3.78 (placement)
     - --
     - 2,817
     - --
     - --
   * - tclose-r5
     - 7abb7b3 + edits, 200 um column gap (trial)
     - global route
     - -9.00 (at global route)
     - -2,238
     - --
     - 1,884
     - --
     - 772,744
   * - tclose-r6
     - 96a1e23 (landed floorplan)
     - global route
     - -7.83 (at global route)
     - -4,074
     - --
     - 745
     - --
     - --
   * - place-2
     - 087e6a8
     - placement (``make place``)
     - -0.245 (clk_core); -2.505 (scan-input bound)
     - -26.12 (all groups)
     - --
     - --
     - --
     - 771,652
   * - place-3
     - 96a1e23
     - placement (``make place``)
     - -0.245
     - -4.25
     - --
     - --
     - --
     - 771,381
   * - cts-trial
     - 7abb7b3 + edits
     - clock tree, repair
     - -3.54
     - --
     - +0.046 (fast)
     - --
     - --
     - 850,732
   * - fp2
     - 1ef425e + edits (bank ring, 2,700 um die)
     - GDS, whole sign-off run fp2-full
     - -1.979 (sign-off, bist and func)
     - --
     - -0.026 (sign-off, fast)
     - 0
     - 0 router markers; DRC density, NW.b and Slt.c only
     - 871,375
   * - final-1
     - 091fe67 (2,640 um die, ECO stage)
     - GDS, sign-off timing only (run stopped)
     - -0.056 (sign-off)
     - --
     - --
     - 0
     - 296 nets left without wire by the ECO
     - --
   * - final-2
     - 482dce6 + edits (ECO starts the incremental route first)
     - GDS, whole sign-off run
     - -0.045 (sign-off, func and bist)
     - -0.073
     - -0.021 (sign-off, fast)
     - 0
     - two trunk nets open after the ECO
     - --
   * - final-3
     - 091fe67 to eb206b6 (ECO rounds at eb206b6)
     - GDS, whole sign-off run
     - -0.030 (sign-off, func and bist)
     - -0.060
     - met (sign-off, every mode and corner)
     - 0
     - 0 router markers; DRC at the pad links only; LVS clean
     - 910,094
   * - close-1
     - 3adf65f (in a clone; repair on sign-off's RC corners)
     - GDS, sign-off ``--only timing``
     - +0.165 (sign-off)
     - --
     - +0.051 (sign-off, fast)
     - 0
     - one register clock pin at 208 ps against 150 ps (typical); pad links not yet clear of the grid's vias
     - --
   * - close-2
     - 59d388f (flow), c6b86a4 (bench)
     - GDS, whole sign-off run and own checks
     - +0.177 (sign-off, func and bist)
     - 0
     - +0.101 (sign-off, fast)
     - 0
     - DRC and LVS clean; SIGNOFF PASS; own clock-tree check fails on 0.680 ns skew
     - 927,492
   * - tree-a
     - 917570f (tree stage only, on close-2's placed database, no setup repair)
     - clock tree, global route (estimate, not saved)
     - --
     - --
     - --
     - --
     - -- (core skew 0.180 ns placement estimate, 0.396 ns on global routes)
     - --
   * - tree-b
     - c51e306 (tree stage only, on close-2's placed database, no setup repair)
     - clock tree, global route (estimate, not saved)
     - --
     - --
     - --
     - --
     - -- (core skew 0.180 ns placement estimate, 0.212 ns on global routes)
     - --
   * - close-3
     - c51e306 (flow)
     - GDS, whole sign-off run and own checks
     - +0.181 (sign-off, func and bist)
     - 0
     - +0.118 (sign-off, fast)
     - 0
     - DRC and LVS clean; SIGNOFF PASS; every own check passes (core skew 0.447 ns)
     - 926,204
   * - release-1.0
     - d13fe73 (close-3's build folder, no stage rebuilt)
     - ``make signoff SIGNOFF_ARGS=--release``: sign-off with release bars, own checks, hand-off, reports
     - +0.181 (sign-off, func and bist)
     - 0
     - +0.118 (sign-off, fast)
     - 0
     - DRC and LVS clean; SIGNOFF PASS with release bars, 31 checks; every own check passes
     - 926,204
   * - rebuild-1.0
     - d13fe73 (tag v1.0, fresh clone, empty build folder)
     - GDS; every database byte for byte equal to close-3's, GDS equal but for its dates
     - --
     - --
     - --
     - 0
     - -- (not judged again)
     - 926,204
   * - tests-e
     - e735225
     - bench on the RTL of release 1.0 with the five review-case steps
     - --
     - --
     - --
     - --
     - bench fails in exactly the five runs with a step
     - --
   * - bench-e
     - 56aa67a
     - bench on the fixed RTL
     - --
     - --
     - --
     - --
     - bench passes, 17 of 17 items
     - --
   * - eco-t1
     - flow of e23f42f, scratch RTL (E5 alone)
     - ECO, repair, fill, GDS; sign-off ``structure``, ``crossings``, ``equiv``, ``frozen``, ``rtl``
     - +0.088 (flow, as release 1.0)
     - --
     - +0.099 (flow)
     - 0
     - 0 routing markers; ``frozen`` failed on listed fill names only
     - --
   * - eco-t2
     - flow of e23f42f, all five fixes
     - ECO to the first repair round
     - -7.49 func, -9.46 capture (flow, before repair)
     - --
     - --
     - 0
     - 720 design rule misses on the patch's nets
     - --
   * - eco-t3
     - as eco-t2, registers placed by their inputs
     - ECO to the first repair round
     - -4.21 func, -8.01 capture (flow, before repair)
     - --
     - --
     - 0
     - 547 design rule misses
     - --
   * - eco-t4
     - as eco-t3, patch's nets buffered before routing
     - ECO, two repair rounds
     - -1.10 func, -1.47 capture (flow, before repair)
     - --
     - --
     - 0
     - repair stalled
     - --
   * - eco-1
     - flows of 2635d85 to 7a0dee8
     - ECO, three repair rounds, fill, GDS, sign-off to ``structure``
     - -0.015 func, -0.116 capture (flow)
     - --
     - +0.038 (flow)
     - 0
     - 70 undriven pins (``structure``); ``frozen`` passes
     - --
   * - eco-2
     - 4c47b95 (flow)
     - ECO, three repair rounds, fill, GDS; sign-off ``structure``, ``equiv``, ``frozen`` and timing
     - +0.140 (sign-off); -0.053 (flow)
     - --
     - +0.081 (sign-off)
     - 0
     - ``equiv`` fails on 96 registers (E3, E4); link RAM ``A_BIST_ADDR[3]`` slew 0.607 ns over 0.595
     - --
   * - eco-3n
     - ddf4e7b (patch only)
     - the patch applied to release 1.0's database by connectivity, no placement or routing; sign-off ``equiv``, ``rtl``, ``structure``, ``crossings``
     - --
     - --
     - --
     - --
     - all four pass
     - --
   * - eco-4n
     - 198a547 (patch only)
     - the proved-reuse patch applied to release 1.0's database by connectivity; sign-off ``equiv``, ``rtl``, ``structure``, ``crossings``
     - --
     - --
     - --
     - --
     - all four pass
     - --
   * - eco-4
     - 198a547 (flow), 7 threads
     - ECO, three repair rounds, fill, GDS; whole sign-off run with ``--record``; own checks
     - +0.120 (sign-off); -0.090 (flow)
     - --
     - +0.078 (sign-off)
     - 0
     - DRC and LVS clean; ``electrical`` fails (BIST address slew at two RAMs), ``faults`` errs (commands reached ``make base``); chains unbalanced
     - 943,410
   * - eco-5
     - 53b0ead (flow), 7 threads
     - ECO with chain balance and slew scope, three repair rounds
     - -0.324 (flow)
     - --
     - +0.042 (flow)
     - 0
     - --
     - --
   * - eco-6 to eco-9
     - working copies between 53b0ead and 0c86108
     - ``12_2_eco`` trials, stopped
     - --
     - --
     - --
     - --
     - --
     - --
   * - eco-10
     - 0c86108 (flow), 14 threads, on the release run's ``12_1_eco`` database (equal byte for byte)
     - ``12_2_eco``
     - +0.029 (flow)
     - --
     - +0.042 (flow)
     - 0
     - --
     - --
   * - release-1.1 (first)
     - ddf4e7b (fresh clone; ``make base`` at 2635d85 with the same base recipe)
     - ``make signoff SIGNOFF_ARGS=--release``: ``12_1_eco`` clean (0 markers, 4,563 cells added, 1,555 removed, 0 moved); stopped in ``12_2_eco``
     - -4.627 func before repair, -2.774 after round 1 (flow)
     - --
     - --
     - --
     - no verdict; the base equals release 1.0's byte for byte
     - --
   * - release-1.1
     - 5ea9129 (base), 5dc2a6e, 0c86108, d0eb414 (layout), 0f05fa4 (verdict, tag ``v1.1``); fresh clone
     - ``make signoff SIGNOFF_ARGS=--release``: base, ECO stages 12_1 to 12_3, fill, GDS, sign-off, own checks, hand-off, reports
     - +0.172 (sign-off)
     - --
     - +0.084 (sign-off)
     - 0
     - SIGNOFF PASS (32 passed); DRC and LVS clean; ``make signoff passed``
     - 944,007
   * - flow-1
     - a30ff81 with the changes listed in ``release_2_0.rst``; ten threads
     - fresh flow with functional clock gates to GDS (``9_2_eco``, finish and GDS by hand)
     - +0.142 (global route), -0.242 (routed, extracted), +0.205 (after the ECO rounds)
     - --
     - +0.003 (fast)
     - 0
     - no marker after each ECO round
     - 876,479
   * - trial1
     - sign-off 1.6d on flow-1's layout
     - ``signoff run signoff/madiun.toml``
     - +0.205 (sign-off)
     - --
     - +0.003 (sign-off)
     - --
     - SIGNOFF FAIL: 28 passed; grid, ir (open spare supply pins) and record failed; DRC and LVS clean; core power 31.8 mW
     - 876,479
   * - flow-2
     - a30ff81 with the early-leaf delay, then 3fedc65's ECO round; four threads
     - fresh flow to ``9_1_eco``
     - +0.023 (global route), -0.229 (routed, extracted)
     - --
     - --
     - 0
     - --
     - --
   * - reh-1
     - 3fedc65 (front half), 85259d9 (tree stage on); clean clone, default threads
     - ``make signoff SIGNOFF_ARGS=--record``: fresh flow, GDS, sign-off, own checks, hand-off, reports
     - +0.198 (sign-off)
     - --
     - +0.092 (sign-off)
     - 0
     - SIGNOFF PASS (30 passed); DRC and LVS clean; ``make signoff passed``; core power 34.4 mW
     - 883,045
   * - rel-2.0
     - 3a09aab (tag ``v2.0``); fresh clone, one start, default threads
     - ``make signoff SIGNOFF_ARGS=--release``: fresh flow, GDS, sign-off, own checks, hand-off, reports
     - +0.198 (sign-off)
     - --
     - +0.092 (sign-off)
     - 0
     - SIGNOFF PASS (31 passed, ``record`` too); DRC (main rules, density) and LVS clean; ``make signoff passed``; core power 34.4 mW
     - 883,045
   * - base-1
     - 3a09aab, by ``make base`` at ab718df; another host, default threads
     - release 2.0's flow to the GDS in ``build/base``
     - +0.135 (flow)
     - --
     - -0.026 (flow)
     - 0
     - parts from rel-2.0 at global route (117 diodes against 98); ``6_final.odb`` ``ba719f4c...``
     - --
   * - base-1-signoff
     - 3a09aab's configuration on base-1
     - ``signoff run`` in ``build/base``
     - --
     - --
     - -0.026 (sign-off)
     - --
     - FAIL: ``electrical`` 33 of 37 (three SRAM BIST-enable slews), ``slack`` 72 of 75 (two SRAM data-input holds); LVS 22 of 22
     - --
   * - eco-1
     - b4de963 on base-1
     - ``13_spare_eco``, finish, GDS; ``signoff run`` cut short
     - -4.688 (flow)
     - --
     - -0.026 (flow)
     - 0
     - 10 spare cells, 34 nets rerouted, no cell added or moved; ``frozen`` 6 of 6; setup missed through the new read-issue path
     - --
   * - base-2
     - 3a09aab with ``eco/base_mirroring.patch``, by ``make base`` at 33de4e3; this host, default threads
     - release 2.0's flow to the GDS in ``build/base``
     - +0.198 (flow)
     - --
     - +0.092 (flow)
     - 0
     - every release figure again (-0.419 ns before the global-route repair, 98 diodes, ECO rounds of 1,356 and 445 cells); ``6_final.odb`` ``202ce0a2...``, the release run's
     - --
   * - tx-margin-2
     - 29ed3e6 with the second form of the patch (af25de2)
     - ``tests/tx_margin/run.sh``; ``--only bench``, ``--only mutants``
     - --
     - --
     - --
     - --
     - release 2.0 runs dry in every held frame, the patch in none (lowest fill 4); bench 17 of 17; mutants 28 of 30, 18 of 20
     - --
   * - eco21-2
     - ``13_spare_eco.tcl`` (first mapping of the second form) on rel-2.0's final database
     - ``13_spare_eco``
     - -1.607 (flow)
     - --
     - --
     - 0
     - 68 spare cells, 161 nets; 17 antenna nets; lanes over two clusters too slow
     - --
   * - eco21-3
     - two lanes a cluster, BUF8 repeaters
     - ``13_spare_eco``
     - +0.013 (flow)
     - --
     - --
     - 0
     - 116 spare cells, 206 nets; 7 antenna nets; ``b_full`` slew 2.43 ns
     - --
   * - eco21-4
     - lanes by driver estimate, chained repeaters
     - ``13_spare_eco``
     - +0.198 (flow); lanes +0.443
     - --
     - --
     - 0
     - 116 spare cells, 206 nets; 8 antenna nets
     - --
   * - eco21-5
     - b178983's stage, by hand, 8 threads
     - ``13_spare_eco``
     - +0.198 (flow); lanes +0.458
     - --
     - +0.092 (flow)
     - 0
     - 116 spare cells, 206 nets, 0 cells added, removed, moved or resized; 0 markers; 0 antenna nets; 963 s
     - --
   * - eco21-signoff
     - b178983, ``make signoff`` in a clone with rel-2.0's final database as the base
     - ``13_spare_eco``, fill, GDS, ``signoff run``, own checks
     - +0.198 (sign-off)
     - --
     - +0.092 (sign-off)
     - 0
     - SIGNOFF FAIL: 30 passed, ``faults`` 4 of 6 (two faults of the project's own, fixed in 48dad28); DRC (with the extra rules) and LVS clean; ``frozen`` 6 of 6, 0 cells added or moved, 268 nets rerouted; core power 34.5 mW
     - 8.8304e5
   * - ctl-6
     - ``cut_through_word_late`` with a hold to age 6, on the second form
     - ``signoff run --only bench``
     - --
     - --
     - --
     - --
     - bench fails on the cut-through bound's assertion (10 runs)
     - --
   * - eco21-faults
     - 48dad28 on eco21-signoff's build
     - ``signoff run --only faults``
     - --
     - --
     - --
     - --
     - ``faults`` 6 of 6
     - --
   * - routes-1
     - ``tests/probes/eco_routes.py`` on rel-2.0's and eco21-signoff's databases
     - probe
     - --
     - --
     - --
     - --
     - 268 routes changed: the 206 touched nets and 62 others, two of them clock nets
     - --
   * - arrivals-1
     - ``tests/probes/clock_arrivals.sh`` on the same pair, flow extraction
     - probe
     - --
     - --
     - --
     - --
     - skew 0.583933 to 0.583751 ns (slow, ``func``); 1,028 sinks moved over 1 ps, most +14.083 ps
     - --
   * - fixed-1
     - ``13_spare_eco`` copy, net-level wire type FIXED on untouched nets, 4 threads
     - ``13_spare_eco``
     - --
     - --
     - --
     - --
     - the same 62 untouched nets rerouted
     - --
   * - fixed-2
     - ``13_spare_eco`` copy, every path of every untouched net FIXED, 4 threads
     - stopped in the detailed route
     - --
     - --
     - --
     - --
     - 970 violations after the first iteration, 43 from the ninth; stopped in the eleventh
     - --
   * - fixed-3
     - ``13_spare_eco`` copy, every path of the 6,375 clock nets FIXED, 3 threads
     - ``13_spare_eco``
     - +0.198 (flow)
     - --
     - +0.092 (flow)
     - 0
     - 60 untouched nets rerouted, no clock net; 0 antenna nets; 1,708 s
     - --
   * - fixed-3p
     - ``tests/probes/eco_fixed_wires.sh clock`` at 320e8b5, 4 threads
     - ``13_spare_eco``
     - --
     - --
     - --
     - 0
     - 60 untouched nets rerouted, no clock net; 0 antenna nets; 1,136 s
     - --
   * - rel-2.1
     - 347c0c7, ``make signoff SIGNOFF_ARGS=--release``, fresh clone, ``build/`` empty, one start
     - base, ``13_spare_eco``, GDS, ``signoff run --release``, own checks, hand-off, reports
     - +0.198 (sign-off)
     - --
     - +0.092 (sign-off)
     - 0
     - SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels; base MD5 ``202ce0a2...`` and ECO MD5 ``7211a7d2...`` as before; core power 34.5 mW
     - 8.8304e5
   * - t1
     - 03ad042 with ``LAYOUT_SOURCE=flow DIE_SIZE=2660``, release 2.1's RTL
     - GDS; ``signoff run --only parasitics``; ``clock_tree``
     - +0.139 (flow extraction)
     - --
     - +0.031 (flow extraction)
     - --
     - 0 router markers; skew with OCV 0.666 ns (fails), spread 0.503 ns; utilization 52.65% by the new count
     - --
   * - c1
     - t1's placed database, clock stage of 232c104 with ``insert_buffer``
     - ``7_cts``
     - --
     - --
     - --
     - --
     - 515 bottom delay cells; skew with OCV 0.528 ns on placement parasitics (t1's tree stage 0.610)
     - --
   * - t2
     - 047654a with a7e59a3's RTL, ``build/`` empty
     - first ECO round; the second did not finish (its session ended)
     - --
     - --
     - --
     - --
     - utilization 51.94%; 485 bottom delay cells; skew with OCV 0.547 ns at the tree stage on placement parasitics, 0.539 ns after the first ECO round on sign-off's parasitics (run m91)
     - --
   * - rel-2.2
     - e2325e6, ``make signoff SIGNOFF_ARGS=--release``, fresh clone, ``build/`` empty, one start
     - GDS, ``signoff run --release``, own checks, hand-off, reports
     - +0.136 (sign-off)
     - --
     - +0.037 (sign-off)
     - --
     - SIGNOFF FAIL: ``drc`` (5 TM2.b markers at the pad links) and ``record``; skew with OCV 0.511 ns; utilization 51.97%
     - --
   * - rel-2.2b
     - e0d6b15, as rel-2.2 but in two starts (the first ended with its session)
     - GDS, ``signoff run --release``
     - --
     - --
     - --
     - --
     - SIGNOFF FAIL: ``electrical`` (SRAM BIST address pin, 0.763 ns of slew against 0.595 ns); DRC 0 markers
     - --
   * - rel-2.2c
     - d7234ca, as rel-2.2
     - global route; ended with its session, files lost with the host
     - --
     - --
     - --
     - --
     - no verdict
     - --
   * - rel-2.2d
     - a62b551, as rel-2.2, back end on 14 threads, AMD EPYC host
     - GDS, ``signoff run --release``, own checks, hand-off, reports
     - +0.116 (sign-off)
     - --
     - +0.071 (sign-off)
     - --
     - SIGNOFF FAIL: ``faults`` (one fault could not run in the project's copy) and ``record``; skew with OCV 0.388 ns; utilization 51.97%; core power 38.65 mW
     - 8.75546e5
   * - rep-1
     - a62b551, ``make route``, fresh clone, same host and threads as rel-2.2d
     - ``9_route``
     - --
     - --
     - --
     - --
     - every database byte for byte rel-2.2d's
     - --
   * - rel-2.2e
     - f385477, as rel-2.2d
     - clock stage (same MD5 as rel-2.2d's) when last seen; ended with its session, files lost with the host
     - --
     - --
     - --
     - --
     - no verdict
     - --
   * - rel-2.2f
     - 5592e02, ``make signoff SIGNOFF_ARGS=--release``, fresh clone, ``build/`` empty, one start, back end on 14 threads, Intel Xeon host
     - GDS, ``signoff run --release``, own checks, hand-off, reports
     - +0.116 (sign-off)
     - --
     - +0.071 (sign-off)
     - --
     - SIGNOFF PASS madiun: 31 passed; not applicable: frozen, rebuilt, levels; databases through ``9_route`` byte for byte rel-2.2d's; skew with OCV 0.388 ns; utilization 51.97%; core power 38.65 mW; release 2.2
     - 8.75546e5

Records of the runs that decided something:

- ``size_study.rst``: bank count and planned size.
- ``placement.rst``: the first placements, the macro-pin slew fault and the
  repairs that followed.
- ``bench.rst``: the first runs of the bench on the integrated RTL.
- ``floorplan_ring.rst``: the move to the bank ring, run fp2.
- ``signoff_fp2.rst``: the first whole sign-off run and the fixes it called for.
- ``final_runs.rst``: the runs on the 2,640 um die.
- ``closure.rst``: runs close-1 and close-2, the first sign-off pass, the
  tree trials tree-a and tree-b, and run close-3.
- ``release_1_0.rst``: the release run of commit d13fe73.
- ``release_1_1.rst``: the ECO stage of release 1.1, runs eco-t1 to eco-10, and
  the release run release-1.1.
- ``power_analysis.rst``: the workload power estimate, the enable duty of
  every register group and the choice of gates for release 2.0.
- ``release_2_0.rst``: the trial runs flow-1, flow-2 and trial1 of release
  2.0, the rehearsal reh-1 and the release run rel-2.0.
- ``reports_release_2_0.rst``: excerpts of rel-2.0's reports and hand-off
  read-back, and the clock-tree walk of the reports through the gates.
- ``release_2_1.rst``: release 2.0 rebuilt on another host (base-1), release
  2.0's sign-off on it, the cause of the difference and base-2, the first ECO trial eco-1, the
  second form of the fix, its ECO trials eco21-2 to eco21-5, the
  sign-off trial eco21-signoff, the probes on the rerouted nets and clock
  arrivals, and the release run rel-2.1.
- ``release_2_2.rst``: the directed runs of C1 and C2 on release 2.1 and the
  present RTL, trial t1 (release 2.1 at the 2,660 um die), the tree-stage
  trial c1, trial t2 of the present flow, the fault run flt, the recorded
  figures (rec-m91, rec-m91b, rec-rel22c), the release run rel-2.2 and its
  DRC markers, the floorplan run t24 of the mended grid, the second
  release run rel-2.2b and its SRAM slew miss, the design-rule stage's
  trials t25 and t25b, the sign-off trial t25-signoff, the third
  release run rel-2.2c, the fourth rel-2.2d with its record and fault runs
  (rec-rel22d, flt-rel22d), the repeat rep-1, the fifth release run
  rel-2.2e (lost with its session), the sixth release run rel-2.2f, signed
  off, and the profiles prof-cts and prof-eco.
- ``cut_through_start.rst``: the directed check of the cut-through start on
  3c22fad's and the mended RTL (ct-dir-old, ct-dir-new) and its faults (flt-ct).
- ``tx_margin.rst``: the directed run at the arbiter's bound on release 2.0's
  and the patched unpacker.
- Run tests-e: the bench steps for the review cases of release 1.0, run on
  that release's RTL.
