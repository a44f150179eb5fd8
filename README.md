# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, release 2.2 (release run rel-2.2f, 5592e02)](runs/layout_release_2_2.png)

The routed chip of release 2.2, from the final database of its release run
rel-2.2f at 5592e02 (tag `v2.2`): 95 pads on a 2,660 um die, the eight
512x64 banks two to each core edge with their pins facing the centre, the
two 512x16 RAMs in the middle, and the gated clock trees with the delay
cells that hold the core skew with OCV. Pictures of earlier releases are
`runs/layout_release_2_1.png` (with the ECO's nets alone in
`runs/eco21_nets.png`), `runs/layout_release_2_0.png`,
`runs/layout_release_1_1.png` and `runs/layout_close3.png` (release 1.0).

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the pinout in `doc/pinout.rst`, board and test use in
`doc/integration.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Release

Release 2.2 is commit 5592e02 (tag `v2.2`), signed off. Its release run
rel-2.2f, `make signoff SIGNOFF_ARGS=--release` in a fresh clone of that
one commit with `build/` empty, went in one start from the empty folder to
the end in 5 h 4 min (06:35 to 11:40 UTC on 2026-12-31, back end on 14
threads, on an Intel Xeon host, family 6 model 85) and ended with
`SIGNOFF PASS madiun: 31 passed; not applicable: frozen, rebuilt, levels` and `make signoff passed` (`runs/release_2_2.rst`). To build it
again, clone the repository, check out `v2.2`, link `build/` to an empty
folder and run `make signoff`.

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
  RTL starts every uplink cut-through frame in cycle 9, and release 2.2's
  RTL passes all three (`runs/cut_through_start.rst`), in CI and in the
  release run.
- **Starting utilization as the requirement counts it**: the netlist that
  placement starts from, scan flops, tie cells and spare clusters included.
  The die is 2,660 um, the largest that the outline goal allows, and
  placement shares each tie among up to 8 pins: 51.97% in the release run (limit 52%) (C3).
- **Core skew with OCV**: the own check `clock_tree` takes the later sink
  at the late derate and the earlier at the early derate, with the common
  path removed as sign-off removes it. The clock stage and both ECO rounds
  put delay cells ahead of early bottom stages of the core tree to meet it:
  0.388 ns in the release run (limit 0.6 ns), late-derated spread 0.211 ns (C4).
- A design-rule stage (`9_3_rules`) after the second ECO round strengthens
  every driver over a limit on the round's extracted wires (C7).
- The unpacker change of release 2.1 is part of `rtl/`. The ECO stages of
  releases 1.1 and 2.1 (`flow/eco.mk`, `flow/eco_rtl.mk`,
  `flow/scripts/12_*.tcl`, `13_spare_eco.tcl`, `eco/`) stay in the tree
  outside the build and CI; they run at tag `v2.1` (347c0c7).

Five earlier release runs of release 2.2 (rel-2.2 to rel-2.2e) failed
sign-off or ended with their session; `runs/release_2_2.rst` holds each
with its cause and mend, and `runs/runs.rst` lists them.

Earlier releases, each signed off by its own release run; a tag rebuilds
its layout with `make signoff` in a clone of its own with `build/` empty:

| release | commit, tag | what it is | record |
| --- | --- | --- | --- |
| 2.1 | 347c0c7, `v2.1` | release 2.0's layout with a metal-only ECO on 116 spare cells for the unpacker's transmit margin (T1). Judged with the counts of its time: utilization on the synthesized netlist (50.18%; about 52.8% by release 2.2's count) and skew as the late-derated spread (0.584 ns; 0.666 ns with OCV on its tree at the 2,660 um die, trial t1). It lacks the mends of C1, C2 and C6. | `runs/release_2_1.rst` |
| 2.0 | 3a09aab, `v2.0` | functional clock gating on a new layout from the fresh flow (P1, P2): core power 34.4 mW against release 1.1's 67.5 mW | `runs/release_2_0.rst` |
| 1.1 | 0f05fa4, `v1.1` | release 1.0's layout with a functional ECO for E1 to E5 and 54 spare clusters | `runs/release_1_1.rst` |
| 1.0 | d13fe73, `v1.0` | the first signed-off layout (run close-3) | `runs/release_1_0.rst` |

## Status

Every figure of release 2.2 below comes from its release run rel-2.2f
(`make signoff SIGNOFF_ARGS=--release` in a fresh clone of 5592e02,
`build/` empty, one start; `runs/release_2_2.rst`). `record` passed against
`runs/signoff.csv`, which holds the figures of the earlier release run
rel-2.2d (a62b551, the same RTL and flow). The release 2.1 column is its
release run rel-2.1 at 347c0c7, counted as release 2.1 counted.
`signoff/pending` is empty: it may hold only rows of the locked list, and
the lock has none.

| target (specification) | release 2.2 (release run rel-2.2f, 5592e02) | release 2.1 (release run rel-2.1, 347c0c7) |
| --- | --- | --- |
| starting utilization at most 52%, with spare cells | **51.97%, met** (own check `utilization`, the netlist that placement starts from: cells 624,457 um2, ties 4,812 um2, spare cells 8,230 um2, macros 1,291,438 um2 over a core of 3,711,665 um2) | 50.18% on the synthesized netlist (about 52.8% on the netlist that placement starts from) |
| core clock skew at most 0.6 ns with OCV, slow corner (own check `clock_tree`, sign-off's parasitics) | **0.388 ns, met** (later sink late, earlier sink early, common path removed); late-derated spread 0.211 ns | 0.584 ns as the late-derated spread; not measured with OCV on its layout |
| core clock insertion at most 3.5 ns | 3.103 ns | 3.097 ns |
| setup at the slow corner, every mode (115 MHz, 5% OCV, 0.26 ns) | +0.116 ns in `func` and `bist`, +0.851 ns in `shift` and `capture` (sign-off `slack` 75 of 75) | +0.198 ns in `func` and `bist`, +0.765 ns in `shift` and `capture` |
| hold at the fast corner, every mode | +0.071 ns worst (`func`, `capture`, `bist`), +0.093 ns in `shift`; met in every mode at every corner | +0.092 ns worst (`shift`) |
| interface budgets, slew, capacitance, fanout | met; `electrical` 37 of 37, `clocks` 20 of 20, `sdc` 44 of 44, `constrained` 33 of 33 | met; `electrical` 37 of 37, `clocks` 20 of 20, `sdc` 44 of 44, `constrained` 33 of 33; clock slew 95 ps |
| shift clock 50 MHz, four staggered groups | met; 16 chains of 395 to 426 flops, groups of 1,609 to 1,691 flops (1.9% over the mean at most); `scan_sim` 6,635 flops clean | met; chains of 395 to 417 flops on the core tree and 423 to 427 on the interface tree |
| static IR drop at most 2% at 1.25 x power (functional; shift) | VDD 0.21%, VSS 0.25% (sign-off `ir`); shift 0.102 / 0.100% (own check `shift_ir`) | VDD 0.21%, VSS 0.25%; shift 0.111 / 0.105% |
| core power at the workload at most 45 mW (`core_power_mw`) | 38.7 mW (goal `core_power_mw` passes) | 34.5 mW |
| hold buffers under 10% of cell area | 0.95% (504 cells) | 0.89% |
| cut-through start within cycles 0 to 8 (`make directed`) | uplink cycle 8, rooms cycle 7; 22 uncontended starts (`cut_through_start`) | decides in the cycle of the threshold; `cut_through_start` was not run on it |
| cut-through rate rule, uplink enable (`make directed`) | pass | fail: 13 of 31 retrain spacings; the second `CONTROL` write is never answered |
| no frame runs dry at 400 Mb/s with every read held for the arbiter's bound | no frame runs dry (`make tx-margin` passes) | no frame runs dry, lowest fill 4 entries |
| GDS with seal ring and fill, DRC and LVS | DRC 3 of 3 with the main rules and density, 0 markers (2,373 s); the kit's extra rules not run (sign-off leaves them out at a release of over 10,000 cells); LVS 22 of 22 (2,053 s) | clean with the main rules and density; the kit's extra rules clean in the trial eco21-signoff; LVS passes |
| line rate at least 99%, cut-through within 9 cycles (bench) | 100%, cut-through latency 1,620 ns in the bench | 100%, assertion holds |
| bench, coverage, gate-level runs, mutants | 17 of 17, `gatesim` 24 of 24, `coverage` 3 of 3; `mutants` 2 of 2, survivors 16, 31, 98 and 102 | 17 of 17, `gatesim` 24 of 24; mutants 28 of 30 and 18 of 20, survivors 16, 30, 98 and 102 |
| equivalence, crossings, structure, faults | pass (`equiv` 6 of 6, `rtl` 6 of 6, `crossings` 15 of 15, `structure` 6 of 6); `faults` 9 of 9 | pass; 6 of 6 faults |
| scan and BIST simulations on the final netlist, four-state | pass (16 chains, 6,635 flops; BIST done after 5,130 core cycles); `four_state` passes | pass (16 chains, 6,588 flops; BIST done on the 5,129th rising edge); four-state passes |
| sign-off verdict | SIGNOFF PASS, 31 checks with `lock` and `record` (21 of 21 figures); `--release` bars pass; `make signoff passed` | SIGNOFF PASS, 32 checks; `--release` bars pass; `make signoff passed` |

Power at the workload by group, typical corner (mW), from sign-off. The
idle row comes from `make power-idle`, an own testbench that holds the chip
ready without traffic, run on rel-2.0's final database with that run's
typical SPEF (release 1.1's on placement parasitics); it was not run on the
layouts of releases 2.1 and 2.2.

| group | release 1.1 | release 2.0 (rel-2.0) | release 2.1 (rel-2.1) | release 2.2 (rel-2.2f) |
| --- | --- | --- | --- | --- |
| whole chip (`power_mw`) | 114.4 | 81.3 | 81.4 | 85.5 |
| pads (`pad_power_mw`) | 46.9 | 46.9 | 46.9 | 46.9 |
| core, the difference | 67.5 | 34.4 | 34.5 | 38.7 |
| clock network (`clock_power_mw`) | 35.6 | 19.2 | 19.2 | 23.3 |
| flip-flops (`sequential_power_mw`) | 25.8 | 9.7 | 9.6 | 9.8 |
| combinational (`combinational_power_mw`) | 3.6 | 3.1 | 3.1 | 3.1 |
| ten SRAMs (`macro_power_mw`) | 2.5 | 2.5 | 2.5 | 2.5 |
| core when idle (ready, no traffic; `make power-idle`) | 58.8 (placement parasitics) | 24.0 (`runs/idle_power.rst`) | not run | not run |

The clock network of release 2.2 draws about 4 mW more than release 2.1's.
To meet the skew with OCV, the clock stage and the ECO rounds put 1,741
delay cells ahead of early bottom stages and 1,183 buffers ahead of early
leaves. How much of the rise those cells take was not broken down.

Release 2.2's netlist has 598 clock gates (`sg13g2_slgcp_1`) and 6,639 flops
from synthesis. Above the gates the tree runs on every edge; in release
2.0 that made the idle core draw about 70% of the workload's.

Open items and known weaknesses:

- Starting utilization has a margin of 0.03%: 51.97% against 52%.
  The die is at the outline goal's limit, so any growth of the logic needs
  area taken elsewhere.
- The clock network draws 23.3 mW against release 2.1's 19.2 mW, for the
  delay cells that keep the skew with OCV at 0.388 ns.
- The ECO rounds' `repair_design` and design-rule sweep see no wires on the
  nets that a round creates, so a round can leave a weak driver on a long
  net. The stage `9_3_rules` catches that on the extracted wires after the
  second round; the rounds themselves are unchanged.
- Most of the clock stage and of the ECO rounds' clock balance is the
  timing update that each latency query asks for (1,423 of 1,867 s in the
  clock stage, run prof-cts; 1,432 of 3,250 s in the first ECO round, run
  prof-eco). One update per balance round would take most of it out. The
  flow is left as it is, since a change needs a layout of its own.
- The fault test of the rate mend fails at one spacing of 31: the window in
  which the defect shows at the pins is narrow.
- The floorplan check measures the minimum space between top-metal supply
  shapes that do not touch; a notch inside one piece of metal is found
  only by sign-off's DRC of the final layout.
- At a release of over 10,000 cells sign-off leaves out the kit's extra
  DRC rules, and they were not run on release 2.2's GDS. They last ran on
  rel-2.2's GDS (run drc-extra-rel22c), before the pad links were mended,
  and found only the five TM2.b markers that the main rules found too.
- The flow repeats across two hosts: rel-2.2d (an AMD EPYC host) and
  the release run rel-2.2f (an Intel Xeon host), both on 14 threads, gave
  the same databases at synthesis, placement, the clock stage, global and
  detailed route (same MD5), the same counts in every later stage, and the
  same sign-off figures and layout picture (byte for byte). The final
  databases' MD5 were not compared, since rel-2.2d's was not kept. Another
  thread count was not tried.
- The 2.1 change leaves a transmit margin of one cycle of arbitration wait
  at the bound, 0.4 cycles a word: with every read held 8 cycles the
  unpacker runs dry again (`runs/tx_margin.rst`). The bound of 7 is the
  round-robin arbiter's.
- In release 2.0, 22 gates stayed open in the idle window (transmit
  slot-rate registers, some queue manager and tag buffer registers), and
  the tree above the gates runs on every edge, so the idle core drew about
  70% of the workload's power. Those enables could be tightened in the
  RTL. Idle power was not measured on release 2.2.
- Mutant survivors 16, 31, 98 and 102 remain (`doc/testbench.rst`). 102, an add of zero
  to `RX_DROPS`, is equivalent: the probe `tests/probes/rx_drops_add_zero.sh`
  proves it on the register file.
- After a PHY retrains to a higher rate, the port keeps the old rate until
  `RX_RATE` has updated and the settings handshake has brought the new
  value, about 8 `clk_if` cycles after the register changes. A frame that
  started by cut-through before that keeps the old rate to its end, so it
  never leaves faster than the rate its cut-through decision compared. A
  retrain to a lower rate takes effect as soon as the lower-rate frame ends.
  A core reset alone leaves the port's own measured rate while `RX_RATE`
  reads 0, as in release 1.0.
- The metal-only ECO stage of release 2.1 (`flow/scripts/13_spare_eco.tcl`,
  run at `v2.1`) rerouted 62 nets that it did not touch, two clock nets
  among them (`runs/release_2_1.rst`); holding the clock nets' wires FIXED
  keeps the router off them (run fixed-3p). That stage is not part of
  release 2.2's flow.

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
