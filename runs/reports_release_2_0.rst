Reports of release run rel-2.0
==============================

``make reports`` and ``make handoff`` ran inside ``make signoff`` on the
final database of run rel-2.0 (commit 3a09aab, tag ``v2.0``), with
sign-off's SPEF at maximum and minimum RC. The full reports stay in
``build/madiun/reports/final`` and ``build/madiun/handoff``. These are
excerpts. Both the reports and sign-off read the platform's standard-cell
Liberty, so the setup and hold figures equal sign-off's.

Clock-tree walk
---------------

The clock-tree lines of v2.0's own ``make reports`` stopped the walk at the
functional clock gates, so the gates' clock pins counted as sinks in place
of their flops. That summary gave the core tree 2,023 sinks from 2.291 to
3.097 ns, a spread of 0.806 ns, against the 0.584 ns of the ``clock_tree``
check over every register clock pin. The walk in
``scripts/reports/timing.tcl`` now passes a gate from CLK to GCLK. The
summary below is ``make reports-only`` with that walk, run on rel-2.0's
database, and ``make reports-faults`` passed on it. The walk changes only
the report, and no check or stage reads it.

Summary
-------

::

    Timing in ns, extracted parasitics at maximum RC (slow) and minimum RC (fast). Ports give the worst slack at the pins.
    mode     corner    setup      TNS failing     hold      TNS failing in setup  in hold out setup out hold
    func     slow     0.198    0.000       0    0.231    0.000       0    7.080    0.231    1.713    7.250
    func     fast     5.377    0.000       0    0.098    0.000       0    8.020    1.150    7.553    2.831
    bist     slow     0.198    0.000       0    0.231    0.000       0    7.080    0.231    0.877     none
    bist     fast     5.377    0.000       0    0.098    0.000       0    8.020    1.150    5.537     none
    capture  slow     0.765    0.000       0    0.222    0.000       0    0.765    0.222    1.703    7.259
    capture  fast     5.641    0.000       0    0.092    0.000       0    5.641    1.146    7.549    2.835
    shift    slow     0.765    0.000       0    0.222    0.000       0    0.765    0.222    1.647    7.259
    shift    fast     5.641    0.000       0    0.092    0.000       0    5.641    1.146    7.538    2.835

    Clock trees, latency in ns from the clock's pad pin
    mode     corner tree  clock      sinks     min     max    skew  worst group skew
    func     slow  core  clk_core    4912   2.513   3.097   0.584  0.481 (group 3)
    func     slow  if    clk_if      1696   2.688   3.034   0.346  0.277 (group 0)
    func     fast  core  clk_core    4912   1.100   1.375   0.274  0.230 (group 1)
    func     fast  if    clk_if      1696   1.177   1.352   0.175  0.127 (group 0)
    bist     slow  core  clk_core    4912   2.513   3.097   0.584  0.481 (group 3)
    bist     slow  if    clk_if      1696   2.688   3.034   0.346  0.277 (group 0)
    bist     fast  core  clk_core    4912   1.100   1.375   0.274  0.230 (group 1)
    bist     fast  if    clk_if      1696   1.177   1.352   0.175  0.127 (group 0)
    capture  slow  core  test_clk    4912   2.529   3.113   0.584  0.481 (group 3)
    capture  slow  if    test_clk    1696   2.698   3.044   0.346  0.277 (group 0)
    capture  fast  core  test_clk    4912   1.106   1.381   0.274  0.230 (group 1)
    capture  fast  if    test_clk    1696   1.181   1.356   0.175  0.127 (group 0)
    shift    slow  core  test_clk    4912   2.529   3.113   0.584  0.481 (group 3)
    shift    slow  if    test_clk    1696   2.698   3.044   0.346  0.277 (group 0)
    shift    fast  core  test_clk    4912   1.106   1.381   0.274  0.230 (group 1)
    shift    fast  if    test_clk    1696   1.181   1.356   0.175  0.127 (group 0)

    Static IR drop at typ_1p20V_25C, fed at the bond pads
    Core power is the standard cells and SRAMs, carried by VDD and returned by VSS, so it is the same on both rails.
    The pads draw from the IO supply and are left out of the grids. Sign-off's chip power counts core and pads together.
    mode   rail   core mW  x1.25 mW   pads mW  worst mV  percent  worst node (x y um, layer, instance)
    func   VDD      34.36     42.95     46.90     3.160   0.263%  1301.3 1300.3, Metal1, FILLER_246_1948
    func   VSS      34.36     42.95     46.90     3.680   0.307%  1604.1 1356.8, Metal1, fanout14812
    shift  VDD      14.93     18.66     13.71     1.340   0.112%  1314.5 1300.3, Metal1, FILLER_246_1977
    shift  VSS      14.93     18.66     13.71     1.380   0.115%  1604.1 1356.8, Metal1, fanout14812

With the walk through the gates, the core tree's 4,912 sinks (flops and
SRAM clock pins) spread by 0.584 ns at the slow corner, which equals the
``clock_tree`` check. The interface tree's 1,696 sinks spread by 0.346 ns.

Hand-off read-back
------------------

Each timing session reads the written netlist, SPEF and SDC back and gives
the database's slack::

    readback: func at slow, madiun_max.spef and madiun_func.sdc on madiun.v: 51284 instances, 565 pad links without parasitics, slack setup 0.1982 hold 0.2315 as on the database
    readback: func at fast, madiun_min.spef and madiun_func.sdc on madiun.v: 51284 instances, 565 pad links without parasitics, slack setup 5.3767 hold 0.0978 as on the database
    readback: shift at slow, madiun_max.spef and madiun_shift.sdc on madiun.v: 51284 instances, 565 pad links without parasitics, slack setup 0.7646 hold 0.2216 as on the database
    readback: madiun_slow.lib has the 83 pins of the layout, clk_if to p0_txv 7.72855 ns at 1 pF, clk_core insertion 2.93866 ns
    readback: madiun_typ.lib has the 83 pins of the layout, clk_if to p0_txv 4.69652 ns at 1 pF, clk_core insertion 1.89928 ns
    readback: madiun_fast.lib has the 83 pins of the layout, clk_if to p0_txv 3.15075 ns at 1 pF, clk_core insertion 1.30832 ns

Each Liberty view was written in a session of its own, with one corner
loaded.
