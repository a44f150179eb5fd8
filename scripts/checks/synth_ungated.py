#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CHECK = "synth_ungated"
FLOP = re.compile(r"sg13g2_s?df\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)\w*|assign")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
TIE_LOW = {"1'h0", "1'b0"}

# Pad registers of each port, by register and width
PAD_REGISTERS = [("u_rx.rxd_q", 8), ("u_rx.rxv_q", 1), ("u_tx.txd", 8), ("u_tx.txv", 1)]
PORTS = 4


def verdict(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {CHECK}: {message}")
    sys.exit(0 if ok else 1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# NETLIST
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        verdict(False, f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    alias = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
    for statement in text.split(";"):
        match = alias.match(statement)
        if match:
            cells[f"assign {net_name(match.group(1))}"] = ("assign", {"A": net_name(match.group(2)), "X": net_name(match.group(1))})
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    return cells


def read_patterns(path):
    patterns = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    patterns.append((fields[0], int(fields[1])))
    except OSError as error:
        verdict(False, f"cannot read {path}: {error}")
    if not patterns:
        verdict(False, f"{path} lists no exclusion pattern")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patterns", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    patterns = read_patterns(arguments.patterns)
    flops = sorted(name for name, (cell, _) in cells.items() if FLOP.fullmatch(cell))
    if not flops:
        verdict(False, f"{arguments.netlist} has no flops")

    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    tie_low = set(TIE_LOW)
    for name, (cell, pins) in cells.items():
        if cell == "sg13g2_tielo":
            tie_low.add(pins.get("L_LO", ""))

    # The first clock gate above a flop whose test enable is not tied low.
    # The group gates tie it low, every functional gate has scan_en.
    def functional_gate(flop):
        net = cells[flop][1].get("CLK", "")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pins = cells[driver]
            if CLOCK_GATE.fullmatch(cell):
                return None if pins.get("SCE", "") in tie_low else driver
            if not CLOCK_PATH.fullmatch(cell):
                return None
            net = pins.get("A", "")
        return f"a loop above {flop}"

    gates = [name for name, (cell, _) in cells.items() if CLOCK_GATE.fullmatch(cell)]
    functional = [name for name in gates if cells[name][1].get("SCE", "") not in tie_low]
    print(f"{len(flops)} flops, {len(gates)} clock gates, {len(functional)} of them functional")

    # PATTERNS
    problems = []
    excluded = {}
    print(f"{'pattern':32s} {'synthesis':>9s} {'netlist':>8s}")
    for pattern, count in patterns:
        glob = pattern[2:] if pattern.startswith("n:") else pattern
        matched = [flop for flop in flops if fnmatch.fnmatchcase(flop, glob)]
        print(f"{pattern:32s} {count:9d} {len(matched):8d}")
        if count == 0 or not matched:
            problems.append(f"{pattern} matches no flop")
        elif count != len(matched):
            problems.append(f"{pattern} matched {count} flops in synthesis and {len(matched)} in the netlist")
        for flop in matched:
            excluded.setdefault(flop, pattern)

    # REGISTERS EXCLUDED BY NAME
    required = {}
    for stem, width in PAD_REGISTERS:
        for port in range(PORTS):
            bits = r"\[\d+\]" if width > 1 else ""
            rule = re.compile(rf"(.*\.)?g_port\[{port}\]\.u_port\.{re.escape(stem)}{bits}_reg")
            found = [flop for flop in flops if rule.fullmatch(flop)]
            if len(found) != width:
                problems.append(f"port {port} has {len(found)} {stem} flops, {width} expected")
            for flop in found:
                required[flop] = "pad register"
    for flop in flops:
        if flop.endswith(".meta_reg"):
            partner = flop[: -len("meta_reg")] + "q_reg"
            required[flop] = "synchronizer"
            if partner in cells:
                required[partner] = "synchronizer"
        elif re.match(r"(.*\.)?u_crt\.", flop):
            required.setdefault(flop, "mode logic")
    classes = {}
    for flop, kind in required.items():
        classes[kind] = classes.get(kind, 0) + 1
        if flop not in excluded:
            problems.append(f"{kind} {flop} is matched by no pattern")
    print(", ".join(f"{count} {kind} flops" for kind, count in sorted(classes.items())))

    # GATING
    gated = []
    for flop in sorted(set(excluded) | set(required)):
        gate = functional_gate(flop)
        if gate:
            gated.append(flop)
            problems.append(f"{flop} is clocked through {gate}")
    print(f"{len(set(excluded) | set(required))} excluded flops, {len(gated)} behind a functional gate")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
        verdict(False, f"{problems[0]}{more}")
    verdict(True, f"{len(patterns)} patterns keep {len(excluded)} flops ungated, "
                  f"{len(required)} of them pad registers, synchronizers and mode logic; "
                  f"no excluded flop behind any of {len(functional)} functional gates")


if __name__ == "__main__":
    main()
