Idle power of release 2.0 on placement parasitics
=================================================

The README gives the idle core power of both releases from ``make
power-idle``: the switch ready, no traffic, 20,000 core cycles at the
typical corner (``runs/power_analysis.rst``, Idle power). Release 1.1's
58.8 mW came from its final database with no SPEF, so ``power.tcl`` took
placement estimates with the platform's layer figures. Release 2.0's
24.0 mW came from rel-2.0's final database with sign-off's typical SPEF.
The two were therefore on different parasitics.

We ran the same command on release 2.0's final database without a SPEF,
which is release 1.1's basis. Release 2.0's database was the rebuilt one in
``build/base`` (commit 3a09aab rebuilt with its own flow), since rel-2.0's
own was not at hand::

   make power-idle POWER_DB=build/base/build/madiun/6_final.odb \
     POWER_IDLE_OUT=build/h2/power/rel20_final_idle_placement POWER_THREADS=2

::

   power at typ_1p20V_25C, idle window, build/base/build/madiun/6_final.odb
   parasitics: placement estimate
   core                                    20.56 mW
   clock network                           14.73 mW
   sequential                               5.40 mW
   1309 clock gates counted
   IDLE ready_if_cycles 226

The rebuild is not rel-2.0's database byte for byte, because it departs at
global routing. To show that this does not move the idle figure,
``power.tcl`` was run again on the same netlist and SAIF with the flow's own
typical extraction of the rebuild (``6_final.spef``). It gives 23.98 mW
against rel-2.0's 23.96 mW with sign-off's typical SPEF.

.. list-table:: Idle core power, typical corner (mW)
   :header-rows: 1

   * - database
     - parasitics
     - core
     - clock network
     - flip-flops
     - SRAMs
   * - release 1.1, final
     - placement estimate
     - 58.76
     - 30.58
     - 27.76
     - 0.40
   * - release 2.0, rebuilt final
     - placement estimate
     - 20.56
     - 14.73
     - 5.40
     - 0.40
   * - release 2.0, rebuilt final
     - flow's extraction
     - 23.98
     - 18.16
     - 5.40
     - 0.40
   * - release 2.0, rel-2.0 final
     - sign-off's extraction
     - 23.96
     - 18.14
     - 5.40
     - 0.40

On like parasitics the idle core falls from 58.8 to 20.6 mW, by 65%. The
placement estimate puts release 2.0's clock network 3.4 mW below its
extraction, and the flops and SRAMs do not change, so the earlier
comparison of 58.8 against 24.0 mW understated the fall. Combinational
logic draws 0.02 mW in every row.

The run took 511 s with two threads (Verilator build 465 s, simulation
7 s, power 30 s). Not run: release 1.1's idle power on extracted
parasitics, since its database was not at hand, and sign-off's own
extraction of the rebuilt database.
