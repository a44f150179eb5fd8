Release 1.0
===========

Release 1.0 is commit d13fe73. Its layout is run close-3's: the flow
scripts of commit c51e306 built it, and every stage stamp at d13fe73 equals
the one in close-3's build folder, so ``make signoff`` at that commit rebuilt
nothing. The run below is ``make signoff SIGNOFF_ARGS=--release`` in the main
checkout at d13fe73 on that build folder (47 minutes, from 20:49 to
21:36). It runs ``signoff run signoff/madiun.toml --release`` and then the
project's own checks, the hand-off views and the reports.

The sign-off command's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        75 of 75 items passed, 205 s
    PASS  electrical   37 of 37 items passed, 204 s
    PASS  clocks       20 of 20 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  drc          3 of 3 items passed, 1275 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          22 of 22 items passed, 1338 s
    PASS  faults       4 of 4 items passed, 354 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS madiun: 31 passed; not applicable: frozen, rebuilt, levels

The release bars held: nothing open in ``signoff/pending``, the main figures
within 2% of ``runs/signoff.csv`` (recorded by close-3's run at commit
0122178), coverage and mutants counted by the design's own bench alone
(lines 97.7%, branches 97.6%, mutants 28 of 30 and 19 of 20). The release
run's DRC leaves out the kit's extra rules, as its note says; close-3's
recording run ran the deck with them (2,625 s) and was clean as well.

The project's own checks, run by the same target:

::

    44 passed, 0 failed            (check-floorplan)
    90 passed, 0 failed            (check-chains)
    PASS check_pinout: doc/pinout.rst equals the table of build/madiun/6_final.odb
    PASS scan_sim: 16 chains, 6574 flops, flush, load, capture and unload clean, seed 1
    PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
    PASS four_state: synth 0 of 3241, final 0 of 3241 output pins, flops with reset and enables unknown over 400 clk_if cycles after the minimum reset
    PASS clock_tree: insertion 2.707 ns at slow_1p08V_125C (limit 3.5), skew 0.447 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
    PASS clock_slew: not applicable, the SDC sets no clock-path slew limit in any mode
    PASS hold_buffers: hold buffers 0.95% of standard-cell area (limit 10%), 536 cells, 8753 of 926204 um2
    PASS utilization: starting utilization 51.57% (limit 52%), cells 584627 um2 and macros 1291438 um2 over a core of 3637712 um2
    PASS tm2_spacing: 0 TopMetal2 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um (218 shapes, 122 wide parts)
    PASS shift_ir: VDD 0.100%, VSS 0.103% at 1.25 times the core's shift power of 15.90 mW (limit 2.0% per rail), extracted parasitics
    own checks passed
    make signoff passed

Rebuild from an empty build folder
----------------------------------

After the release run, ``make gds`` ran at tag ``v1.0`` in a fresh clone
with an empty build folder (8 threads, as every run here). Each stage's
database was compared with close-3's, byte for byte:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis (``1_synth.v``)
     - identical
   * - floorplan, grid, scan, global and detailed placement (``2_floorplan.odb`` to ``5_place.odb``)
     - identical
   * - clock tree (``7_cts.odb``)
     - identical
   * - global route (``8_grt.odb``)
     - identical
   * - detailed route (``9_route.odb``)
     - identical
   * - ECO rounds (``9_1_eco.odb``, ``9_2_eco.odb``)
     - identical
   * - finish (``6_final.odb``, ``6_final.v``, ``6_final.def``)
     - identical
   * - GDS (``6_final.gds``)
     - identical in size and in every record but the creation and modification dates of the library and its cells (16,372,045 records compared)

The rebuild took 66 minutes. Since every database and the GDS's shapes
equal the ones that the release run judged, that run's verdict holds for
the release commit built from nothing. The sign-off command and the own
checks were not run again on the rebuilt folder. The CI dry run (``.ci/run`` in a clean clone
with an empty HOME) passed at d13fe73 in 595 s.
