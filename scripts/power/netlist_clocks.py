import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
GROUP_GATE = re.compile(r"u_core\.u_crt\.g_group\[(\d)\]\.u_(core|if)_gate\.u_cell$")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_instances(path):
    """Every kit instance of a flat netlist, as name -> (cell, {pin: net})."""
    instances = {}
    with open(path) as handle:
        current = None
        text = ""
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if not match:
                    continue
                current = (match.group(1), clean(match.group(2)))
                text = line[match.end():]
            else:
                text += line
            if ");" in text:
                pins = {pin: clean(net) for pin, net in PIN.findall(text)}
                instances[current[1]] = (current[0], pins)
                current = None
    return instances


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def register_of(flop):
    """Register name of a flop: its instance name without _reg and bit index."""
    name = re.sub(r"_reg$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def clock_map(instances):
    """Clock of every flop: (tree, group, gate or None)."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell == "sg13g2_slgcp_1" and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
    group_nets = {}
    for net, gate in drivers.items():
        match = GROUP_GATE.search(gate)
        if match:
            group_nets[net] = (match.group(2), int(match.group(1)))
    gates = {}
    for net, gate in drivers.items():
        if GROUP_GATE.search(gate):
            continue
        clock = instances[gate][1].get("CLK")
        if clock not in group_nets:
            raise SystemExit(f"gate {gate} is not clocked by a group gate ({clock})")
        gates[net] = gate
    flops = {}
    for name, (cell, pins) in instances.items():
        if not is_flop(cell):
            continue
        clock = pins.get("CLK")
        if clock in group_nets:
            tree, group = group_nets[clock]
            flops[name] = (tree, group, None)
        elif clock in gates:
            gate = gates[clock]
            tree, group = group_nets[instances[gate][1]["CLK"]]
            flops[name] = (tree, group, gate)
        else:
            flops[name] = (None, None, None)
    return flops, set(gates.values())


def read_gate_counts(path):
    """Edges, passed edges and test-enable edges of each gate in the window."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            name, edges, passed, tested = line.split()
            counts[name] = (int(edges), int(passed), int(tested))
    return counts
