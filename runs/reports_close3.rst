Reports of run close-3
======================

``make reports`` and ``make handoff`` ran inside ``make signoff`` on run
close-3's final database, with the SPEF of the finish stage scaled to
sign-off's maximum and minimum RC. The full reports stay in
``build/madiun/reports/final`` and ``build/madiun/handoff``; these are
excerpts. Timing here reads the kit's standard-cell Liberty, as the flow
does, and sign-off the platform's copy (``closure.rst``, Parasitic
corners), so the summary's +0.089 ns is sign-off's +0.181 ns. Sign-off's
own figures are in ``closure.rst``.

Summary
-------

The summary that ``make reports`` prints (ports: the worst slack at the
input and output pins):

::

    Timing in ns, extracted parasitics at maximum RC (slow) and minimum RC (fast). Ports give the worst slack at the pins.
    mode     corner    setup      TNS failing     hold      TNS failing in setup  in hold out setup out hold
    func     slow     0.089    0.000       0    0.112    0.000       0    7.031    0.112    2.461    6.803
    func     fast     5.287    0.000       0    0.098    0.000       0    7.982    1.098    7.842    2.660
    bist     slow     0.089    0.000       0    0.112    0.000       0    7.031    0.112    1.013     none
    bist     fast     5.287    0.000       0    0.098    0.000       0    7.982    1.098    5.599     none
    capture  slow     0.567    0.000       0    0.102    0.000       0    0.567    0.102    2.450    6.811
    capture  fast     5.509    0.000       0    0.098    0.000       0    5.509    1.074    7.837    2.664
    shift    slow     0.567    0.000       0    0.102    0.000       0    0.567    0.102    1.750    6.811
    shift    fast     5.509    0.000       0    0.103    0.000       0    5.509    1.074    7.572    2.664

    Clock trees, latency in ns from the clock's pad pin
    mode     corner tree  clock      sinks     min     max    skew  worst group skew
    func     slow  core  clk_core    4910   2.260   2.707   0.447  0.372 (group 3)
    func     slow  if    clk_if      1684   2.304   2.470   0.166  0.149 (group 3)
    func     fast  core  clk_core    4910   0.982   1.220   0.238  0.212 (group 3)
    func     fast  if    clk_if      1684   1.024   1.113   0.089  0.074 (group 3)
    bist     slow  core  clk_core    4910   2.260   2.707   0.447  0.372 (group 3)
    bist     slow  if    clk_if      1684   2.304   2.470   0.166  0.149 (group 3)
    bist     fast  core  clk_core    4910   0.982   1.220   0.238  0.212 (group 3)
    bist     fast  if    clk_if      1684   1.024   1.113   0.089  0.074 (group 3)
    capture  slow  core  test_clk    4910   2.279   2.726   0.447  0.372 (group 3)
    capture  slow  if    test_clk    1684   2.315   2.481   0.166  0.149 (group 3)
    capture  fast  core  test_clk    4910   0.989   1.227   0.238  0.212 (group 3)
    capture  fast  if    test_clk    1684   1.029   1.117   0.089  0.074 (group 3)
    shift    slow  core  test_clk    4910   2.279   2.726   0.447  0.372 (group 3)
    shift    slow  if    test_clk    1684   2.315   2.481   0.166  0.149 (group 3)
    shift    fast  core  test_clk    4910   0.989   1.227   0.238  0.212 (group 3)
    shift    fast  if    test_clk    1684   1.029   1.117   0.089  0.074 (group 3)

    Static IR drop at typ_1p20V_25C, fed at the bond pads
    mode   rail  power mW  x1.25 mW  worst mV  percent  worst node (x y um, layer, instance)
    func   VDD      68.01     85.01     5.190   0.433%  1560.5 1149.1, Metal1, FILLER_206_2489
    func   VSS      68.01     85.01     5.810   0.484%  1333.2 1198.6, Metal1, clkbuf_leaf_30_clk_core_group3
    shift  VDD      15.90     19.88     1.220   0.102%  1301.3 1307.9, Metal1, FILLER_249_1948
    shift  VSS      15.90     19.88     1.370   0.114%  1301.3 1296.5, Metal1, FILLER_246_1948

The power in the IR rows is the core's alone: the standard cells and SRAMs
at the typical corner, with sign-off's workload activity in ``func`` and the
shift simulation's in ``shift``. VDD carries that current and VSS returns
it, so both rails show the same figure, and each grid session solves 1.25
times it. The pads draw from the IO supply and are left out of the core
grid, but the power sessions report them too (``ir/func/power.txt`` reads
``power func 68.01 1.25 46.91``: core, scale and pads). Sign-off's 114.4 mW
is the whole chip at the workload, pads included:

.. list-table::
   :header-rows: 1

   * - power at typ_1p20V_25C (mW)
     - func
     - shift
   * - core, on VDD and again on VSS
     - 68.01
     - 15.90
   * - core times 1.25, solved on each rail
     - 85.01
     - 19.88
   * - pads, from the IO supply
     - 46.91
     - 14.01
   * - whole chip, core and pads of the power sessions
     - 114.92
     - 29.91
   * - whole chip, sign-off
     - 114.38
     - --

Sign-off's report of run release-1.0 on this layout gives the pads
46.91 mW as well, so the 0.54 mW between the two chip figures lies in the
core (67.48 mW in sign-off's engine). We have not traced that difference.

Hand-off views
--------------

All thirteen views were written and read back in 85 s: the netlist, SPEF
and SDC in a fresh timing session with every net annotated but the 79 pad
links, which have no wire, and with slack equal to the database's; the
Liberty models with all 83 chip pins; the LEF at 2,640 by 2,640 um with its
83 pins as in the layout; the netlist with supplies with every VDD, VSS,
IOVDD and IOVSS pin as in the layout.

Worst setup path, func, slow corner (sign-off)
----------------------------------------------

The worst ``clk_core`` setup path in ``func`` and ``bist`` is a read of
bank 1, from the macro's clock to its output register, with the tree
buffers below the group drivers left out:

::

    Startpoint: u_core.u_xbar.g_bank[1].u_slice.u_ram.u_macro
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_xbar.g_bank[1].u_slice.u_ram.rdata[26]_reg
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.2056    0.1520    0.1520 ^ clk_core (in)
         1   27.7464    0.1085    0.1409    0.2929 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1   18.8462    0.0895    0.2322    0.5251 ^ u_core.u_crt.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
         1   20.1456    0.1422    0.2251    1.3617 ^ u_core.u_crt.g_group[2].u_core_gate.u_cell/GCLK (sg13g2_slgcp
         3   81.6945    0.0549    0.1815    1.5432 ^ clk_core_group2_driver/X (sg13g2_buf_16)
         2    9.9006    0.0275    0.1367    2.5858 ^ clk_sram_u_core_u_xbar_g_bank1_u_slice_u_ram_u_macro16388/X (
                        0.0367    0.0008    2.5866 ^ u_core.u_xbar.g_bank[1].u_slice.u_ram.u_macro/A_CLK (RM_IHPSG
         1    6.6793    0.0719    6.7655    9.3521 ^ u_core.u_xbar.g_bank[1].u_slice.u_ram.u_macro/A_DOUT[26] (RM_
         1   44.1317    0.0921    0.1905    9.5426 ^ u_core_u_xbar_g_bank1_u_slice_u_ram_u_macro_A_DOUT26_buffer17
         1   52.2510    0.1050    0.2314    9.7739 ^ wire13485/X (sg13g2_buf_4)
         1   75.0504    0.1417    0.2664   10.0404 ^ wire13484/X (sg13g2_buf_4)
         1  116.0402    0.1986    0.3255   10.3659 ^ wire13483/X (sg13g2_buf_4)
                        0.2169    0.0486   10.4145 ^ u_core.u_xbar.g_bank[1].u_slice.u_ram.rdata[26]_reg/D (sg13g2
                                           10.4145   data arrival time
    
                                  8.6950    8.6950   clock clk_core (rise edge)
                                  0.0000    8.6950   clock source latency
         2  194.7150    0.1674    0.1119    8.8069 ^ clk_core (in)
         1   27.7464    0.1065    0.1272    8.9341 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1   18.8462    0.0852    0.2094    9.1435 ^ u_core.u_crt.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
         1   20.1456    0.1422    0.2037    9.8980 ^ u_core.u_crt.g_group[2].u_core_gate.u_cell/GCLK (sg13g2_slgcp
         3   81.6945    0.0549    0.1642   10.0622 ^ clk_core_group2_driver/X (sg13g2_buf_16)
                        0.0311    0.0007   11.0350 ^ u_core.u_xbar.g_bank[1].u_slice.u_ram.rdata[26]_reg/CLK (sg13
                                 -0.2600   10.7750   clock uncertainty
                                  0.2046   10.9796   clock reconvergence pessimism
                                 -0.3836   10.5960   library setup time
                                           10.5960   data required time
    -------------------------------------------------------------------------------------
                                           10.5960   data required time
                                          -10.4145   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1815   slack (MET)

Worst hold path, fast corner (sign-off)
---------------------------------------

The worst hold path in every mode is a scan-in path of the crossbar's
issue register, with the tree buffers below the group drivers left out:

::

    Startpoint: u_core.u_xbar.select_issue[28]_reg
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_xbar.select_issue[0]_reg
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.0709    0.0471    0.0471 ^ clk_core (in)
         1   22.7515    0.0409    0.0487    0.0958 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1   20.6828    0.0391    0.0839    0.1797 ^ u_core.u_crt.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
         1   22.9312    0.0663    0.0925    0.5224 ^ u_core.u_crt.g_group[0].u_core_gate.u_cell/GCLK (sg13g2_slgcp
         1   37.1188    0.0181    0.0630    0.5853 ^ clk_core_group0_driver/X (sg13g2_buf_16)
                        0.0166    0.0028    0.9685 ^ u_core.u_xbar.select_issue[28]_reg/CLK (sg13g2_sdfrbpq_1)
         2    7.3860    0.0279    0.1283    1.0968 v u_core.u_xbar.select_issue[28]_reg/Q (sg13g2_sdfrbpq_1)
                        0.0280    0.0003    1.0971 v u_core.u_xbar.select_issue[0]_reg/SCD (sg13g2_sdfrbpq_1)
                                            1.0971   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.0851    0.0623    0.0623 ^ clk_core (in)
         1   22.7515    0.0413    0.0539    0.1162 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1   20.6828    0.0415    0.0928    0.2090 ^ u_core.u_crt.u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
         1   22.9312    0.0663    0.1023    0.5887 ^ u_core.u_crt.g_group[0].u_core_gate.u_cell/GCLK (sg13g2_slgcp
         1   37.1188    0.0181    0.0696    0.6583 ^ clk_core_group0_driver/X (sg13g2_buf_16)
                        0.0184    0.0010    1.1161 ^ u_core.u_xbar.select_issue[0]_reg/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1661   clock uncertainty
                                 -0.0924    1.0738   clock reconvergence pessimism
                                 -0.0948    0.9790   library hold time
                                            0.9790   data required time
    -------------------------------------------------------------------------------------
                                            0.9790   data required time
                                           -1.0971   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1181   slack (MET)
