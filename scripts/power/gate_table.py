import argparse
import collections
import csv
import re

import netlist_clocks

FREQUENCY = {"core": 1e9 / 8.695, "if": 50e6}
CLOCK_NAME = {"core": "clk_core", "if": "clk_if"}
SUPPLY = 1.2
MIN_SIZES = [1, 2, 4, 8]
# Clock slew and gate output load at which the gate's Liberty energy is read
GATE_SLEW_NS = 0.05
GATE_LOAD_PF = 0.03


# RELEASE 1.1 CLOCK FIGURES
def read_signoff_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(total))
    return power


def read_saif_toggles(path, scope):
    """Toggle count of every net directly under SCOPE (a/b/c) of a SAIF."""
    toggles = {}
    depth = 0
    path_stack = []
    target = scope.split("/")
    inside_net = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                path_stack.append(stripped[len("(INSTANCE "):].strip())
                continue
            if stripped == "(NET":
                inside_net = True
                continue
            if stripped == ")":
                if inside_net:
                    inside_net = False
                elif path_stack:
                    path_stack.pop()
                continue
            if inside_net and path_stack == target:
                match = re.match(r"\((\S+) .*\(TC (\d+)\)\)$", stripped)
                if match:
                    toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    return toggles


def clock_figures(netlist, signoff, saif, scope):
    instances = netlist_clocks.read_instances(netlist)
    power = read_signoff_power(signoff)
    toggles = read_saif_toggles(saif, scope)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    flops = {"core": [], "if": []}
    for name, (cell, pins) in instances.items():
        if not netlist_clocks.is_flop(cell):
            continue
        driver = drivers.get(pins.get("CLK"), "")
        for tree in flops:
            if driver.startswith("clkbuf_leaf_") and f"_{CLOCK_NAME[tree]}_" in driver:
                flops[tree].append((name, pins.get("Q")))
    figures = {}
    for tree, members in flops.items():
        idle = [power[name][1] for name, q in members
                if name in power and toggles.get(q, -1) == 0]
        leaf = [total for name, (cell, internal, total) in power.items()
                if name.startswith("clkbuf_leaf_") and f"_{CLOCK_NAME[tree]}_" in name]
        upper = [total for name, (cell, internal, total) in power.items()
                 if cell.startswith("sg13g2_buf") and not name.startswith("clkbuf_leaf_")
                 and (f"{CLOCK_NAME[tree]}_" in name or (tree == "core" and name.startswith("clk_sram_")))]
        figures[tree] = {
            "flops": len(members),
            "idle_flops": len(idle),
            "flop_uw": 1e6 * sum(idle) / len(idle),
            "leaf_buffers": len(leaf),
            "leaf_mw": 1e3 * sum(leaf),
            "leaf_uw": 1e6 * sum(leaf) / len(members),
            "leaf_buffer_uw": 1e6 * sum(leaf) / len(leaf),
            "upper_mw": 1e3 * sum(upper),
            "upper_uw": 1e6 * sum(upper) / len(members),
        }
    return figures


# CLOCK GATE ENERGY FROM THE LIBERTY
def interpolate(index, values, point):
    for position in range(len(index) - 1):
        if index[position + 1] >= point or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            fraction = (point - low) / (high - low)
            return values[position] + fraction * (values[position + 1] - values[position])
    return values[0]


def gate_energy(liberty):
    """Energy per clock cycle (rise and fall) of sg13g2_slgcp_1 in fJ."""
    text = open(liberty).read()
    start = text.index("cell (sg13g2_slgcp_1)")
    cell = text[start:text.index("\n  cell (", start + 10)]

    def tables(section):
        found = {}
        for kind in ("rise_power", "fall_power"):
            match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*(?:index_2 \(\"([^\"]+)\"\);)?\s*values \(([^;]+)\);", section)
            index_1 = [float(value) for value in match.group(1).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            if match.group(2):
                index_2 = [float(value) for value in match.group(2).split(",")]
                column = [interpolate(index_2, row, GATE_LOAD_PF) for row in rows]
                found[kind] = interpolate(index_1, column, GATE_SLEW_NS)
            else:
                found[kind] = interpolate(index_1, rows[0], GATE_SLEW_NS)
        return found["rise_power"] + found["fall_power"]

    clock_pin = cell[cell.index("pin (CLK)"):cell.index("pin (GATE)")]
    output_pin = cell[cell.index("pin (GCLK)"):cell.index("pin (CLK)")]
    capacitance = float(re.search(r"\bcapacitance : ([\d.]+);", clock_pin).group(1))
    passive = 1e3 * tables(clock_pin[clock_pin.index("internal_power"):])
    output = 1e3 * tables(output_pin[output_pin.index("internal_power"):])
    pin_load = 1e3 * capacitance * SUPPLY * SUPPLY
    return {"closed_fj": passive + pin_load, "open_fj": passive + pin_load + output,
            "passive_fj": passive, "output_fj": output, "pin_fj": pin_load, "clk_pf": capacitance}


# TABLE
def general(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def module_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--reference-netlist", required=True)
    parser.add_argument("--reference-saif", required=True)
    parser.add_argument("--reference-scope", required=True)
    parser.add_argument("--signoff-instances", required=True)
    parser.add_argument("--signoff-core-mw", type=float, required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--groups-csv", required=True)
    arguments = parser.parse_args()

    figures = clock_figures(arguments.reference_netlist, arguments.signoff_instances,
                            arguments.reference_saif, arguments.reference_scope)
    energy = gate_energy(arguments.liberty)
    instances = netlist_clocks.read_instances(arguments.netlist)
    flops, gates = netlist_clocks.clock_map(instances)
    counts = netlist_clocks.read_gate_counts(arguments.gates)

    members = collections.defaultdict(list)
    for flop, (tree, group, gate) in flops.items():
        members[gate].append((flop, tree, group))

    # PER GATE
    rows = []
    for gate in sorted(gates):
        edges, passed, tested = counts[gate]
        if edges == 0:
            raise SystemExit(f"gate {gate} saw no clock edge in the window")
        if tested:
            raise SystemExit(f"gate {gate} had its test enable high on {tested} edges")
        group_flops = members[gate]
        tree, group = group_flops[0][1], group_flops[0][2]
        duty = passed / edges
        per_flop = figures[tree]
        flop_saving = len(group_flops) * (1 - duty) * per_flop["flop_uw"]
        tree_saving = len(group_flops) * (1 - duty) * per_flop["leaf_uw"]
        cycle_fj = duty * energy["open_fj"] + (1 - duty) * energy["closed_fj"]
        gate_cost = cycle_fj * 1e-15 * FREQUENCY[tree] * 1e6
        # A group smaller than one leaf buffer's load may need a leaf buffer
        # of its own, which runs while the gate is open.
        own_leaf = max(len(group_flops) * per_flop["leaf_uw"], per_flop["leaf_buffer_uw"]) * duty
        registers = sorted({netlist_clocks.register_of(flop) for flop, _, _ in group_flops})
        rows.append({
            "gate": gate, "registers": " ".join(registers), "tree": tree, "group": group,
            "flops": len(group_flops), "edges": edges, "passed": passed, "duty": duty,
            "flop_saving_uw": flop_saving, "tree_saving_uw": tree_saving, "gate_cost_uw": gate_cost,
            "net_saving_uw": flop_saving + tree_saving - gate_cost,
            "net_saving_own_leaf_uw": flop_saving + len(group_flops) * per_flop["leaf_uw"]
            - own_leaf - gate_cost,
        })
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value)
                             for key, value in row.items()})

    # GROUPED ROWS
    grouped = collections.OrderedDict()
    for row in rows:
        first = row["registers"].split()[0]
        key = (general(first) + (" and others" if len(row["registers"].split()) > 1 else ""), row["tree"])
        grouped.setdefault(key, []).append(row)
    ungated = collections.defaultdict(list)
    for flop, tree, group in members[None]:
        ungated[(general(module_of(netlist_clocks.register_of(flop))), tree)].append((flop, group))

    table = []
    for (label, tree), group_rows in grouped.items():
        count = sum(row["flops"] for row in group_rows)
        duty = sum(row["duty"] * row["flops"] for row in group_rows) / count
        shift_groups = sorted({row["group"] for row in group_rows})
        table.append((label, tree, "".join(str(value) for value in shift_groups), len(group_rows), count, "yes",
                      100 * duty, sum(row["flop_saving_uw"] for row in group_rows),
                      sum(row["tree_saving_uw"] for row in group_rows),
                      sum(row["net_saving_uw"] for row in group_rows)))
    for (label, tree), group_flops in ungated.items():
        shift_groups = sorted({group for _, group in group_flops if group is not None})
        table.append((label or "(top)", tree or "test", "".join(str(value) for value in shift_groups), 0,
                      len(group_flops), "no", None, 0.0, 0.0, 0.0))
    table.sort(key=lambda entry: (entry[5] != "yes", -entry[9], entry[0]))
    header = ["register group", "tree", "groups", "gates", "flops", "enable", "duty %",
              "flops uW", "tree uW", "net uW"]
    cells = []
    for entry in table:
        duty = "" if entry[6] is None else f"{entry[6]:.1f}"
        cells.append([entry[0], entry[1], entry[2], str(entry[3]), str(entry[4]), entry[5], duty,
                      f"{entry[7]:.1f}", f"{entry[8]:.1f}", f"{entry[9]:.1f}"])
    with open(arguments.groups_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(cells)
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in cells:
        print(" ".join(("\\" + value if value.startswith("*") else value or "..").ljust(width)
                       for value, width in zip(row, widths)))
    print(rule)

    # SUMMARY
    print()
    for tree, values in figures.items():
        print(f"release 1.1 {tree} tree: " + ", ".join(
            f"{key} {value:.3f}" if isinstance(value, float) else f"{key} {value}" for key, value in values.items()))
    print("slgcp_1 energy per clock cycle (fJ): " + ", ".join(f"{key} {value:.2f}" for key, value in energy.items()))
    for tree in ("core", "if"):
        gated = sum(row["flops"] for row in rows if row["tree"] == tree)
        total = sum(1 for _, (flop_tree, _, _) in flops.items() if flop_tree == tree)
        duty = sum(row["duty"] * row["flops"] for row in rows if row["tree"] == tree) / gated
        print(f"{tree}: {gated} of {total} flops gated, weighted duty {100 * duty:.1f}%")
    gated = sum(row["flops"] for row in rows)
    duty = sum(row["duty"] * row["flops"] for row in rows) / gated
    print(f"all: {gated} of {len(flops)} flops gated ({100 * gated / len(flops):.1f}%), weighted duty {100 * duty:.1f}%")
    for tree in ("core", "if"):
        per_edge = (figures[tree]["flop_uw"] + figures[tree]["leaf_uw"]) * 1e-6 / FREQUENCY[tree] * 1e15
        closed = energy["closed_fj"]
        print(f"{tree}: one gated flop saves {per_edge:.1f} fJ per closed edge; a closed gate costs {closed:.1f} fJ, "
              f"so a group of n flops at duty d pays when n (1 - d) > {closed / per_edge:.2f} + d {energy['open_fj'] / per_edge:.2f}")
    for minimum in MIN_SIZES:
        chosen = [row for row in rows if row["flops"] >= minimum]
        saving = sum(row["net_saving_uw"] for row in chosen) / 1e3
        own_leaf = sum(row["net_saving_own_leaf_uw"] for row in chosen) / 1e3
        print(f"CLOCK_GATE_MIN={minimum}: {len(chosen)} gates, {sum(row['flops'] for row in chosen)} flops, "
              f"net saving {saving:.2f} mW, core {arguments.signoff_core_mw - saving:.2f} mW; "
              f"with a leaf buffer per small gate {arguments.signoff_core_mw - own_leaf:.2f} mW")


main()
