# Madiun-SW

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, built as its own chip in IHP SG13G2. Three room ports connect to
adaptive-rate POF PHYs (100 to 400 Mb/s) and one uplink port to the gateway
SoC, all on byte-wide interfaces at 50 MHz. Frames are stored once in a shared
buffer of eight 512x64 SRAM banks and forwarded by tag, with cut-through where
the rates allow. The core runs at 115 MHz. The chip has a 95-pad ring,
staggered-shift scan in four groups and March C- BIST on its ten SRAMs.

![Routed chip, run final-3](runs/layout_final.png)

The routed chip (run final-3): 95 pads on a 2,640 um die, the eight 512x64
banks two to each core edge with their pins facing the centre, the two
512x16 RAMs in the middle, and the standard cells.

The specification is in `doc/` (start at `doc/index.rst`): the design and its
budgets in `doc/spec.rst`, everything at the pins and registers in
`doc/interface.rst`, the unit notes in `doc/units/`, the floorplan in
`doc/floorplan.rst` and the review table in `doc/design_review.rst`.

## Status

The design is **not signed off**. RTL freeze is declared on the RTL of
commit f621311 (`rtl/` has not changed since): the bench covers 97.3% of
its lines and branches and catches 27 of 30 and 19 of 20 mutants, and CI
measures coverage from here on. A later RTL change needs a reason from a
report, a review or a failing test. The whole flow runs from synthesis to a GDS with seal ring and fill, and the
sign-off command has judged it in every mode (run final-3 below). Every
check that misses stands in `signoff/pending` with its figure and cause.

Figures come from run final-3 (sign-off command version 1.6d), recorded in
`runs/final_runs.rst`, unless the row names another run. Its stages up to
detailed routing ran with the scripts between commits 091fe67 and eb206b6
(pad links in strips, not yet on the grid); its ECO rounds, finish and GDS
ran with the scripts of eb206b6. RTL, bench and constraints are those of the
current commit.

| target (specification) | measured | run |
| --- | --- | --- |
| core clock 115 MHz, setup at the slow corner with 5% OCV and 0.26 ns uncertainty, every mode | -0.030 ns in `func` and `bist` on two endpoints, met in `shift` and `capture` | final-3, sign-off |
| hold at the fast corner, every mode | met in every mode at every corner | final-3, sign-off |
| interface clock 50 MHz, port budgets at the pins | met; sign-off `clocks`, `sdc`, `constrained` and `exceptions` pass | final-3, sign-off |
| shift clock 50 MHz, four staggered groups | setup and hold met in `shift`; groups of 1,668 / 1,632 / 1,622 / 1,652 scan flops; scan shift simulation passes on the final netlist | final-3 |
| core clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.07 ns latest, 0.71 ns skew (slow, flow's extraction); 0.36 ns skew right after the tree; the own check crashed on the final SPEF | final-3, flow report |
| hold buffers under 10% of cell area | 0.86% (481 cells) | final-3, own check |
| static IR drop at most 2% at 1.25 x workload power | sign-off `ir` passes at the workload's 113.4 mW against its 1.6% bar | final-3, sign-off |
| static IR drop in shift at 1.25 x shift power | VDD 0.19%, VSS 0.21% at 15.8 mW x 1.25 | final-3, own check |
| starting utilization at most 52% | 51.56% on the 2,640 um die (52% side of the measured area: 2,630 um) | final-3, own check |
| Metal1 to TopMetal2, TopMetal2 wide-line spacing | routing on Metal2 to TopMetal2; 0 spacing faults on the GDS | final-3 |
| GDS with seal ring and fill, DRC and LVS | DRC: only the ten supply pad links fail (off-grid TopVia2 and TopMetal2, TV2 width and space), fixed in eb206b6 and not yet rerun; every density, well, cell and other metal rule passes; LVS passes | final-3, sign-off |
| BIST simulation on the final netlist | passes: done after 5,130 core cycles, no macro fails | final-3, own check |
| line rate at least 99% (sustained workload) | 100.00% | final-3, sign-off bench |
| cut-through word within 9 core cycles | RTL assertion, no failure in any bench run | final-3, sign-off bench |
| bench, coverage, mutants | 12 of 12 runs pass on RTL and on the final netlist; lines 97.3%, branches 97.3%; mutants 27 of 30 and 19 of 20 | final-3, sign-off |
| equivalence, crossings, structure | pass | final-3, sign-off |

What is open, in order (each stands in `signoff/pending`):

- Setup: two endpoints 30 ps short on the longest write path, from room 1's
  packer across the core to bank 3. The flow's nominal extraction reads
  +0.265 ns there; a third ECO round with the slow corner's RC, or a
  register stage in the write path's select, are the next steps.
- Core clock skew over 0.6 ns after the ECO rounds, from one branch of
  group 1, and the own clock-tree check, which crashed on the final SPEF.
- Slew at the link RAM's BIST address pins and one repair buffer's load.
- The supply pad links of run final-3 predate the grid fix of commit
  eb206b6, so that run's GDS carries off-grid TopVia2. A run of the
  committed flow has not been judged yet.
- The four-state simulation: Icarus cannot elaborate the complete RTL.
- Four mutants survive, each with the reason no test at the pins reaches
  it (see `doc/testbench.rst`).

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
| `make ci` | the test command, run by `.ci/run` on every landing: sign-off lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make synth-size` | synthesis, and the cell count at 6, 8 and 10 banks |
| `make place`, `make grt` | floorplan, grid, scan, placement, global route |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, detailed route, the two ECO rounds on the routed database, fill cells and final views, the GDS with seal ring and fill |
| `make handoff` | GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC in `build/madiun/handoff` |
| `make scan-sim`, `make bist-sim`, `make own-checks` | the project's own checks on the final layout, each with a `-faults` target that must see it fail |
| `make model` | the Murphi models of the queue manager (rumur) |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/madiun.toml` and the project's own checks |

`build/` holds every generated file. Keep it as a link to a folder outside
the checkout; each stage reruns only when the content of its inputs changes.
