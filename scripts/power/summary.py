import argparse
import sys

import netlist_clocks

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

# TREE FIGURES OF RELEASE 1.1
# Power of the built clock tree per flop sink at the workload, in uW, taken
# from release 1.1's sign-off instance table (runs/power_analysis.rst, Clock
# figures). Leaf buffers stop with their flops' gate, upper levels do not.
TREE_UW = {
    "core": {"leaf": 4.00, "upper": 2.47},
    "if": {"leaf": 1.46, "upper": 0.83},
}


def fail(message):
    print(f"FAIL power estimate: {message}")
    sys.exit(1)


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS:
                groups[words[0]] = [float(word) for word in words[1:5]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    rows = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(internal), float(switching), float(leakage), float(total)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--window", choices=["workload", "idle"], required=True)
    arguments = parser.parse_args()
    out = arguments.out

    groups = read_groups(f"{out}/power.rpt")
    session = dict(line.rstrip("\n").split(" ", 1) for line in open(f"{out}/session.txt"))
    annotation = open(f"{out}/annotation.rpt").read()
    rows = read_instances(f"{out}/instances.tsv")
    if not rows:
        fail(f"{out}/instances.tsv is empty")
    total = groups["Total"][3]
    pads = groups["Pad"][3]
    figures = [
        ("total", total),
        ("pads", pads),
        ("core", total - pads),
        ("clock network", groups["Clock"][3]),
        ("sequential", groups["Sequential"][3]),
        ("combinational", groups["Combinational"][3]),
        ("macro", groups["Macro"][3]),
    ]

    # UNBUILT CLOCK TREE
    # Before clock tree synthesis the group and functional gates drive their
    # flops directly. Their switching is replaced by release 1.1's tree
    # figures, with the leaf part scaled by each flop's enable duty.
    tree_built = any(row[0].startswith("clkbuf_") for row in rows)
    if not tree_built:
        instances = netlist_clocks.read_instances(arguments.netlist)
        flops, gates = netlist_clocks.clock_map(instances)
        counts = netlist_clocks.read_gate_counts(f"{out}/sim/gates.txt")
        projected = 0.0
        for tree, group, gate in flops.values():
            if tree not in TREE_UW:
                continue
            duty = 1.0
            if gate is not None:
                edges, passed, tested = counts[gate]
                duty = passed / edges if edges else 0.0
            projected += (TREE_UW[tree]["upper"] + TREE_UW[tree]["leaf"] * duty) * 1e-6
        gate_switching = sum(row[3] for row in rows
                             if row[1] == "sg13g2_slgcp_1" or "clock_mux" in row[0])
        clock = groups["Clock"][3] - gate_switching + projected
        figures.append(("clock network with projected tree", clock))
        figures.append(("core with projected tree", total - pads - groups["Clock"][3] + clock))

    # The report's own count of unannotated pins can underflow, so the pins
    # that it lists are counted instead.
    if "Unannotated pins:" not in annotation:
        fail(f"{out}/annotation.rpt has no list of unannotated pins")
    unannotated = [line for line in annotation.split("Unannotated pins:", 1)[1].splitlines() if line.strip()]
    lines = [f"power at typ_1p20V_25C, {arguments.window} window, {arguments.label}",
             f"parasitics: {session['parasitics']}",
             f"clock tree: {'built' if tree_built else 'not built'}"]
    for name, value in figures:
        lines.append(f"{name:36s} {value * 1e3:8.2f} mW")
    lines.append(f"annotated pins (read_saif): {session['annotated_pins']}")
    lines.append(f"unannotated pins: {len(unannotated)}")
    with open(f"{out}/summary.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
