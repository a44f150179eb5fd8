# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, run close-3](runs/layout_close3.png)

The routed chip (run close-3): 95 pads on a 2,640 um die, the eight 512x64
banks two to each core edge with their pins facing the centre, the two
512x16 RAMs in the middle, and the standard cells.

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the pinout in `doc/pinout.rst`, board and test use in
`doc/integration.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Release

Release 1.0 is commit d13fe73 (tag `v1.0`). At that commit
`make signoff SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** with the
release bars (`signoff run signoff/madiun.toml --release`: 31 checks
passed, nothing open, figures within 2% of `runs/signoff.csv`) and every
own check passing, on run close-3's layout (`runs/release_1_0.rst`). The
release run reused close-3's build folder. `make gds` at `v1.0` from an
empty build folder then gave every stage's database byte for byte, and the
GDS equal in every record but its dates (66 minutes); sign-off was not run
again on that copy.

## Status

The chip is signed off. Run close-3 gives **SIGNOFF PASS** for `madiun`
in every mode at every corner (30 checks, DRC and LVS clean), and every
own check of the project passes on the same layout, the core clock skew
included (0.447 ns against 0.6 ns). `signoff/pending` is empty.

RTL freeze is declared on the RTL of commit f621311. One change followed,
for a reason from a failing review case: a port's drop counter now counts
same-cycle drops from the port interface and from the queue manager
separately (commit 80cffe7), and bench, equivalence and mutants were rerun
on it.

Figures come from run close-3 (sign-off command version 1.6d), recorded in
`runs/closure.rst` and `runs/reports_close3.rst`. Every stage of run close-3
carries the stamp of commit c51e306's flow scripts: synthesis is close-2's
(its inputs have not changed), floorplan to placement ran again and gave
close-2's placed database byte for byte, and the tree stage to the GDS ran
in a clone of c51e306. `make signoff SIGNOFF_ARGS=--record` then ran at
commit 0122178, whose flow is the same, and rebuilt nothing. The commits since change only
documents, run records and `runs/signoff.csv`, so sign-off judged the
current RTL, bench and constraints.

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
| line rate at least 99% (sustained workload) | 100.00% | close-3, sign-off bench |
| cut-through word within 9 core cycles | RTL assertion, no failure in any bench run | close-3, sign-off bench |
| bench, coverage, mutants | every run passes on RTL and on both netlists; lines 97.7%, branches 97.6%; mutants 28 of 30 and 19 of 20 caught, the other three proved equivalent by the sign-off command | close-3, sign-off |
| equivalence, crossings, structure, faults special to the chip | pass; 4 of 4 planted faults caught | close-3, sign-off |
| hand-off views | 13 views written and read back | close-3, `make handoff` |

What is closed in run close-3: the core clock skew (0.680 ns in close-2).
The tree builder had hung the BIST controller's leaves from buffers on the
far side of the descriptor RAM, and left registers on upper tree nets a
buffer stage early; the tree stage now gives leaves behind a macro a
branch of their own and moves such registers to leaves
(`doc/clocking.rst`, `runs/closure.rst`).

Known weaknesses, none of them a missed target:

- Detailed routing still starts about 0.45 ns behind global routing on the
  long write path (0.70 ns in close-2), which the two ECO rounds close;
  the first ECO round repairs on nets that have no parasitics yet and
  ended at -0.367 ns before the second brought +0.089 ns (flow figures).
  The global-route estimate keeps the platform's 2 ohm cuts, and how much
  of the step they explain has not been measured.
- The flow reads the kit's standard-cell Liberty and sign-off the
  platform's copy, so the flow's setup figure is the lower one (+0.089 ns
  against sign-off's +0.181 ns in close-3).
- The tree stage sets the delay of its new branches on placement
  estimates; group 2's one-leaf branch came out 0.21 ns early once routed,
  and gives the earliest core sinks.
- Three mutants are not caught by the bench: room 3's drop toggle
  without its reset, a link queue condition in room 3's unpacker, and port
  3's settings handshake with its acknowledge set by the interface reset
  (a one-cycle delay of settings; a bound that tight would depend on the
  synchronizers' phases). Sign-off's prover shows all three equivalent in
  run close-3. In the earlier run bench-5 it did not prove the handshake
  mutant and left mutant 101 undecided (`doc/testbench.rst`).
- Two benches at 6 and 10 banks run the longest frames into a nearly full
  buffer, but no mutant is tried on them (the mutated top is the 8-bank
  one).

## Tools

| tool | use |
| --- | --- |
| `signoff` (the machine's sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2 | floorplan to routed database |
| KLayout 0.30 | GDS, fill, own layout checks |
| Verilator 5.046, Icarus 13 | bench, four-state and scan simulations |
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
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, detailed route, the two ECO rounds on the routed database, fill cells and final views, the GDS with seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist with and without supplies, SPEF at maximum and minimum RC and the SDC of each mode in `build/madiun/handoff`, each read back as written |
| `make reports` | timing by mode at both corners, static IR in func and shift, clock insertion and skew by group, from the final database |
| `make pinout-doc`, `make check-pinout` | write `doc/pinout.rst` from the placed database, and compare it (in CI) |
| `make scan-sim`, `make bist-sim`, `make own-checks` | the project's own checks on the final layout, each with a `-faults` target that must see it fail |
| `make model` | the Murphi models of the queue manager (rumur) |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/madiun.toml`, the project's own checks, the hand-off views and the reports |
| `make signoff SIGNOFF_ARGS=--record`, `SIGNOFF_ARGS=--release` | the same, recording the main figures in `runs/signoff.csv`, or judging the release bars |

`build/` holds every generated file. Keep it as a link to a folder outside
the checkout; each stage reruns only when the content of its inputs changes.
