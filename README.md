# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, release 1.0 (run close-3)](runs/layout_close3.png)

The routed chip of release 1.0 (run close-3): 95 pads on a 2,640 um die,
the eight 512x64 banks two to each core edge with their pins facing the
centre, the two 512x16 RAMs in the middle, and the standard cells. The
layout with the release 1.1 ECO of run eco-2 is in
`runs/layout_release_1_1.png`.

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the pinout in `doc/pinout.rst`, board and test use in
`doc/integration.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Release

Release 1.1 is not signed off yet. Its candidate is commit ddf4e7b:
release 1.0's routed layout with a functional ECO that fixes five defects
of release 1.0's RTL (E1 to E5 below), and with 54 clusters of spare cells
for later fixes in metal only. No cell of release 1.0 moves. The release
run of that commit, `make signoff SIGNOFF_ARGS=--release` in a fresh clone,
finished its first ECO stage clean (0 routing markers, no antenna
violation, no start cell moved), but the repair stage started at -4.63 ns
of setup (flow figure) and its first round reached only -2.77 ns, so the
run was stopped there. It has given no sign-off verdict, so release 1.1 is
not signed off, and no tag `v1.1` is set. The cause and the next step are
in `runs/release_1_1.rst` (Release run).

What changed since release 1.0:

- E1: a refusal in the cycle of a packer's first word load left that word
  loaded, and the next admitted frame left one word long with a good FCS.
- E2: `TX_FRAMES` and `TX_ERRORS` counted the unpacker's end entries, not
  frames at the pins.
- E3: an enable change was not taken while the room or uplink had a
  backlog.
- E4: an interface reset alone cleared the measured rate on the interface
  side only, so the port sent at `RATE` while `RX_RATE` kept the old rate.
- E5: `RATE` and `THRESHOLD` writes with bits above the field were clamped
  instead of those bits being ignored.

Each case, its fix and the bench step that fails at `v1.0` and passes now
are in `doc/design_review.rst` (Release 1.0 read-through) and
`runs/eco_tests.rst`. The ECO stage (`flow/eco.mk`, `flow/scripts/12_*`)
rebuilds release 1.0's layout from its commit, derives the netlist change
from the resynthesized RTL, places only new cells, reroutes the touched
nets (the router also moves some neighbouring wires) and repairs inside the
patch (`runs/release_1_1.rst`). The
spare cells and the steps of a metal-only change are in
`doc/integration.rst` (Spare cells).

Release 1.0 is commit d13fe73 (tag `v1.0`), signed off with
`make signoff SIGNOFF_ARGS=--release` on run close-3's layout
(`runs/release_1_0.rst`). E1 to E5 are open in release 1.0. `make base`
rebuilds its layout from that commit, as release 1.1's first step does.

## Status

Release 1.0 is signed off (run close-3, `runs/release_1_0.rst`). Release
1.1 is open: the ECO stage is built and its earlier layout (run eco-2)
passed sign-off's timing, structure and frozen checks but failed
equivalence on 96 registers. The present method, which finds the changed
registers by proof, gives a patch whose netlist passes sign-off's
equivalence, RTL, structure and crossings checks when applied by
connectivity alone (run eco-3n); no layout with it has been judged. The
figures below are release 1.0's, from run close-3 (flow of commit c51e306,
recorded at 0122178, sign-off command 1.6d), unless a row names another run.

The release run of ddf4e7b ran in a fresh clone with an empty build folder,
where `make base` first rebuilt release 1.0's layout (70 minutes, every
database byte for byte equal to release 1.0's). `make signoff
SIGNOFF_ARGS=--release` then found that base up to date and went on to
synthesis, the proof and patch and the first ECO stage, and was stopped in
the repair stage at -2.77 ns (`runs/release_1_1.rst`). `signoff/pending` is empty, since
no sign-off verdict of the release 1.1 layout exists yet to list.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 115 MHz, setup at the slow corner with 5% OCV and 0.26 ns uncertainty, every mode | +0.181 ns in `func` and `bist`, +0.717 ns in `shift` and `capture` | close-3, sign-off |
| hold at the fast corner, every mode | +0.118 ns worst, met in every mode at every corner | close-3, sign-off |
| interface clock 50 MHz, port budgets at the pins | met; sign-off `clocks`, `sdc`, `constrained` and `exceptions` pass | close-3, sign-off |
| slew, capacitance and fanout | met at every corner (`electrical` passes) | close-3, sign-off |
| shift clock 50 MHz, four staggered groups | setup and hold met in `shift`; groups of 1,668 / 1,632 / 1,622 / 1,652 scan flops; scan shift simulation passes on the final netlist | close-3 |
| core clock insertion at most 3.5 ns, skew at most 0.6 ns | insertion 2.707 ns latest (slow); skew 0.447 ns at slow, 0.317 ns typical, 0.238 ns fast | close-3, own check |
| clock pin slew at most 150 ps at the typical corner | 63 ps worst | close-3, sign-off |
| hold buffers under 10% of cell area | 0.95% (536 cells) | close-3, own check |
| static IR drop at most 2% at 1.25 x workload power | sign-off `ir` passes at the workload's 114.4 mW (0.38% at the workload) | close-3, sign-off |
| static IR drop in shift at 1.25 x shift power | VDD 0.100%, VSS 0.103% at 15.9 mW x 1.25 | close-3, own check |
| starting utilization at most 52% | 51.57% on the 2,640 um die (the locked outline) | close-3, own check |
| Metal1 to TopMetal2, TopMetal2 wide-line spacing | routing on Metal2 to TopMetal2; 0 spacing faults | close-3, own check |
| GDS with seal ring and fill, DRC and LVS | DRC clean with the kit's deck (density included), LVS passes | close-3, sign-off |
| four-state simulation after reset | passes on the synthesized and final netlists | close-3, own check |
| BIST simulation on the final netlist | passes: done after 5,130 core cycles, no macro fails | close-3, own check |
| line rate at least 99% (sustained workload) | 100.00% | close-3 (release 1.0), sign-off bench |
| cut-through word within 9 core cycles | RTL assertion, no failure in any bench run | close-3 (release 1.0), sign-off bench |
| bench, coverage, mutants | release 1.1 RTL (ddf4e7b): every run passes; lines 97.7%, branches 97.6%; mutants 28 of 30 and 19 of 20 caught, survivors 16, 30 and 98 | CI dry run at ddf4e7b (`--only lock,design,bench,coverage,mutants`) |
| equivalence, crossings, structure, faults special to the chip | pass; 4 of 4 planted faults caught | close-3, sign-off |
| hand-off views | 13 views written and read back | close-3, `make handoff` |
| release 1.1 ECO: setup and hold at sign-off (layout of run eco-2) | setup +0.140 ns, hold +0.081 ns, every mode and corner | eco-2, `signoff --only timing` |
| release 1.1 ECO: equivalence with the resynthesized RTL | fails on 96 registers in eco-2; the patch of ddf4e7b by connectivity alone passes `equiv`, `rtl`, `structure` and `crossings` | eco-2, eco-3n |
| release 1.1 ECO: frozen placement, pins, pin order and outline | passes in eco-2: 1,789 cells added, 815 removed, 11 resized, 0 moved, 3,768 nets rerouted | eco-2 |
| release 1.1 starting utilization with spare cells at most 52% | 51.62% for the new netlist's cells and macros, 51.84% with the 8,230 um2 of spare cells | floorplan of ddf4e7b's netlist, `make floorplan` |

Open items and known weaknesses:

- The base of the release run was built by `make base` in the same clone
  at commit 2635d85, before `make signoff` ran at ddf4e7b. Its recipe and
  its input, release 1.0's sources, are the same at both commits, and make
  rebuilt nothing of it. So the release's base was not built at the
  release commit itself.
- Repair inside the patch could only buffer the patch's nets and size its
  own cells at first. It stalled at -0.61 ns (flow) until start cells on
  the patch's nets were allowed a larger size where it fits in place (11
  such cells in run eco-2).
- The router also moved wires of neighbouring nets: sign-off counted 3,768
  rerouted nets in run eco-2, against about 2,300 that the ECO touched.
- The flow's own slew bound of 0.75 ns is missed on a few of the patch's
  nets (18 in run eco-2). Sign-off judges the kit's limits, which they
  meet.
- The proof that names the changed registers takes about 15 minutes on one
  thread, most of the patch stage.
- The spare flops' clocks are tied low with their other inputs, so a fix
  that uses one must also give it a leaf of its group's tree and a place
  in a chain (`doc/integration.rst`).
- After a PHY retrains to a higher rate, the old `RX_RATE` caps the port's
  rate until the register updates (the bench allows 100 cycles). A core
  reset alone leaves the port's own measured rate while `RX_RATE` reads 0,
  as in release 1.0, which only makes the port slower than the queue
  manager assumes.
- Mutants on the release 1.1 RTL (CI dry run at ddf4e7b): 28 of 30 and 19
  of 20 caught. The three survivors are survivors: 16 (room 3's drop
  toggle without its reset), 30 (a condition of room 3's unpacker link
  queue) and 98 (port 3's settings handshake). No bench step reaches them,
  for the reasons in `doc/testbench.rst`. In release 1.0's records the
  README had called the other three proved equivalent; a clean run of
  18a56e6 listed four survivors (13, 30, 97 and 101) and proved none.
- From release 1.0: detailed routing starts about 0.45 ns behind global
  routing on the long write path of a fresh run; the flow reads the kit's
  standard-cell Liberty and sign-off the platform's copy, so the flow's
  setup figure is the lower one; the benches at 6 and 10 banks see no
  mutant.

## Tools

| tool | use |
| --- | --- |
| `signoff` (the machine's sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis, and the proof that names the registers an ECO changes |
| OpenROAD 26Q2 | floorplan to routed database |
| KLayout 0.30 | GDS, fill, own layout checks |
| Verilator 5.046, Icarus 13 | bench, four-state and scan simulations |
| Z3 4.13 (Debian package `z3`) | proves each net that an ECO patch reuses from the start layout, in `make eco-patch` |
| rumur (Debian package) | Murphi models, `make model`, outside CI |

The IHP SG13G2 kit is read where it is installed (`$PDK_ROOT`), with the
OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/ihp-sg13g2`) for
the bond pad. No kit file is copied into the repository.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan check, and the pinout comparison |
| `make synth`, `make synth-size` | synthesis, and the cell count at 6, 8 and 10 banks |
| `make place`, `make grt` | floorplan, grid, scan, placement, global route |
| `make base` | release 1.0's layout, rebuilt from its commit d13fe73 in `build/base` by that commit's own makefiles |
| `make eco-patch` | the netlist change from release 1.0's layout to the resynthesized RTL, as a patch script and a readable report (`build/madiun/reports/12_patch.rpt`) |
| `make finish`, `make gds` | the ECO on release 1.0's layout (patch, spare cells, placement of new cells, routing of touched nets, repair inside the patch), fill cells and final views, the GDS with seal ring and fill |
| `make gds LAYOUT_SOURCE=flow` | a fresh run of every stage instead: clock trees, detailed route and the two ECO rounds of the flow (`make cts`, `make route`, `make eco`) |
| `make eco-netlist-check` | sign-off's `equiv`, `rtl`, `structure` and `crossings` on the patch alone, applied to release 1.0's database by connectivity |
| `make eco-frozen` | compare `signoff/madiun_eco.toml`, sign-off's list of the cells that the ECO removed, with the one that the run writes (`make eco-frozen-update` renews it) |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist with and without supplies, SPEF at maximum and minimum RC and the SDC of each mode in `build/madiun/handoff`, each read back as written |
| `make reports` | timing by mode at both corners, static IR in func and shift, clock insertion and skew by group, from the final database |
| `make pinout-doc`, `make check-pinout` | write `doc/pinout.rst` from the placed database, and compare it (in CI) |
| `make scan-sim`, `make bist-sim`, `make own-checks` | the project's own checks on the final layout, each with a `-faults` target that must see it fail |
| `make model` | the Murphi models of the queue manager (rumur) |
| `make signoff` | every stage from a clean checkout to GDS (release 1.0's layout, then the ECO), the frozen list's comparison, then `signoff run signoff/madiun.toml`, the project's own checks, the hand-off views and the reports |
| `make signoff SIGNOFF_ARGS=--record`, `SIGNOFF_ARGS=--release` | the same, recording the main figures in `runs/signoff.csv`, or judging the release bars |

`build/` holds every generated file. Keep it as a link to a folder outside
the checkout; each stage reruns only when the content of its inputs changes.
