Own checks
==========

The sign-off command judges timing, power, the grid, DRC and LVS, but some
of the specification's targets lie outside what it measures. We cover those
with seven short scripts in ``scripts/checks``, one per target. Each prints
one line that starts with ``PASS`` or ``FAIL``, the check's name and its
figure, and exits non-zero when it fails. A check whose input is missing, or
whose tool stops, fails as well.

.. list-table::
   :header-rows: 1

   * - check
     - measures
     - limit
     - source of the limit
   * - ``four_state``
     - output pins, flops with reset and enables unknown (X or Z) after the minimum reset, in Icarus on the synthesized and final netlists
     - none
     - Interface, Resets
   * - ``clock_tree``
     - core clock insertion from the ``clk_core`` pad, and skew with OCV over all its sinks (late derate on the later sink, early on the earlier, common path removed), at every corner
     - 3.5 ns and 0.6 ns
     - Specification, Clock insertion and Clock skew
   * - ``clock_slew``
     - slew at every pin of the clock trees
     - the SDC's clock-path limit, where it sets one
     - the SDC
   * - ``hold_buffers``
     - hold buffer area over standard-cell area
     - under 10%
     - Specification, Timing budgets
   * - ``utilization``
     - area of the netlist that placement starts from (scanned netlist, tie cells, spare clusters, macros) over the core area
     - 52%
     - Specification, Starting utilization
   * - ``tm2_spacing``
     - TopMetal2 gaps beside lines wider than 5 um on the final GDS
     - 5 um over runs of more than 50 um
     - Floorplan, TopMetal2 wide-line spacing
   * - ``shift_ir``
     - static drop on VDD and VSS at 1.25 times the shift simulation's power
     - 2% of 1.2 V per rail
     - Specification, IR drop

Running them
------------

``make own-checks`` runs all seven, each whatever the others gave, and
``make check-<name>`` runs one (``check-clock-tree``, with dashes). The
targets are in ``scripts/checks/checks.mk``. Logs and reports go to
``build/checks``. By default the layout checks read the final flow outputs
and sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - read by
   * - ``CHECK_FINAL_DB``
     - ``build/madiun/6_final.odb``
     - ``clock_tree``, ``clock_slew``, ``hold_buffers``, ``utilization``, ``shift_ir``
   * - ``CHECK_SYNTH_NETLIST``
     - ``build/madiun/1_synth.v``
     - ``four_state``
   * - ``CHECK_FINAL_NETLIST``
     - ``6_final.v`` beside ``CHECK_FINAL_DB``
     - ``four_state`` and its bad-input test
   * - ``CHECK_SCAN_DB``
     - ``4_scan.odb`` beside ``CHECK_FINAL_DB``
     - ``utilization``
   * - ``CHECK_GDS``, ``CHECK_GDS_TOP``
     - ``build/madiun/6_final.gds``, ``madiun``
     - ``tm2_spacing``
   * - ``CHECK_SDC``
     - ``flow/sdc/madiun.sdc``
     - the timing and power checks, read per mode through ``SDC_MODE``
   * - ``CHECK_SPEF_DIR``
     - ``build/signoff/madiun/parasitics``
     - the timing and power checks, one ``<corner>.spef`` each
   * - ``CHECK_SHIFT_ACTIVITY``, ``CHECK_SHIFT_SCOPE``
     - ``build/scan/sim/shift.vcd``, ``scan_tb/dut``
     - ``shift_ir`` (a VCD or SAIF file of the scan shift simulation)
   * - ``CHECK_HOLD_LOGS``
     - empty
     - ``hold_buffers``
   * - ``CHECKS_THREADS``
     - 4
     - OpenROAD sessions at a time, and the grid solver's threads

While the flow is under way, the variables can name an earlier database.
``CHECK_SPEF_DIR=estimate`` then takes parasitics from placement, and every
verdict says which parasitics it used. Only extracted parasitics count for
sign-off.

``make own-checks-faults`` runs one bad-input test per check from
``tests/faults`` (the four-state one from ``scripts/checks``), and
``FAULT_CHECKS`` can name a few of them. Each builds its bad input in ``build/checks/faults`` from
the good one named by the variables above, runs the check on both, and
passes only when the check fails on the bad input for the planted reason.

Four-state simulation
---------------------

Icarus 13 cannot elaborate the RTL (array parameters, casts and variable
array indices), so the four-state simulation runs on the gate-level
netlists, which is the stricter form. ``four_state.py`` simulates the
synthesized netlist (``CHECK_SYNTH_NETLIST``) and the final netlist
(``CHECK_FINAL_NETLIST``), one after the other, with the kit's standard-cell,
pad and SRAM models read from the PDK (``FUNCTIONAL`` defined for the SRAMs)
and the testbench ``four_state_tb.sv``.

The testbench runs all three clocks at their periods from ``design.json``,
with ``test_mode`` at 00 (``func``) and every receive pin low. Both resets
are held low for 8 ``clk_if`` cycles plus a quarter period and released
together, and the run continues for 400 ``clk_if`` cycles (about 920 core
cycles, past the free-list build). Nothing is forced and memories start
unknown.

The simulated copy of each netlist differs from the netlist in two ways:

- Every flop gets a plain instance name and an SDF delay of 100 ps from
  ``CLK`` to ``Q`` on its model's specify path (``-gspecify``). The clock
  trees have no delay in simulation, and without this delay a flop behind
  more clock buffers than its neighbour takes the neighbour's new value on
  the same edge. Icarus's SDF reader splits instance names at every dot,
  hence the new names. Any SDF message fails the check. A flop whose
  outputs are open (the release 1.1 spare flops) has no path to delay and
  gets no SDF entry; an empty entry for each of them had given 108 SDF
  messages on run eco-4's netlist.
- Bond pads (``bondpad_70x70``) are left out. They have no function, and the
  kit has no Verilog model for them.

Every probe below is read at each falling edge of ``clk_core`` and
``clk_if`` from the release to the end of the run.

.. list-table::
   :header-rows: 1

   * - probes
     - signals
     - role
   * - output pins
     - the 36 transmit pins
     - judged
   * - flops with reset
     - ``Q`` of every flop whose ``RESET_B`` is not tied high
     - judged
   * - clock gate enables
     - ``GATE`` and ``SCE`` of the eight group gates
     - judged
   * - SRAM enables
     - ``A_MEN``, ``A_WEN``, ``A_REN`` and the four ``A_BIST_*`` enables of every macro
     - judged
   * - flops without reset
     - ``Q`` of every flop whose ``RESET_B`` is tied high
     - reported only

A judged probe that is X or Z at any reading fails the check. Flops without
reset are data registers, which hold an unknown value until data is loaded
into them, so they are counted in the report but not judged. The report
(``four_state.rpt``) lists every unknown probe with the time it was first
seen.

Bad input: ``four_state_fault.py`` ties ``RESET_B`` of
``u_core.g_port[0].u_port.u_tx.state[0]_reg`` high in a copy of the final
netlist. This is the idle bit of port 0's transmit state, and it then holds
an unknown value. The check counts the flop as a data register, so the fault
must show through the flops it feeds. The test passes when the check fails
on the copy with judged probes of port 0's transmit side unknown that are
known on the good netlist. They turn unknown once the core is ready and
the port may start a frame, about 4.5 us after the release, so a run much
shorter than the default would miss this fault.

We ran ``make check-four-state`` on the synthesized netlist of the present
RTL (``build/madiun/1_synth.v``) and on the final netlist of the run final-3
database, and the bad-input test on the latter. Both netlists pass:

.. list-table::
   :header-rows: 1

   * - netlist
     - judged probes unknown
     - flops with reset
     - flops without reset, unknown
   * - synthesized
     - 0 of 3,241
     - 3,119
     - 3,397 of 3,459
   * - final (run final-3 database)
     - 0 of 3,241
     - 3,119
     - 3,397 of 3,459

The two simulations took 235 s and 214 s together in two runs, most of it in
Icarus's SDF reader.
On the bad input the check failed with five flops of port 0's transmit side
unknown (``slot_rate[4:2]`` and ``phase[3:2]``), and the test took 103 s.

One weakness remains. A flop that loses its reset in the flow is counted as
a data register, so it is caught only where its unknown value reaches a
judged probe within the run, as in the bad-input test.

Clock tree
----------

``clock_tree.tcl`` runs one OpenROAD session per corner (slow, typical,
fast) in ``func`` mode: the database, that corner's Liberty for cells, pads
and SRAMs, the SDC with propagated clocks, and the corner's SPEF. The sinks
are the register clock pins that ``clk_core`` reaches, SRAM ``A_CLK``
included, and the SRAMs' ``A_BIST_CLK``, which their Liberty does not list
as a register clock. For each sink it takes the late arrival of the rising
edge and subtracts the arrival at the pin of the ``clk_core`` pad, so the pad
buffer counts and the board driver does not.

Each sink belongs to the group gate found by walking up its clock net through
buffers, inverters and delay cells. Sinks that no group gate drives (the two
phase counters on the trunk) form a tree of their own. The report gives, at
each corner and for each tree and all sinks together, the count and the
earliest, mean and latest late latency and the spread between them. Every
corner is judged on its own:

- Insertion is the latest sink's late latency, at most 3.5 ns.
- Skew is the largest difference over all ordered pairs of sinks of the
  late delay from their last common node to the one sink less the early
  delay from there to the other, at most 0.6 ns (Specification, Clock skew).

For the skew the session walks every sink's clock path up to the pad. A node
is the output pin of a tree cell, and its branches are the loads on its net.
At each node it keeps, for each branch, the largest late delay from the node
to a sink below it and the smallest early delay, and the best pair of
different branches gives that node's figure. The largest over all nodes is
the skew, found exactly. Delays are read from the timer (late and early
arrivals at the SDC's 1.05 and 0.95 derates) and taken from the node down,
so the common path drops out as sign-off's CRPR takes it out. The report
names the pair that sets the figure, their common node with its late and
early latency, and the cells on both branches with their delays from that
node. It also lists the late-derated spread, and the skew and spread in
``bist``, ``shift`` and ``capture``, for information.

Both limits are the specification's (Clock insertion and Clock skew). The
sign-off limits do not list them.

Each session reads the SPEF and queries the timer with three precautions:

- Repair in an earlier flow named some buffers and their nets after a pin
  (``u_core_u_xbar_g_bank7_u_slice_u_ram_u_macro/A_DOUT5_buffer16423``).
  The slash is part of a flat name in the database, but the SPEF reader
  takes it for a level of hierarchy and drops the net with a warning. Each
  session renames such instances and nets (the slash becomes two
  underscores) in memory only, and reads a copy of the SPEF in which the
  name map uses the new names.
- After the SPEF is read, every net except those between a pin and its pad
  must carry parasitics (``report_parasitic_annotation``). Otherwise the
  check fails and names the first driver without them. An output on no
  net (the release 1.1 spare cells' 486 open outputs) drives no wire, so it
  is counted apart (``RESULT open_outputs``) and not as a miss.
- The timing graph is brought up to date (``sta::find_timing``) before an
  arrival is read, because reading a pin's arrival first crashes this
  OpenROAD build with a segmentation fault.

The report also gives, for each edge's port band (sinks within 300 um of the
core edge), the mean latency of the ``clk_core`` and ``clk_if`` sinks and
their difference. The interface tree is built to the core tree's latency
there. This table is for reading only.

Bad input: four ``sg13g2_dlygate4sd3_1`` inserted in front of the latest sink.
The skew must rise by more than 1 ns and the check fail. Both runs use
placement parasitics, so that the new cells' wires are treated like the rest.
On a trial's tree-stage database at the 2,660 um die the skew at the slow
corner rose from 0.610 ns to 2.992 ns, and the test passed.

Two cross-checks were run once on that database and are not part of the
check. On four random sets of 238 to 279 sinks (the extremes included) the
tree walk gave the same pair and figure as a search over every pair. On
twelve setup paths between core sinks the pessimism removed at the common
node equalled the timer's ``clock reconvergence pessimism`` to 1 fs.

On the run final-3 database with sign-off's SPEF (slow with ``C_UNIT`` 1.12,
fast with 0.88) the check reads 78 names with a slash, renames them, and
fails on skew at the slow and typical corners:

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - earliest
     - mean
     - latest (insertion)
     - skew
   * - slow
     - 4,912
     - 2.262 ns
     - 2.482 ns
     - 3.021 ns
     - 0.759 ns
   * - typical
     - 4,912
     - 1.452 ns
     - 1.615 ns
     - 2.053 ns
     - 0.601 ns
   * - fast
     - 4,912
     - 0.991 ns
     - 1.115 ns
     - 1.487 ns
     - 0.496 ns

The excess comes from group 1. Its ten latest sinks at the slow corner are
flops of the BIST controller and the SRAM BIST status, at 3.013 to 3.021 ns,
while the other three groups end at 2.766 ns or earlier. The three sessions
ran side by side and took 24 s together.

Clock slew
----------

The requirements ask for this check only where the SDC limits clock-path
slew (``set_max_transition -clock_path``). ``clock_slew.tcl`` reads the SDC in
each mode and writes it back out, so that a limit set through a loop or a
variable is seen as the timer holds it. A limit on a clock without
``-data_path`` covers its clock path too. Where no mode has such a limit, the
check passes as not applicable and says so. This is the case with the
current SDC, whose slew limits stay with Liberty.

Where a limit exists, each of the 12 pairs of mode and corner gets a session.
Every pin on a net of the clock network is measured: pads, muxes, gates, tree
buffers and inverters, and the clock pins of registers and SRAMs. The larger
of the rising and falling slew is held to the lowest limit among the clocks
on that pin.

Bad input: the SDC with ``set_max_transition -clock_path 0.010 [all_clocks]``
added.

Hold buffers
------------

``repair_timing`` names each buffer that it inserts for hold ``hold`` and a
number (``hold1234``), so a hold buffer is a standard cell whose leaf name
matches ``hold`` followed by digits. Every later step that adds a cell for
hold must use the same form. Delay cells under other names are listed in the
report but not counted. The total is the area of every standard cell except
fillers and decaps (class ``CORE SPACER``).

``CHECK_HOLD_LOGS`` can name the flow's logs or reports. The counts they give
(repair_timing's ``Inserted N hold buffers``, or a report line
``hold_buffers N``) must then equal the number found by name, so that a
buffer under another name cannot escape the count.

Bad input: unplaced ``sg13g2_dlygate4sd3_1`` cells named ``hold900000`` and
up, added to the database until they are 11% of the cell area.

Starting utilization
--------------------

``utilization.tcl`` counts the netlist that placement starts from, over
the core area as the rows were first laid, before the macros' halos cut
them (Specification, Starting utilization):

- the standard cells of the scanned netlist (``CHECK_SCAN_DB``, the scan
  stage's ``4_scan.odb``), ties aside, so every flop counts as
  ``sg13g2_sdfrbpq_1``,
- the tie cells of the layout (``CHECK_FINAL_DB``), which placement gives
  every tied pin and then shares,
- the spare clusters of the layout, found by name (``spare_<n>_``),
- the macros.

The scanned netlist must hold scan flops and no placed cell, the layout must
hold spare cells, and both must have the same core. Otherwise the check
fails. Clock-tree buffers, repair and hold buffers, antenna diodes and fill
are left out. The floorplan check measures the same figure on the globally
placed database in CI. There detailed placement has not yet added the spare
clusters, so it lays them out from their grid, and once they are placed it
holds their count to that grid.

Bad input: unplaced ``sg13g2_dlygate4sd3_1`` worth 3% of the core added to
a copy of the scanned netlist. The check must fail and its figure rise by
those 3 points. On a trial at the 2,660 um die the figure rose from 52.65%
(one tie per pin) to 55.65%, and the test passed.

TopMetal2 wide-line spacing
---------------------------

``tm2_spacing.py`` reads only the drawn TopMetal2 layer of the GDS, whose
number it takes from the kit's layer properties (``TopMetal2.drawing``,
134/0), and merges it over the whole hierarchy. Pads, rings, straps, pad
links and signal wires all count. Fill (datatype 22) is left out, as the
kit's own deck leaves it out.

- Wide parts are what survives shrinking by 2.5 um and growing back.
- Every pair of facing edges closer than 5 um whose projection is longer than
  50 um is found, between two shapes or within one.
- A pair counts when the gap between its edges touches a wide part, and only
  the stretch of the gap beside that wide part is held to the 50 um.

Bad input: two lines 8 um wide and 200 um long, 4 um apart, added where no
TopMetal2 lies within 10 um. The check must find exactly one more gap.

Shift-mode IR drop
------------------

``shift_ir.tcl`` reads the final database, the typical corner's Liberty and
SPEF, and the SDC in ``shift`` mode. It annotates the activity of the scan
shift simulation on the final netlist (``read_vcd`` or ``read_saif`` with the
testbench's scope) and takes each instance's power from the timer.

- Pads draw their switching current from the IO supply, so their power is left
  out of the core rails.
- Each rail is fed at its five core supply pads (instances ``u_pad_vdd_*`` and
  ``u_pad_vss_*``). A source sits where the pad's link strap lies on the pad,
  on TopMetal2, or on the nearest TopMetal2 node where the link is on
  TopMetal1. The link's own few milliohms are not counted.
- Resistances are the kit's, from the technology LEF in the database.
- ``analyze_power_grid`` adds the power given by ``set_pdnsim_inst_power`` to
  the timer's. The check uses this to remove each pad's power, and after a
  first solve it gives every other instance another quarter of its power. A
  linear grid must then show exactly 1.25 times the first drop, and the check
  fails if it does not, so that a change in how the tool adds powers is seen.

The figure is the worst node's drop in percent of 1.2 V, on VDD and on VSS.

Bad input: the database with every metal and via resistance multiplied by a
factor that puts the good run's drop at three times the limit (at least 2).
The drop must rise by that factor and the check fail.

Scan shift simulation
---------------------

``make scan-sim`` runs the scan testbench on the netlist of the final routed
database (``SCAN_DB``, ``build/madiun/6_final.odb`` by default). The netlist
and the chain map are both written from that database on every run, so an
earlier database with stitched chains can stand in while the flow is under
way. The testbench and its four checks (flush, load, capture, unload) are
described in Scan chains, Shift simulation. It loads all 16 chains, gives one
``test_clk`` pulse in ``capture`` and then unloads while it loads a second
pattern. Every chain in the map is checked, and the chain check has already
shown that every scan flop but the two phase counters is on one.

A routed database needs two changes to the written netlist, and neither
touches the database:

- Cells without a signal pin (fill, decap, pad fill, corners and supply pads)
  are left out.
- Repair and clock-tree synthesis name some buffers after the net they drive
  (``clk_balance_group09906``, ``_09827__fanout_0_0``). Verilog keeps nets and
  instances in one name space, and Verilator stops on the clash, so such a
  net gets the suffix ``_net``. The instance keeps its name for the activity
  match below.

Clock-tree buffers, hold buffers and antenna diodes need nothing special,
because their models come from the Liberty like every other cell.

The last line of the log is ``PASS scan_sim:`` or ``FAIL scan_sim:`` with
the chain and flop counts and the seed. A missing or empty netlist or map, a
map whose chains are not 0 to 15 counted from position 0 without a gap, a
build or run that fails or passes its time-out (3,600 s to build, 900 s to
run) and a run without a verdict all fail.

Before the first load the testbench gives four ``test_clk`` pulses with both
resets asserted. The shift-phase counters take their reset from the
synchronizers, whose random start value may never fall, and a zero-delay
model applies an asynchronous reset only on its falling edge. Without the
pulses a counter can start in any phase, and a group that shifts early in
its four-cycle slot ends the load one place off. This was seen with two of
the first seven seeds.

The simulation also writes the activity for the shift-mode IR drop
(``SCAN_ACTIVITY``, ``build/scan/sim/shift.vcd`` by default, the file that
``shift_ir`` reads). The trace holds the second load alone, so it shows
shifting at one group per ``test_clk`` cycle. Cells whose names start with an
underscore are traced too (``--trace-underscore``), because ``read_vcd``
matches activity by instance and pin. The trace doubles the build time, and
an empty ``SCAN_ACTIVITY`` leaves it out.

``make scan-sim-faults`` spoils copies of the good netlist in two ways, and
the simulation must fail on the planted chain alone:

- ``swap``: two neighbouring flops in the middle of chain 0 change places.
- ``open_si``: the scan input of the middle flop of chain 1 is tied low.

Its script is ``tests/faults/scan_sim_faults.sh``, and each fault prints
``PASS scan_sim fault:`` or ``FAIL scan_sim fault:``.

BIST simulation
---------------

``make bist-sim`` runs the testbench ``scripts/bist_sim/bist_tb.sv`` on the
netlist written from ``BIST_DB`` (``build/madiun/6_final.odb`` by default),
with the same cell models as the scan simulation and the kit's functional
SRAM view (``FUNCTIONAL`` defined). Flops without a reset and the SRAM arrays
start from random values (``+verilator+rand+reset+2``), so the first March
element must write every word before it is read.

The testbench runs ``clk_core`` at 8.695 ns and ``clk_if`` at 20 ns, 3.1 ns
apart, with ``test_clk`` and every receive pin low. It asserts both resets,
sets ``test_mode`` to 01 while they are low, holds them for ten ``clk_if``
cycles and releases them together. Both clocks run during the reset, so the
flops whose reset never falls in simulation (see above) are cleared by the
clock edges. From then on the testbench reads the transmit pins at every
falling edge of ``clk_core`` and counts those edges. The count starts with
the falling edge at which the resets are released, because the release and
the counter wait on the same edge and Verilator runs the release first. Each
count is therefore one above the rising edges since the release.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - done
     - ``p0_txv`` is first seen high at a count of 5,130 or 5,131
   * - result
     - ``p0_txd`` is 8'h8f at done (pass bit set, bits 6:4 low, index 15)
   * - quiet pins
     - ``p0_txv`` and ``p0_txd`` are low before done, and the other ports' transmit pins are low throughout
   * - steady result
     - ``p0_txv`` and ``p0_txd`` keep their values for 256 cycles after done

A count of 5,130 is the 5,129th rising edge after the release, on which
``p0_txv`` rises (Integration notes, BIST): two edges of the core reset
synchronizer and the controller's 10 n + 7 for n = 512 words (SRAM BIST,
Enable and idle cycles). The same testbench on the RTL counts 5,130 too. An
earlier done means that March C- skipped words. The synchronizer can release
one edge late on silicon, hence the second value. Without a done the run stops
after twice the later count. The simulation has no delays, so it checks the
BIST logic and its connections to every macro. Timing in ``bist`` is judged by
sign-off.

The verdict line is ``PASS bist_sim:`` or ``FAIL bist_sim:`` with the done
cycle, the pass bit and the index. Failures of the netlist, build or run are
handled as for the scan simulation.

``make bist-sim-faults`` (``scripts/bist_sim/bist_sim_faults.sh``) gives one
instance of a copy of the good netlist a broken model from
``scripts/bist_sim/fault_cells.sv``. Each fault must fail with its planted
cause:

.. list-table::
   :header-rows: 1

   * - fault
     - broken instance
     - verdict must contain
   * - ``bank_bit``
     - data bank 5, read bit 17 stuck at 0
     - lowest failing macro 5
   * - ``descriptor_address``
     - descriptor RAM, address bit 4 stuck at 0 on both ports
     - lowest failing macro 9
   * - ``done_pin``
     - ``p0_txv`` pad stuck low
     - done never rose

Simulation variables
--------------------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``SCAN_DB``, ``BIST_DB``
     - ``build/madiun/6_final.odb``
     - database of the netlist, and of the chain map for the scan simulation
   * - ``SCAN_NETLIST``, ``BIST_NETLIST``
     - ``$(SCAN_OUT)/madiun_scan.v``, ``$(BIST_OUT)/madiun_bist.v``
     - netlist simulated, written from the database unless set
   * - ``SCAN_OUT``, ``BIST_OUT``
     - ``build/scan``, ``build/bist``
     - netlist, map, build and logs
   * - ``SCAN_THREADS``, ``BIST_THREADS``
     - 3
     - Verilator and compiler jobs
   * - ``SCAN_SIM_SEED``, ``BIST_SIM_SEED``
     - 1
     - seed of the patterns and of the random start state
   * - ``SCAN_ACTIVITY``
     - ``$(SCAN_OUT)/sim/shift.vcd``
     - VCD file of the second scan load, none when empty

Simulation results
------------------

We ran both simulations and their bad inputs at seed 1 on three databases
of the current flow. The final database holds 1,593 clock-tree buffers
(``sg13g2_buf_16``), 440 delay cells, 230 antenna diodes and the fill cells,
which are left out of the netlist. The clock-tree database also held 19
buffers named after their nets. Seeds 2 to 21 pass both simulations on the
final netlist, and seeds 1 to 60 pass on the placed one.

.. list-table::
   :header-rows: 1

   * - database
     - scan_sim
     - scan faults
     - bist_sim
     - bist faults
     - build, scan (traced) and BIST
   * - ``5_place.odb``
     - PASS
     - both fail their chain alone
     - PASS
     - all three fail as planted
     - 285 s, 74 s
   * - ``7_cts.odb``
     - PASS
     - both fail their chain alone
     - PASS
     - all three fail as planted
     - 258 s, 78 s
   * - ``6_final.odb``
     - PASS
     - both fail their chain alone
     - PASS
     - all three fail as planted
     - 295 s, 97 s

Every scan run covers 16 chains and 6,574 flops, and every BIST run counts
5,130 to done. A run takes under 6 s once built. The trace of the
placed netlist gave ``shift_ir`` 163,837 annotated pins, with placement
parasitics. The IR check has not been run on the final trace.

Pinout
------

``make check-pinout`` writes the pinout table from a placed or final
database (``scripts/pinout``) and fails when it differs from the committed
``doc/pinout.rst``, leaving out the header line that names the database. CI
runs it on the database it places, and ``make signoff`` on the final one.
``make pinout-faults`` must see it fail on five bad inputs: a pad moved
40 um, a scan chain cut, a row missing from the function table, a clock
marked unused in ``bist``, and a doctored committed table.

In run close-2 the IR check ran on the final trace: VDD 0.100% and VSS
0.101% at 1.25 times 15.91 mW, and the other checks as listed in the run's
record (Closure runs, Sign-off of run close-2). In run close-3 every own
check passed: the IR check read VDD 0.100% and VSS 0.103% at 1.25 times
15.90 mW, and the clock-tree check 0.447 ns of skew and 2.707 ns of
insertion at the slow corner (Closure runs, Sign-off of run close-3).

ECO patch and frozen list
-------------------------

Two checks guard the release 1.1 ECO, beside sign-off's ``frozen`` and
``equiv``.

- ``eco_patch.py`` stops when the patch reads a layout net whose driver it
  removes. Bad input: a copy of the script whose dead-logic sweep leaves out
  the patch's own reads, the form of run eco-1. It stopped with ``the patch
  reads 70 nets whose drivers it removes``, the 70 undriven pins that
  sign-off's ``structure`` check had found on eco-1's layout.
- ``make eco-frozen`` compares ``signoff/madiun_eco.toml``, sign-off's list of
  the cells that the ECO removed, with the list that the run writes, and
  ``make signoff`` fails while they differ. Bad input: the committed list
  with every gate name changed, which failed with ``signoff/madiun_eco.toml
  differs from this run's list``.

On release 1.0's own netlist the patch script finds nothing to change (0
sinks, 0 cells), which shows that matching by name, structure and value
holds across scan insertion, repair and the clock tree.
