#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")

FLOP = re.compile(r"sg13g2_s?df\w+")
TIE_HIGH = re.compile(r"sg13g2_tiehi")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
SRAM = re.compile(r"RM_IHPSG13_\w+")
BOND_PAD = re.compile(r"bondpad_\w+")
GATE_PINS = ["GATE", "SCE"]
REPORTED_ONLY = {"flop without reset"}
SRAM_ENABLES = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
FLOP_DELAY_NS = 0.1
BUILD_SECONDS = 900
RUN_SECONDS = 900


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


# NETLIST
# Reads a flat structural netlist with one module and named pin connections
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.modules = re.findall(r"\bmodule\s+(\w+)", text)
        self.outputs = []
        self.instances = []
        instance = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        offset = 0
        for statement in text.split(";"):
            start = offset
            offset += len(statement) + 1
            declaration = re.match(r"\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                for name in re.split(r"\s*,\s*", declaration.group(3).strip()):
                    if declaration.group(1) is None:
                        self.outputs.append(name)
                    else:
                        high, low = int(declaration.group(1)), int(declaration.group(2))
                        step = 1 if high >= low else -1
                        self.outputs += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                continue
            match = instance.match(statement)
            if match and match.group(1) not in ("module", "wire", "input", "inout", "assign"):
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
                self.instances.append([match.group(1), match.group(2), pins,
                                       (start + match.start(2), start + match.end(2)),
                                       (start + match.start(1), offset)])
        self.text = text


def reference(name):
    # A hierarchical reference needs the space that ends an escaped name
    return f"{name} " if name.startswith("\\") else name


# SIMULATION INPUTS
# Icarus's SDF reader splits an instance name at every dot, and the flat
# netlists keep dotted names, so the simulated copy gives every flop a plain
# name and the SDF a clock-to-output delay. Without that delay a flop behind
# more clock buffers than its neighbour samples the neighbour's new value.
def prepare(netlist_path, out):
    netlist = Netlist(netlist_path)
    if len(netlist.modules) != 1:
        fail(f"{netlist_path} holds {len(netlist.modules)} modules, not one flat module")
    names = {name for _, name, _, _, _ in netlist.instances}
    if any(name.startswith("four_state_flop_") for name in names):
        fail(f"{netlist_path} already uses instance names four_state_flop_*")

    # Flops whose reset pin is tied inactive are data registers, which may
    # hold an unknown value until they are loaded. They are reported only.
    high = {"1'b1", "1'h1"}
    high |= {pins["L_HI"] for cell, _, pins, _, _ in netlist.instances if TIE_HIGH.fullmatch(cell) and "L_HI" in pins}

    probes = [(f"dut.{name}", "output pin", name) for name in netlist.outputs]
    pieces = []
    position = 0
    sdf_cells = []
    flops = 0
    bond_pads = 0
    for cell, name, pins, span, statement in netlist.instances:
        if BOND_PAD.fullmatch(cell):
            pieces.append(netlist.text[position:statement[0]])
            position = statement[1]
            bond_pads += 1
        elif FLOP.fullmatch(cell):
            plain = f"four_state_flop_{flops}"
            flops += 1
            pieces += [netlist.text[position:span[0]], plain]
            position = span[1]
            paths = "".join(f" (IOPATH CLK {pin} ({FLOP_DELAY_NS}) ({FLOP_DELAY_NS}))"
                            for pin in ("Q", "Q_N") if pin in pins)
            # A flop whose outputs are open (a spare) has no path to delay
            if paths:
                sdf_cells.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {plain}) (DELAY (ABSOLUTE{paths})))')
            kind = "flop without reset" if pins.get("RESET_B", "1'b1") in high else "flop with reset"
            probes.append((f"dut.{plain}.Q", kind, name))
        elif CLOCK_GATE.fullmatch(cell):
            probes += [(f"dut.{reference(name)}.{pin}", "clock gate enable", f"{name}/{pin}")
                       for pin in GATE_PINS if pin in pins]
        elif SRAM.fullmatch(cell):
            probes += [(f"dut.{reference(name)}.{pin}", "SRAM enable", f"{name}/{pin}") for pin in SRAM_ENABLES]
    pieces.append(netlist.text[position:])
    if flops == 0:
        fail(f"{netlist_path} has no flops")

    os.makedirs(out, exist_ok=True)
    with open(f"{out}/netlist.v", "w") as handle:
        handle.write("".join(pieces))
    with open(f"{out}/flops.sdf", "w") as handle:
        handle.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "madiun")\n(DIVIDER .)\n(TIMESCALE 1ns)\n')
        handle.write("\n".join(sdf_cells) + "\n)\n")
    with open(f"{out}/four_state_probes.svh", "w") as handle:
        handle.write(f"localparam int PROBE_COUNT = {len(probes)};\n")
        handle.write("wire [PROBE_COUNT-1:0] probes;\n")
        for index, (path, _, _) in enumerate(probes):
            handle.write(f"assign probes[{index}] = {path};\n")
    macros = sorted({cell for cell, _, _, _, _ in netlist.instances if SRAM.fullmatch(cell)})
    return probes, macros, bond_pads


# BUILD AND RUN
def simulate(label, netlist_path, out, periods, run_cycles):
    probes, macros, bond_pads = prepare(netlist_path, out)
    models = CELL_MODELS + [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in macros]
    missing = [name for name in models if not os.path.isfile(name)]
    if missing:
        fail(f"missing cell models: {' '.join(missing)}")

    # The SDF delays go onto the models' specify paths, hence -gspecify
    simulation = f"{out}/four_state.vvp"
    build = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "four_state_tb", "-I", out,
             "-o", simulation, f"{out}/netlist.v", TESTBENCH] + models
    run = ["vvp", "-n", simulation, f"+core_period={periods['clk_core']}", f"+if_period={periods['clk_if']}",
           f"+test_period={periods['test_clk']}", f"+run_cycles={run_cycles}", f"+sdf={out}/flops.sdf"]
    log_path = f"{out}/four_state.log"
    with open(log_path, "w") as log:
        for command, seconds in ((build, BUILD_SECONDS), (run, RUN_SECONDS)):
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=seconds)
            except subprocess.TimeoutExpired:
                fail(f"{label}: {command[0]} passed its time-out of {seconds} s, see {log_path}")
            log.write(result.stdout)
            if result.returncode != 0:
                fail(f"{label}: {command[0]} stopped (exit {result.returncode}), see {log_path}")
    output = result.stdout

    # Any SDF message means some flop kept a zero delay
    sdf_lines = re.findall(r"^SDF .*$", output, re.M)
    if sdf_lines:
        fail(f"{label}: {len(sdf_lines)} SDF messages, first: {sdf_lines[0]}")
    count = re.search(r"^PROBES (\d+)$", output, re.M)
    release = re.search(r"^RELEASE ([\d.]+)$", output, re.M)
    end = re.search(r"^END ([\d.]+) (\d+)$", output, re.M)
    if not count or not release or not end:
        fail(f"{label}: the simulation did not finish, see {log_path}")
    if int(count.group(1)) != len(probes):
        fail(f"{label}: the testbench saw {count.group(1)} probes, not {len(probes)}")
    unknown = [(float(time), probes[int(index)])
               for index, time in re.findall(r"^UNKNOWN (\d+) ([\d.]+)$", output, re.M)]
    return {
        "label": label,
        "netlist": netlist_path,
        "probes": probes,
        "unknown": sorted(unknown),
        "release": float(release.group(1)),
        "end": float(end.group(1)),
        "samples": int(end.group(2)),
        "bond_pads": bond_pads,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--run-cycles", type=int, default=400)
    args = parser.parse_args()

    with open(args.design) as handle:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    for port in ("clk_core", "clk_if", "test_clk"):
        if port not in periods:
            fail(f"{args.design} gives no period for {port}")

    netlists = [item.partition("=")[::2] for item in args.netlist]
    for label, path in netlists:
        if not label or not path:
            fail(f"--netlist {label}={path} is not LABEL=PATH")
        if not os.path.isfile(path):
            fail(f"{label} netlist {path} is missing")
    results = [simulate(label, path, f"{args.out}/{label}", periods, args.run_cycles) for label, path in netlists]

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    summaries = []
    judged_unknown = []
    with open(f"{args.out}/four_state.rpt", "w") as report:
        for result in results:
            label = result["label"]
            counts = {}
            for _, group, _ in result["probes"]:
                counts.setdefault(group, [0, 0])[0] += 1
            for _, (_, group, _) in result["unknown"]:
                counts[group][1] += 1
            report.write(f"{label} netlist {result['netlist']}, {result['bond_pads']} bond pads left out\n")
            report.write(f"reset released at {result['release']:.1f} ns, run ended at {result['end']:.1f} ns, "
                         f"{result['samples']} samples\n")
            for group, (count, unknown) in counts.items():
                role = "reported only" if group in REPORTED_ONLY else "judged"
                report.write(f"  {group:20s} {count:6d} probes {unknown:6d} unknown  {role}\n")
            for time, (_, group, name) in result["unknown"]:
                report.write(f"UNKNOWN {label} {group}: {name} from {time:.3f} ns\n")
                if group not in REPORTED_ONLY:
                    judged_unknown.append((time, label, group, name))
            report.write("\n")
            judged = [group for _, group, _ in result["probes"] if group not in REPORTED_ONLY]
            bad = sum(1 for _, (_, group, _) in result["unknown"] if group not in REPORTED_ONLY)
            summaries.append(f"{label} {bad} of {len(judged)}")

    for time, label, group, name in sorted(judged_unknown)[:20]:
        print(f"UNKNOWN {label} {group}: {name} from {time:.3f} ns")
    summary = (", ".join(summaries) + " output pins, flops with reset and enables unknown over"
               f" {args.run_cycles} clk_if cycles after the minimum reset")
    if judged_unknown:
        time, label, group, name = min(judged_unknown)
        fail(f"{summary}, first {name} ({label} {group}) at {time:.1f} ns, see {args.out}/four_state.rpt")
    print(f"PASS four_state: {summary}")


if __name__ == "__main__":
    main()
