Runs on the 2,640 um die
========================

The die moved to 2,640 um, the 52% side of the measured area rounded up
(Floorplan, Die and core). The synthesized netlist has 0.584 mm2 of cells
and the ten macros 1.291 mm2, which need 3.607 mm2 of core at 52%, a
1,899 um core and a 2,630 um die; the ring alone needs 2,560 um, so the
52% side sets the die. The floorplan stage measures 51.56% on the 2,640 um
die:

::

    [INFO FLW-0030] starting utilization 51.56% (cells 584188 um2, macros 1291438 um2, core 3637712 um2)
 Three runs followed, each from the floorplan or
the routed database to the GDS and then through the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - sign-off setup (ns)
     - sign-off hold (ns)
     - other misses
   * - final-1
     - 091fe67
     - first ECO stage
     - -0.056
     - --
     - 296 nets without wire, 13 SRAM outputs over 64 fF
   * - final-2
     - 482dce6 + edits
     - incremental route started before the edits, SRAM output buffers, 15% design-rule margin
     - -0.045
     - -0.021
     - two trunk nets open (LVS, routing), off-grid pad-link vias (DRC)
   * - final-3
     - 091fe67 to eb206b6
     - second ECO round, trunks on single width, design rules repaired after hold
     - -0.030
     - met
     - see below

Run final-3
-----------

Built by ``make gds`` on 8 threads. The stages up to detailed routing ran
with the scripts between commits 091fe67 and eb206b6, in which the supply
pad links were already strips but not yet on the manufacturing grid. The
ECO rounds, finish and GDS ran with the scripts of eb206b6 and the fill
script committed in 5c32e93. Stage times: clock tree 7 min,
global route with repair 4 min, detailed route 19 min, ECO rounds 30 and
19 min, GDS 6 min. Figures from the flow's own reports (nominal extraction):

::

    [INFO FLW-0105] tree built in 35 s, setup repair 164 s, hold repair 13 s, 119 hold buffers (0.22% of cell area)
    [INFO FLW-0110] global route 78 s, repair 106 s, antenna repair 12 s, 149 diodes
    [INFO FLW-0120] detailed route 1161 s, 2 antenna rounds, 0 markers, 0 nets over the antenna ratio
    [INFO FLW-0125] ECO in 1786 s: 935 cells changed, 1818 nets rerouted, 0 markers, 0 nets over the antenna ratio
    [INFO FLW-0125] ECO in 1133 s: 147 cells changed, 260 nets rerouted, 0 markers, 0 nets over the antenna ratio

.. list-table::
   :header-rows: 1

   * - worst slack, nominal extraction (ns)
     - after detailed route
     - after ECO round 1
     - after ECO round 2
   * - setup, slow corner
     - -0.722
     - +0.088
     - +0.265
   * - hold, fast corner
     - -0.250
     - -0.057
     - +0.066

Sign-off then read the setup at -0.030 ns on two endpoints in ``func`` and
``bist`` at the slow corner, with 12% more capacitance than the flow's
extraction. Both lie on the write path from room 1's packer, on the left
edge, to bank 3 on the right edge: the select logic and then 13 buf_2
repeaters over about 1.7 mm of wire into ``A_DIN``. Hold is met in every
mode at every corner.

The flow's clock report reads 2.57 ns mean and 3.07 ns latest core-clock
insertion at the slow corner, and 0.71 ns of skew: one branch of group 1
has a 0.5 ns clock edge at its latest sinks after the ECO rounds, against
0.36 ns of skew right after the tree was built.

Sign-off (``signoff run signoff/madiun.toml -D pnr=build/final3 --record``,
62 minutes, DRC the longest at 3,748 s) passed every check but three, and
wrote ``runs/signoff.csv``. Power at the workload is 113.4 mW; the static
drop passes at that power.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.030 ns in ``func`` and ``bist`` at the slow corner, above; every hold item met
   * - electrical
     - the link RAM's ``A_BIST_ADDR[0]`` and ``[2]`` at 0.85 ns against the macro's 0.595 ns, one repair buffer at 355 fF against 300 fF
   * - drc
     - 1,512 off-grid TopVia2, 50 off-grid TopMetal2, 70 TV2.a and 178 TV2.b, all in the ten supply pad links, whose strips were not yet on the manufacturing grid; every density, well and cell rule passes

The pad links are on the grid from commit eb206b6 on. A rebuild at that
commit (run final-4) reached a clean detailed route, 0 markers, and was
stopped before the ECO rounds for time, so no GDS of the committed flow has
been judged yet.

Own checks on the same layout: ``scan_sim`` and ``bist_sim`` pass,
``hold_buffers`` 0.86%, ``utilization`` 51.56%, ``tm2_spacing`` no fault,
``shift_ir`` 0.19% (VDD) and 0.21% (VSS) at 1.25 times 15.8 mW of shift
power. ``four_state`` fails, because Icarus cannot elaborate the complete
RTL, and ``clock_tree`` fails, because its timing session crashed on SRAM
output buffer names that carried a slash (renamed since, in ea138f9). The
floorplan check's top-layer and chain tests also stopped on the routed
database; both were mended (ea138f9) and then pass, 44 of 44.

The fill of ``flow/scripts/gds.py`` (commit 5c32e93) crosses each Activ
square with a GatPoly bar, as the kit's own fill does. The kit's density deck
reads Activ 37.3%, GatPoly 17.7%, Metal1 38.9%, Metal2 37.2% (the thinnest
margin), Metal3 to Metal5 51 to 54% and TopMetal1 and TopMetal2 about 53% and
49% on the 2,640 um layout, with no 800 um window under its bound. Sign-off's
LVS of run final-3 passed with this fill in the GDS. Activ fill may stand
within 11.2 um of a pad opening, which the deck checks for drawn Activ only;
keeping it out would cost about one point of Activ density.
