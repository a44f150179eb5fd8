# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, release 2.1 (release run rel-2.1, 347c0c7)](runs/layout_release_2_1.png)

The routed chip of release 2.1, from the final database of its release run
rel-2.1 at 347c0c7 (tag `v2.1`): release 2.0's layout, 95 pads on a
2,640 um die, the eight 512x64 banks two to each core edge with their pins
facing the centre, the two 512x16 RAMs in the middle and the gated clock
trees, with the metal-only ECO of 2.1 on 116 spare cells. The ECO's nets
alone are drawn in `runs/eco21_nets.png`. Release 2.0's picture is
`runs/layout_release_2_0.png`, release 1.1's `runs/layout_release_1_1.png`,
release 1.0's `runs/layout_close3.png`.

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the pinout in `doc/pinout.rst`, board and test use in
`doc/integration.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Release

Release 2.2 is under way and **not signed off**. Release 2.1 (commit
347c0c7, tag `v2.1`) stays the signed-off release, and the figures in the
Status table below are its release run's unless a row says otherwise.

Release 2.2 is a new all-layer layout from the flow, with:

- **Three RTL mends** (C1, C2 and C6 in `doc/design_review.rst`). An egress
  decides cut-through when the words stored first reach `THRESHOLD`, holds
  its transmit rate through that decision and a cut-through frame, and
  starts by cut-through only if its port holds that rate, so a frame never
  leaves faster than its ingress. It compares the rates in the cycle of the
  hold, so a cut-through frame's first byte reaches a room's transmit queue
  in cycle 7 and the uplink's in cycle 8 of the 9-cycle bound. The uplink
  takes configuration requests whatever `CONTROL` bit 0 holds, while bit 0
  still stops its data frames in both directions. `make directed` runs
  these cases at the pins: release 2.1's RTL fails the retrain sweep at 13
  of 31 spacings and never answers the second `CONTROL` write, 3c22fad's
  RTL starts every uplink cut-through frame in cycle 9, and the present RTL
  passes all three (`runs/cut_through_start.rst`).
- **Starting utilization as the requirement counts it**: the netlist that
  placement starts from, scan flops, tie cells and spare clusters included.
  Release 2.1's die of 2,640 um starts at about 52.8% by that count (53.7%
  with one tie cell per tied pin, as release 2.1's flow placed them). The die
  grows to 2,660 um, the largest that the outline goal allows, and
  placement shares each tie among up to 8 pins.
- **Core skew with OCV**: the own check `clock_tree` now takes the later sink
  at the late derate and the earlier at the early derate, with the common
  path removed as sign-off removes it. The clock stage and both ECO rounds
  put delay cells ahead of early bottom stages of the core tree to meet it.
- The unpacker change of release 2.1 is part of `rtl/` now. The ECO stages
  of releases 1.1 and 2.1 (`flow/eco.mk`, `flow/eco_rtl.mk`,
  `flow/scripts/12_*.tcl`, `13_spare_eco.tcl`, `eco/`) stay in the tree
  outside the build and CI; they run at tag `v2.1` (347c0c7).

What has been run for release 2.2 is in `runs/release_2_2.rst`: the trials
t1, c1, t2 and t25, and four release runs (`make signoff
SIGNOFF_ARGS=--release` from a fresh clone, `build/` empty, one start).

- **rel-2.2**, of e2325e6, ended in `SIGNOFF FAIL madiun (not signed off):
  29 passed; failed: drc, record`: 5 TopMetal2 space markers (TM2.b) where
  a grid strap ended beside a pad link of its own net, and core power and
  the excepted endpoints more than 2% from the recorded figures. Every
  other check passed, and every own check, with 0.511 ns of skew with OCV
  and 51.97% starting utilization. e0d6b15 mends the pad links and renews
  `runs/signoff.csv` from rel-2.2's final database.
- **rel-2.2b**, of e0d6b15, ran in two starts (its first start ended with
  its session). DRC, LVS and slack passed; `electrical` failed on an SRAM
  BIST address pin of the descriptor RAM (0.763 ns of slew against
  0.595 ns), driven by an `sg13g2_buf_1` that the second ECO round's
  `repair_design` left on a long net. d7234ca adds the stage `9_3_rules`,
  which strengthens every driver over a limit on the second round's
  extracted wires (trial t25: 7 drivers resized, 0 pins over after).
- **rel-2.2c**, of d7234ca, ended with its session in global route, and
  the host that followed had none of its files, so it left no verdict.
- **rel-2.2d**, of a62b551, carries all three RTL mends and went in one
  start from the empty folder to the end in 2 h 43 min (23:01 to 01:44
  UTC), with the back end on 14 threads and the own checks beside the
  sign-off command. It ended in `SIGNOFF FAIL madiun (not signed off): 29
  passed; failed: faults, record`. DRC (0 markers), LVS 22 of 22, slack 75
  of 75, electrical 37 of 37 and every other check passed, and so did every
  own check, the cut-through start among them. `faults` could not run one
  fault: the project's copy for `tm2_strap_pair_close` lacked the scan
  stage's database, since the build folder had passed 3 GB with the own
  checks' output and the fault's `needs` did not name that file (now it
  does). `record` found core power 38.65 mW against the recorded 39.66 mW
  and 24,784 excepted endpoints against 25,252; `runs/signoff.csv` is
  renewed from rel-2.2d's final database by `signoff run --only
  bench,size,placement,routing,power,slack,exceptions,constrained --record`
  and `--only power,goals --record` (core power is a goal's figure) in
  rel-2.2d's clone (run rec-rel22d). With its `needs` mended, `faults`
  passes 9 of 9 there (run flt-rel22d). The picture of
  its final database is `runs/layout_rel_2_2d.png`.
- **rel-2.2e**, of f385477 (the two mends above and rel-2.2d's figures in
  the record), started at 03:25 UTC on 2026-12-31 from a fresh clone with
  `build/` empty. At this writing it
  had finished its clock stage with rel-2.2d's database (same MD5); its
  verdict is not in this tree. A repeat of rel-2.2d's flow (run rep-1)
  gave rel-2.2d's databases byte for byte through the detailed route.

Release 2.1 is commit 347c0c7 (tag `v2.1`), signed off. Its release run
rel-2.1, `make signoff SIGNOFF_ARGS=--release` in a fresh clone of that one
commit with `build/` empty, went in one start from the empty folder to the
sign-off verdict in 276 minutes on this host (CPU line in
`runs/release_2_1.rst`), and to the end in 314; it ended with
`SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels` and
`make signoff passed`. It is release 2.0's layout with a metal-only ECO on
release 1.1's spare cells for the unpacker's transmit margin, and it was
judged with the definitions of starting utilization and skew of its time
(on the synthesized netlist, and late derate at both ends). To build it
again, clone the repository, check out `v2.1`, link `build/` to an empty
folder and run `make signoff` (about five and a quarter hours on 15 cores).

What release 2.1 changed from release 2.0:

- **The fix** for the unpacker's transmit margin (T1 in
  `doc/design_review.rst`). `eco/unpacker_tx_margin.patch` is applied by
  `make eco-rtl` to a copy that `design.json` names, so `rtl/` stays
  release 2.0's. Each word's first byte goes to the transmit queue from the
  read bus in the cycle in which it returns, so a word takes `11 + w` core
  cycles, 18 at the arbiter's bound of 7 against 18.4 for a word at
  400 Mb/s. The directed run `make tx-margin` holds every read of one
  egress port for 7 cycles: release 2.0's unpacker runs dry in every held
  frame (bytes 96 to 196), the patched one in none, lowest fill 4 entries
  (run tx-margin-2, `runs/tx_margin.rst`). A first form that issued the
  read a cycle earlier missed setup by 4.69 ns on the layout (run eco-1)
  and was dropped.
- **The ECO** (`flow/scripts/13_spare_eco.tcl`, stage `13_spare_eco`) maps
  the change onto 116 spare cells found by query: four clusters for each
  unpacker's eight byte lanes (a MUX2, and a select of NAND2, NAND2, NOR2,
  INV and INV, with the cluster's BUF8 repeating `b_full`) and one NOR2 in
  place of the inverter that drove `out_valid`. No cell is added, removed,
  resized or moved and the fill stays; the 206 nets that the stage touches
  are routed up to Metal4 (rel-2.1: 0 router markers, 0 antenna nets,
  least lane slack +0.458 ns). The cells used and left are in
  `doc/integration.rst` (Spare cells); the trials are in
  `runs/release_2_1.rst`.
- **Repeatability.** Release 2.0's flow, rebuilt on this host, had parted
  from its release run at global route (run base-1), and release 2.0's
  sign-off failed on that layout (run base-1-signoff). The cause is
  `optimize_mirroring`, which breaks ties between nets in heap-address
  order. The flow now runs it in a session of its own
  (`optimize_mirroring_alone` in `flow/scripts/common.tcl`), and `make base`
  applies the same change to release 2.0's sources
  (`eco/base_mirroring.patch`). Runs base-2 and rel-2.1 rebuilt release 2.0
  with its release run's figures at every stage and its final MD5. No
  second host was available to repeat it.

The directed run, the count of spares, the ECO trials, the sign-off trial,
the probes on the rerouted nets and the release run are in
`runs/release_2_1.rst`.

Release 2.0 is commit 3a09aab (tag `v2.0`), signed off. Its release run
rel-2.0, `make signoff SIGNOFF_ARGS=--release` in a fresh clone of that one
commit with `build/` empty, went in one start from the empty folder to the
verdict in 164 minutes and ended with
`SIGNOFF PASS madiun: 31 passed; not applicable: frozen, rebuilt, levels`
and `make signoff passed`. Release 2.0 recovers power with functional clock
gating on a new layout from the fresh flow, with release 1.1's floorplan,
pads, macro places, grid and outline, and the RTL and testbench of release
1.1. Its target was at most 45 mW of core power at the workload
(`power_mw` less `pad_power_mw`), a third below release 1.1's 67.5 mW,
while every target of release 1.1 holds: the core draws 34.4 mW. The trial
runs, the rehearsal and the release run are in `runs/release_2_0.rst`.
To build release 2.0 again, clone the repository, check out `v2.0`, link
`build/` to an empty folder and run `make signoff` (about three hours on 15
cores). Later commits change documents and records, and the clock-tree
walk of `make reports`, which in v2.0 stops at the functional gates
(`runs/reports_release_2_0.rst`).

What changes from release 1.1:

- Synthesis gives every enable a kit clock gate (`sg13g2_slgcp_1`) with its
  test enable on `scan_en`: 582 gates over 5,329 of the 6,592 flops. The
  analysis of the workload's activity that chose them is
  `runs/power_analysis.rst` (81% of the flops behind an enable, mean duty
  15%), and the plan is in the specification (Power).
- The two bottom stages of every group tree are built by place: leaf
  buffers of at most 8 flops, and above them a gate (copied for each
  further set of at most 3 leaves) or, for flops without an enable, a stage
  buffer of the gate's drive. Only the tree above them runs on every edge.
  Release 1.1's tree had `sg13g2_buf_16` leaves throughout.
- Release 1.1's 54 spare clusters are placed by query in the fresh flow.
- The flow times with sign-off's standard-cell Liberty, and its parasitic
  estimate takes the kit's cut resistances and fitted layer figures.
- `make power-estimate` and `make power-idle` give the workload and idle
  power of any netlist or database before routing.

The design review row for the change is P1 and P2 in
`doc/design_review.rst` (Release 1.1 power report).

Release 1.1 is commit 0f05fa4 (tag `v1.1`), signed off: its release run,
`make signoff SIGNOFF_ARGS=--release` in a fresh clone, ended with
`SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels` and
`make signoff passed`. It is release 1.0's routed layout with a functional
ECO that fixes five defects of release 1.0's RTL (E1 to E5 in
`doc/design_review.rst`) and 54 clusters of spare cells
(`runs/release_1_1.rst`). To build it again, check out `v1.1` in a clone of
its own, link `build/` to an empty folder and run `make signoff`: its
makefiles rebuild release 1.0's layout from d13fe73 in `build/base` and
then apply the ECO.

Release 1.0 is commit d13fe73 (tag `v1.0`), signed off with
`make signoff SIGNOFF_ARGS=--release` on run close-3's layout
(`runs/release_1_0.rst`). Checked out on its own, `make signoff` rebuilds
its layout with that commit's flow.

## Status

Release 2.1 is signed off at commit 347c0c7 (tag `v2.1`). Every figure of
release 2.1 below comes from its release run rel-2.1: `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of 347c0c7, `build/` empty, one
start, default thread counts (`runs/release_2_1.rst`). Its ECO database is
byte for byte the one of the sign-off trial eco21-signoff, and `record`
passed on 21 of 21 figures against `runs/signoff.csv` (release 2.0's
rehearsal figures, within 2%). The release 2.0
column is its release run rel-2.0 at 3a09aab; release 1.1's figures are in
`runs/release_1_1.rst`. `signoff/pending` is empty: it may hold only rows of the locked list, and the
lock has none.

| target (specification) | release 2.0 (release run rel-2.0, 3a09aab) | release 2.1 (release run rel-2.1, 347c0c7) |
| --- | --- | --- |
| no frame runs dry at 400 Mb/s with every read held for the arbiter's bound (new in 2.1) | runs dry in every held frame (bytes 96 to 196; directed run) | no frame runs dry, lowest fill 4 entries; `make tx-margin` passes |
| metal-only ECO: no cell added, removed, resized or moved; clock tree kept (new in 2.1) | - | `frozen` 6 of 6 (base layers, placement, pins, pin order, outline, clock tree): 0 cells added, removed, resized or moved; 268 nets rerouted |
| core power at the workload at most 45 mW (`core_power_mw`) | 34.4 mW | 34.5 mW, goal `core_power_mw` passes |
| setup at the slow corner, every mode (115 MHz, 5% OCV, 0.26 ns) | +0.198 ns in `func` and `bist`, +0.765 ns in `shift` and `capture` | +0.198 ns in `func` and `bist`, +0.765 ns in `shift` and `capture` |
| hold at the fast corner, every mode | +0.092 ns worst (`shift`), met in every mode at every corner | +0.092 ns worst (`shift`), met in every mode at every corner |
| interface budgets, slew, capacitance, fanout | met; `electrical` 37 of 37, `clocks` 20 of 20, `sdc` 44 of 44, `constrained` 33 of 33; clock slew 95 ps | met; `electrical` 37 of 37, `clocks` 20 of 20, `sdc` 44 of 44, `constrained` 33 of 33; clock slew 95 ps |
| shift clock 50 MHz, four staggered groups | met; the same groups as release 1.1, chains of 395 to 417 flops on the core tree and 423 to 427 on the interface tree | met; the same chains (the ECO uses no flop) |
| core clock insertion at most 3.5 ns, skew at most 0.6 ns (own check; up to 2.1 the late-derated spread, from 2.2 with OCV, see below) | 3.097 ns, 0.584 ns | 3.097 ns, 0.584 ns (skew moved by -0.18 ps, run arrivals-1) |
| static IR drop at most 2% at 1.25 x power (functional; shift) | VDD 0.21%, VSS 0.25% (sign-off `ir`); shift 0.111 / 0.104% (own check) | VDD 0.21%, VSS 0.25% (sign-off `ir`); shift 0.111 / 0.105% (own check) |
| starting utilization at most 52% with spare cells (up to 2.1 on the synthesized netlist; from 2.2 on the netlist that placement starts from, see below) | 50.17% | 50.18% (the base's placement) |
| hold buffers under 10% of cell area | 0.89% | 0.89% |
| GDS with seal ring and fill, DRC and LVS | clean with the main rules and density (591 rules, 1,535 s); the kit's extra rules too (863 rules, 3,414 s, `--only drc` on rel-2.0's GDS); LVS passes (1,449 s) | clean with the main rules and density (591 rules, 2,250 s); the kit's extra rules on the same database in the trial eco21-signoff, clean; LVS passes (1,862 s) |
| line rate at least 99%, cut-through within 9 cycles | 100%, assertion holds | 100%, assertion holds |
| bench, coverage, gate-level runs, mutants | 17 of 17, `gatesim` 24 of 24 with the gates; lines 97.7%, branches 97.6%; mutants 28 of 30 and 18 of 20, survivors 16, 30, 98 and 102 | 17 of 17, `gatesim` 24 of 24; lines 97.7%, branches 97.6%; mutants 28 of 30 and 18 of 20, survivors 16, 30, 98 and 102 |
| equivalence, crossings, structure, faults | pass (the gates proved as enables); 4 of 4 faults | pass, `equiv` and `rtl` against the patched RTL; 6 of 6 faults |
| scan and BIST simulations on the final netlist | pass (scan 16 chains and 6,588 flops; BIST done on the 5,129th rising edge); four-state passes | pass (scan 16 chains and 6,588 flops; BIST done on the 5,129th rising edge); four-state passes |
| sign-off verdict | SIGNOFF PASS, 31 checks with `record`; `--release` bars pass; `make signoff passed` | SIGNOFF PASS, 32 checks with `lock` and `record`; `--release` bars pass; `make signoff passed` |

Release 2.2's release runs against the targets as release 2.2 counts them
(`runs/release_2_2.rst`). Both failed sign-off, so these figures describe
layouts that are not signed off. rel-2.2d carries the three RTL mends and
the flow of a62b551; rel-2.2 carries the first two and had the pad links
that e0d6b15 mends.

| target | rel-2.2d (a62b551) | rel-2.2 (e2325e6) |
| --- | --- | --- |
| starting utilization at most 52%, netlist that placement starts from | 51.97% (`utilization` own check) | 51.97% |
| core skew with OCV at most 0.6 ns, slow corner | 0.388 ns (`clock_tree`, sign-off's parasitics); late-derated spread 0.211 ns | 0.511 ns; 0.330 ns |
| core clock insertion at most 3.5 ns | 3.103 ns | 3.330 ns |
| setup at the slow corner, every mode | +0.116 ns in `func` and `bist`, +0.832 ns in `shift`, +0.851 ns in `capture` | +0.136 ns in `func` and `bist`, +0.505 ns in `shift` and `capture` |
| hold at the fast corner, every mode | +0.071 ns (`func`, `capture`, `bist`) | +0.037 ns (`func`) |
| interface budgets, slew, capacitance, fanout | `electrical` 37 of 37, `clocks` 20 of 20, `sdc` 44 of 44, `constrained` 33 of 33; clock slew 94 ps | met |
| static IR drop at most 2% (functional; shift) | 0.25% worst (`ir` 2 of 2); shift 0.102 / 0.100% (own check) | met |
| core power at the workload at most 45 mW | 38.7 mW | 39.7 mW |
| hold buffers under 10% of cell area | 0.95% (504 cells) | 1.04% (558 cells) |
| cut-through start within cycles 0 to 8 | uplink cycle 8, rooms cycle 7 (`make directed`) | uplink cycle 9 (probe run ct-start-1) |
| DRC and LVS | DRC 0 markers with the main rules and density; LVS 22 of 22 | DRC fails: 5 TM2.b markers at the pad links; LVS 22 of 22 |
| directed runs (rate rule, uplink enable), scan, BIST, four-state | pass | pass |
| bench, gate-level runs, mutants, faults | 17 of 17, `gatesim` 24 of 24; survivors 16, 31, 98 and 102; faults 8 of 9 (one could not run) | 17 of 17, `gatesim` 24 of 24; survivors 16, 31, 98 and 102; faults 8 of 8 |
| sign-off verdict | SIGNOFF FAIL: `faults` and `record` failed, 29 passed | SIGNOFF FAIL: `drc` and `record` failed, 29 passed |

Power at the workload by group, typical corner (mW), from sign-off. The
idle row comes from `make power-idle`, an own testbench that holds the chip
ready without traffic, run on rel-2.0's final database with that run's
typical SPEF (`make power-estimate` on reh-1's identical database gives
81.53 mW at the workload against sign-off's 81.33 mW). It was not run on
release 2.1's database.

| group | release 1.1 | release 2.0 (rel-2.0) | release 2.1 (rel-2.1) | rel-2.2 (failed sign-off) | rel-2.2d (failed sign-off) |
| --- | --- | --- | --- | --- | --- |
| whole chip (`power_mw`) | 114.4 | 81.3 | 81.4 | 86.5 | 85.5 |
| pads (`pad_power_mw`) | 46.9 | 46.9 | 46.9 | 46.9 | 46.9 |
| core, the difference | 67.5 | 34.4 | 34.5 | 39.7 | 38.7 |
| clock network (`clock_power_mw`) | 35.6 | 19.2 | 19.2 | 24.2 | 23.3 |
| flip-flops (`sequential_power_mw`) | 25.8 | 9.7 | 9.6 | 9.7 | 9.8 |
| combinational (`combinational_power_mw`) | 3.6 | 3.1 | 3.1 | 3.2 | 3.1 |
| ten SRAMs (`macro_power_mw`) | 2.5 | 2.5 | 2.5 | 2.5 | 2.5 |
| core when idle (ready, no traffic; `make power-idle`) | 58.8 (placement parasitics) | 24.0; 20.6 on placement parasitics (`runs/idle_power.rst`) | not run | 29.2, clock network 23.2 (run idle-rel22) | not run |

The clock network of rel-2.2 draws 5 mW more than release 2.1's, and
rel-2.2d's 4 mW more. To meet the skew with OCV, the clock stage and the
ECO rounds put 1,934 delay cells ahead of early bottom stages and 1,027
buffers ahead of early leaves in rel-2.2, and 1,741 and 1,183 in rel-2.2d.
How much of the rise those cells take was not broken down.

Release 2.0 has 582 functional gates (1,301 gate cells with their copies)
over 5,329 of the 6,592 flops, on 2,122 leaf buffers, and 322 stage buffers
over the 1,259 flops without an enable. The idle core is about 70% of the
workload's, since the tree above the gates runs on every edge and 22 gates
stay open while idle.

Open items and known weaknesses:

- Release 2.1's clock tree meets its skew limit by 16 ps under release 2.1's
  definition (0.584 ns late-derated spread against 0.6 ns); with OCV its tree
  misses the limit (0.666 ns on trial t1's routed layout at the 2,660 um die).
  The trials of release 2.0 before its rehearsal missed it after routing
  (0.945 ns in flow-1); the groups' branches still spread by up to 0.6 ns
  once routed (`runs/release_2_0.rst`). The 2.1 ECO moved the skew by
  -0.18 ps at the slow corner, but the arrival at 1,028 of the 4,914 sinks
  by over 1 ps and at unpacker 1's word-buffer flops by up to +14.1 ps, from
  the coupling of the new lane wires beside their clock leaves (run
  arrivals-1, `tests/probes/clock_arrivals.sh`). A later ECO in the same
  area could spend the margin that way.
- The ECO's detailed route rerouted 62 nets that the stage did not touch,
  268 in all (sign-off's `nets_rerouted`): 60 signal nets beside the lanes
  and two clock nets, a gate output of unpacker 2's word buffer and a leaf
  of port 3's receive CRC (run routes-1, `tests/probes/eco_routes.py`).
  The stage's aim of rerouting the touched nets alone is not met, and the
  ECO does touch two clock nets, though not by its edit. Holding the clock
  nets' wires FIXED during the route keeps the router off them with the
  same timing and no marker (`tests/probes/eco_fixed_wires.sh clock`, run
  fixed-3p: 60 untouched nets, no clock net); holding every untouched net
  does not converge (run fixed-2). Release 2.1's stage does not hold them,
  since its release run had started; the change belongs in the next ECO.
- At a release of over 10,000 cells sign-off leaves out the kit's extra
  DRC rules. On release 2.1's layout they ran in the sign-off trial
  eco21-signoff, whose ECO database is byte for byte rel-2.1's, and found
  no marker (5,749 s for the DRC with them); on release 2.0's in a run of
  their own on rel-2.0's GDS.
- The 2.1 fix leaves a transmit margin of one cycle of arbitration wait at
  the bound, 0.4 cycles a word: with every read held 8 cycles the patched
  unpacker runs dry again (`runs/tx_margin.rst`). The bound of 7 is the
  round-robin arbiter's.
- The flow repeats byte for byte on this host (runs base-2 and rel-2.1
  rebuilt release 2.0's final database, MD5 `202ce0a2...`, and the ECO
  gave the trial's database, MD5 `7211a7d2...`). No second host was
  available. Release 2.0's flow as tagged did not repeat here: one
  buffer's orientation after `optimize_mirroring` followed the session's
  heap history, and the layout it gave missed hold by 0.026 ns at two SRAM
  data inputs (run base-1-signoff). Running the command in a session of
  its own rests on measurements on one host, not on a guarantee, since
  another build of OpenROAD, Tcl or glibc could lay out the heap
  differently (`runs/release_2_1.rst`).
- 22 gates stay open in the idle window (transmit slot-rate registers, some
  queue manager and tag buffer registers), and the tree above the gates
  runs on every edge, so release 2.0's idle core draws about 70% of the
  workload's (24.0 against 34.4 mW). Those enables could be tightened in
  the RTL.
- The clock-tree lines of v2.0's `make reports` summary count the
  functional gates' clock pins as sinks in place of their flops, and so
  show a core spread of 0.806 ns. The walk is fixed after that tag, and on
  rel-2.0's database it gives 0.584 ns, as the `clock_tree` check does.
- Mutant survivors 16, 30, 98 and 102 remain (`doc/testbench.rst`). 102,
  an add of zero to `RX_DROPS`, is equivalent: reh-1's sign-off proved it,
  rel-2.0's left it undecided and counted it as a survivor, and the probe
  `tests/probes/rx_drops_add_zero.sh` proves it on the register file.
- After a PHY retrains to a higher rate, the port keeps the old rate until
  `RX_RATE` has updated and the settings handshake has brought the new
  value, about 8 `clk_if` cycles after the register changes. A frame that
  started by cut-through before that keeps the old rate to its end, so it
  never leaves faster than the rate its cut-through decision compared. A
  retrain to a lower rate takes effect as soon as the lower-rate frame ends.
  A core reset alone leaves the port's own measured rate while `RX_RATE`
  reads 0, as in release 1.0.

Open for release 2.2:

- The cut-through start's mend (uplink cycle 8, rooms cycle 7 of the
  9-cycle bound) is in `rtl/` and in rel-2.2d's layout, which is not signed
  off. Until a release run signs off a layout with it, the uplink's start in
  cycle 9 of 3c22fad's RTL stays an open miss of release 2.2; the
  signed-off release 2.1 decides in the cycle of the threshold and has no
  such miss.
- Release 2.2 is not signed off. Its last finished release run, rel-2.2d
  of a62b551, failed `faults` (one fault could not run in the project's
  copy) and `record` (core power 2.5% below the recorded figure); both are
  mended in f385477, whose release run rel-2.2e had not ended when this was
  written. Release 2.1
  (347c0c7, tag `v2.1`) stays the signed-off layout, and it lacks the three
  RTL mends of release 2.2 and the targets as release 2.2 counts them.
- The record holds rel-2.2d's figures, so the next release run passes
  `record` only if it gives rel-2.2d's layout again, or one within 2% of
  its figures. The flow repeated byte for byte on release 2.1's host (an
  Intel Xeon) at 8 threads. rel-2.2d ran on another host (an AMD EPYC) at
  14 threads, and run rep-1 on the same host repeated it byte for byte
  through the detailed route (the later stages were not repeated); across
  hosts it is not shown.
- The ECO rounds' `repair_design` and design-rule sweep see no wires on the
  nets that a round creates, so a round can leave a weak driver on a long
  net. The stage `9_3_rules` catches that on the extracted wires after the
  second round; the rounds themselves are unchanged.
- Most of the clock stage and of the ECO rounds' clock balance is the
  timing update that each latency query asks for (1,423 of 1,867 s in the
  clock stage, run prof-cts; 1,432 of 3,250 s in the first ECO round, run
  prof-eco). One update per balance round would take most of it out. The
  flow is left as it is, since rel-2.2d's run of 2 h 43 min fits a working
  session and a change would need a layout of its own.
- Starting utilization has a margin of 0.03%: 51.97% in rel-2.2d.
- The clock network draws 23.3 mW in rel-2.2d against release 2.1's
  19.2 mW, for the delay cells that keep the skew with OCV at 0.388 ns.
- The fault test of the rate mend fails at one spacing of 31: the window in
  which the defect shows at the pins is narrow.
- The floorplan check measures the minimum space between top-metal supply
  shapes that do not touch; a notch inside one piece of metal is found
  only by sign-off's DRC of the final layout.
- At a release of over 10,000 cells sign-off leaves out the kit's extra DRC
  rules, and they were not run on rel-2.2d's GDS.

## Tools

| tool | use |
| --- | --- |
| `signoff` (the machine's sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis with the functional clock gates (`clockgate`) |
| OpenROAD 26Q2 | floorplan to routed database |
| KLayout 0.30 | GDS, fill, own layout checks |
| Verilator 5.046, Icarus 13 | bench, four-state, scan and workload power simulations |
| Z3 4.13 (Debian package `z3`) | release 1.1's ECO patch proof (`make eco-patch`), outside the fresh flow |
| rumur (Debian package) | Murphi models, `make model`, outside CI |

The IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`), with the
OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/ihp-sg13g2`) for
the bond pad and for the standard cells' Liberty, which sign-off reads too.
No kit file is copied into the repository.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the pinout comparison |
| `make synth`, `make synth-size` | synthesis with the functional clock gates (`CLOCK_GATE_MIN`), and the cell count at 6, 8 and 10 banks |
| `make place`, `make grt` | floorplan, grid, scan, placement with the clock leaves and spare cells, global route |
| `make cts`, `make route`, `make eco` | clock trees through the gates, detailed route, the two ECO rounds on the routed database (repair, clock balance on the extracted wires, design rules) and the design-rule stage on the second round's extracted wires |
| `make finish`, `make gds` | fill cells and final views, the GDS with seal ring and fill |
| `make tx-margin` | the directed run at the arbiter's bound on release 2.0's unpacker (rebuilt by a reverse patch) and the present one (in CI and in `make signoff`) |
| `make directed` | the directed runs of the cut-through rate rule, the uplink enable and the cut-through start cycles at the pins (in CI and in `make signoff`); `DIRECTED_RTL=folder` runs them on another RTL |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist with and without supplies, SPEF at maximum and minimum RC and the SDC of each mode in `build/madiun/handoff`, each read back as written |
| `make reports` | timing by mode at both corners, static IR in func and shift, clock insertion and skew by group, from the final database |
| `make pinout-doc`, `make check-pinout` | write `doc/pinout.rst` from the placed database, and compare it (in CI) |
| `make scan-sim`, `make bist-sim`, `make own-checks` | the project's own checks on the final layout, each with a `-faults` target that must see it fail |
| `make model` | the Murphi models of the queue manager (rumur) |
| `make power-estimate POWER_DB=...`, `make power-idle POWER_DB=...` | workload and idle power of a database or netlist, by group, from a gate-level run with a SAIF (`scripts/power`) |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/madiun.toml` with the project's own checks that need nothing from it beside it, then the own checks on its parasitics, the hand-off views and the reports |
| `make signoff SIGNOFF_ARGS=--record`, `SIGNOFF_ARGS=--release` | the same, recording the main figures in `runs/signoff.csv`, or judging the release bars |

`build/` holds every generated file. Keep it as a link to a folder outside
the checkout; each stage reruns only when the content of its inputs changes.
