# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, release 1.1 (release run of d0eb414)](runs/layout_release_1_1.png)

The routed chip of release 1.1: release 1.0's layout (95 pads on a 2,640 um
die, the eight 512x64 banks two to each core edge with their pins facing the
centre, the two 512x16 RAMs in the middle) with the ECO of release 1.1 and
its spare cells, from the release run's final database at d0eb414. Release
1.0's own picture is `runs/layout_close3.png`.

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the pinout in `doc/pinout.rst`, board and test use in
`doc/integration.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Release

Release 1.1 is commit 0f05fa4 (tag `v1.1`), signed off: its release run,
`make signoff SIGNOFF_ARGS=--release` in a fresh clone, ended with
`SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels` and
`make signoff passed` (own checks, hand-off views and reports included).
It is release 1.0's routed layout with a functional ECO that fixes five
defects of release 1.0's RTL (E1 to E5 below), and with 54 clusters of
spare cells for later fixes in metal only. No cell of release 1.0 moves.
The release run went in several starts in one clone, each redoing only
what its commit changed (`runs/release_1_1.rst`, Release run and Verdict).
The figures below come from its sign-off; later commits change only
records and documents.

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
- 54 spare clusters (two NAND2, two NOR2, two inverters, a mux, a buf_8 and
  a scan flop with reset each, inputs tied, outputs open; 8,230 um2).

Each case, its fix and the bench step that fails at `v1.0` and passes now
are in `doc/design_review.rst` (Release 1.0 read-through) and
`runs/eco_tests.rst`. The ECO stage (`flow/eco.mk`, `flow/scripts/12_*`)
rebuilds release 1.0's layout from its commit, derives the netlist change
from the resynthesized RTL (a Yosys proof names the changed registers, and
Z3 proves every net that the patch reuses from the layout), places only new
cells, balances the scan chains, reroutes the touched nets, repairs inside
the patch's cones, and gives a macro input that still misses its own slew
limit a buffer of its own (`runs/release_1_1.rst`). The spare cells and the
steps of a metal-only change are in `doc/integration.rst` (Spare cells).

Release 1.0 is commit d13fe73 (tag `v1.0`), signed off with
`make signoff SIGNOFF_ARGS=--release` on run close-3's layout
(`runs/release_1_0.rst`). E1 to E5 are open in release 1.0. `make base`
rebuilds its layout from that commit, as release 1.1's first step does.

## Status

Release 1.1 is signed off. The figures below are release 1.1's, from the
release run's sign-off (layout built at d0eb414, verdict at 0f05fa4,
sign-off command 1.6d), unless a row names another run. Release 1.0's
figures are in `runs/release_1_0.rst`. `signoff/pending` is empty.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 115 MHz, setup at the slow corner with 5% OCV and 0.26 ns uncertainty, every mode | +0.172 ns in `func` and `bist`, +0.422 ns in `shift` and `capture` | release run, sign-off |
| hold at the fast corner, every mode | +0.084 ns worst (`shift`), met in every mode at every corner | release run, sign-off |
| interface clock 50 MHz, port budgets at the pins | met; sign-off `clocks`, `sdc`, `constrained` and `exceptions` pass | release run, sign-off |
| slew, capacitance and fanout | met at every corner (`electrical` 37 of 37) | release run, sign-off |
| shift clock 50 MHz, four staggered groups | setup and hold met in `shift`; groups of 1,677 / 1,643 / 1,609 / 1,659 scan flops, core chains within one flop in each group; scan shift simulation passes on the final netlist | release run, sign-off and own checks |
| clock pin slew at most 150 ps at the typical corner | 50 ps worst | release run, sign-off |
| core clock insertion at most 3.5 ns, skew at most 0.6 ns | insertion 2.693 ns latest, skew 0.415 ns at the slow corner | release run, own check |
| static IR drop at most 2% at 1.25 x workload power | sign-off `ir` passes: VDD 0.342%, VSS 0.386% at the workload's 114.4 mW | release run, sign-off |
| starting utilization at most 52% | 51.62% for the new netlist's cells and macros, 51.84% with the 8,230 um2 of spare cells | release run, own check |
| GDS with seal ring and fill, DRC and LVS | DRC clean with the kit's deck (density included; the extra rules are left out at a release of over 10,000 cells), LVS passes | release run, sign-off |
| line rate at least 99% (sustained workload) | 100.00% | release run, sign-off bench |
| cut-through word within 9 core cycles | RTL assertion, no failure in any bench run | release run, sign-off bench |
| bench, coverage, mutants | 17 of 17 bench items; lines 97.7%, branches 97.6%; mutants 28 of 30 and 19 of 20 caught, survivors 16, 30 and 98 | release run, sign-off; CI dry run at 0c86108 |
| equivalence, crossings, structure, faults special to the chip | pass; 4 of 4 planted faults caught | release run, sign-off |
| ECO: frozen placement, pins, pin order and outline against release 1.0 | pass: 2,390 cells added, 1,154 removed, 12 resized, 0 moved, 5,336 nets rerouted | release run, sign-off |
| ECO: patch | 44 registers added, 30 removed, 1,466 cells added, 1,154 removed; 1,261 reused nets proved by Z3, 235 candidates refuted | release run, `make eco-patch` |
| ECO: setup before and after (flow figures, slow corner) | -0.868 ns after placing the patch, +0.029 ns after repair, +0.040 ns after the last fix | release run, `12_2_eco`, `12_3_eco` |

Open items and known weaknesses:

- The release run was not one start at one commit. Its base was built by
  `make base` at 5ea9129, and `make signoff` started at 5dc2a6e, 0c86108
  and d0eb414 in turn, then ran again at the commit of the verdict. make
  redid only the stages whose inputs' content had changed, and each
  restart's databases equal those of the runs that tried the change
  (`runs/release_1_1.rst`), but no single start went from an empty build
  folder to the verdict.
- The release run's sign-off at d0eb414 found `lock` not applicable: the
  clone lay outside the folder that holds the lock. A link beside the clone
  was made before the start at 0f05fa4, whose sign-off passed `lock`.
- The router moves wires of nets that the ECO did not touch: sign-off
  counted 5,336 rerouted nets against the 3,054 that `12_1_eco` routed. One
  of them, the BIST address bit 5 of the queue manager's RAMs, then missed
  the RAMs' own slew limit, which stage `12_3_eco` mends with a buffer.
- Repair may now change release 1.0's cells on the paths that miss setup
  (sized in place, or buffered): 12 start cells kept a larger size.
- The flow's own slew bound of 0.75 ns is missed on 35 pins of the patch's
  nets after repair. Sign-off judges the kit's limits, which they meet.
- Setup repair in `12_2_eco` runs after slew repair, so the nets that slew
  repair just changed read too well until the next round's extraction
  (OpenROAD stopped with EST-0104 when placement estimates lay under the
  extraction, runs eco-7 to eco-9). The margin of 0.15 ns and three rounds
  closed it here.
- New registers of the transmit event synchronizers hang on leaves up to
  328 um away, where the nearer leaves already had eight sinks.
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
- Mutants on the release 1.1 RTL (release run's sign-off at d0eb414, and
  CI dry runs): 28 of 30 and 19 of 20 caught, with 7, 19 and 102 proved
  equivalent by sign-off and 3 set aside. The three survivors are survivors: 16 (room 3's drop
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
