Bank ring floorplan
===================

The 2 x 4 bank array in the middle of the core did not route (runs tclose-r2
and tclose-r6, First placements of the full netlist). Its overflow sat over bank rows 1 and 2,
where every bus between the lower and upper halves of the core had to cross a
row of two macros. Only TopMetal1 (about 530 tracks) and the 60 um column gap
run vertically there, against 1,000 to 1,050 nets that crossed. A 200 um
column gap (tclose-r5) moved the overflow into the narrower side columns
instead of removing it.

We moved the banks to the core edges, two to an edge and flush with it, with
their pins facing the centre (Floorplan, Bank ring and macros). The pairs wind round the
core and leave a pocket at every corner. No bus crosses a macro, and every
slice sits on free rows next to its bank. The turned banks on the left and
right edges take their supply from the TopMetal1 straps by stacked vias,
because their Metal4 pins run across those straps.

Run fp2
-------

Commit 93f3b5a with the ring floorplan, the same synthesized netlist as
place-3, ``make grt PNR_OUT=build/fp2`` on 8 threads, 1 min 48 s from the
floorplan to the global route.

::

    [INFO FLW-0030] starting utilization 48.45% (cells 584188 um2, macros 1291438 um2, core 3871131 um2)
    [INFO FLW-0098] 16 chains stitched, lengths 414 415 415 424 404 404 404 420 400 401 401 420 410 411 411 420, group flops 1668 1632 1622 1652
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          342342        125854           36.76%             0 /  0 /  0
    Metal3          608604        190608           31.32%             0 /  0 /  0
    Metal4          830190        178066           21.45%             0 /  0 /  0
    Metal5         1255841         99319            7.91%             0 /  0 /  0
    TopMetal1         104232          3131            3.00%             0 /  0 /  0
    TopMetal2          95576           540            0.56%             0 /  0 /  0
    Total          3236785        597518           18.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5317423 um

.. list-table::
   :header-rows: 1

   * - figure
     - tclose-r6 (array)
     - fp2 (ring)
   * - global-route overflow
     - 745
     - 0
   * - wirelength (m)
     - 8.07 (after the tree)
     - 5.32 (before the tree)
   * - setup WNS at placement (ns)
     - -0.245 (place-3)
     - -0.035
   * - setup WNS at global route (ns)
     - -7.83
     - -0.819
   * - cell area after placement (um2)
     - 771,381 (place-3)
     - 792,162

The congestion map (``congestion_fp2.png``) shows the densest routing round
the queue manager RAMs in the middle, without overflow. The worst path at
global route runs from room 1's receive queue pointer to its packer's fill
register through 27 cells, with several buf_1 stages from repair_design on
its fan-out nets. It is a logic-depth path that placement estimates 0.8 ns
too short, and it is repaired on global-route parasitics in the routing
stage.

Clock tree on the ring
----------------------

The clock tree stage (``flow/scripts/7_cts.tcl``) ran unchanged but for the
muxes and trunk buffers, which moved into the lower-left pocket and onto the
diagonal to the centre (Clocking, Trunks). Figures at the slow corner on
placement parasitics, from ``reports/7_cts_clock_repaired.rpt`` and
``reports/7_cts_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-trial (array)
     - fp2 (ring)
   * - core insertion mean / latest (ns)
     - 2.80 / 2.98
     - 2.68 / 2.94
   * - core skew with the SRAMs (ns)
     - 0.36
     - 0.42
   * - interface tree skew (ns)
     - --
     - 0.22
   * - hold buffers
     - 191 (0.37%)
     - 95 (0.18%)
   * - worst setup, func / capture / shift / bist (ns)
     - -3.54 / -- / -- / -5.58
     - +0.025 / +0.107 / +0.107 / -5.65
   * - worst hold, slow / fast (ns)
     - -- / +0.046
     - +0.063 / +0.047

The bist miss was the scan-input bound on the core chains' first flops. The
SDC disables those SCD checks in ``func`` and ``bist``, but it found the flops
by tracing from the pads through buffers only, and the hold repair had put a
delay cell on several of these nets. The trace now also passes delay cells,
and ``bist`` then reads +0.025 ns at the slow corner.
