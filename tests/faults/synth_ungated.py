#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = "scripts/checks/synth_ungated.py"
VICTIM = "u_core.g_port[0].u_port.u_tx.txd[0]_reg"


def verdict(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} synth_ungated fault: {message}")
    sys.exit(0 if ok else 1)


def run(netlist, patterns):
    result = subprocess.run([sys.executable, CHECK, "--netlist", netlist, "--patterns", patterns],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) synth_ungated: ", line)]
    return result.returncode, lines[-1] if lines else "", result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/madiun/1_synth.v")
    parser.add_argument("--patterns", default="build/madiun/synth_ungated.txt")
    arguments = parser.parse_args()
    out = os.path.join(os.environ.get("CHECK_OUT", "build/checks"), "faults", "synth_ungated")
    for path in (arguments.netlist, arguments.patterns):
        if not os.path.isfile(path):
            verdict(False, f"{path} is missing")
    os.makedirs(out, exist_ok=True)

    # BAD INPUT
    # The first transmit pad register of port 0 moves behind a functional
    # gate on its own clock, as a missed exclusion with an enable would put it.
    with open(arguments.netlist) as handle:
        text = handle.read()
    victim = re.search(r"sg13g2_\w+\s+\\" + re.escape(VICTIM) + r"\s*\((.*?)\);", text, re.S)
    if not victim:
        verdict(False, f"no flop {VICTIM} in {arguments.netlist}")
    clock = re.search(r"\.CLK\(([^()]*)\)", victim.group(1)).group(1).strip()
    gate = None
    for match in re.finditer(r"sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        if pins.get("CLK") == clock and ".u_crt." not in match.group(1):
            gate = (match.group(1).lstrip("\\"), pins["GCLK"])
            break
    if gate is None:
        verdict(False, f"no functional gate on {clock}")
    body = re.sub(r"\.CLK\([^()]*\)", lambda match: f".CLK({gate[1]} )", victim.group(1), count=1)
    bad_netlist = os.path.join(out, "1_synth.v")
    with open(bad_netlist, "w") as handle:
        handle.write(text[: victim.start(1)] + body + text[victim.end(1):])
    patterns = os.path.join(out, "synth_ungated.txt")
    shutil.copyfile(arguments.patterns, patterns)
    print(f"{VICTIM} moves from {clock} to {gate[0]}")

    # GOOD AND BAD RUNS
    good_status, good, _ = run(arguments.netlist, arguments.patterns)
    bad_status, bad, bad_log = run(bad_netlist, patterns)
    with open(os.path.join(out, "bad.log"), "w") as handle:
        handle.write(bad_log)
    print(f"good: {good}")
    print(f"bad:  {bad}")
    ok = (good_status == 0 and good.startswith("PASS") and bad_status != 0 and bad.startswith("FAIL")
          and VICTIM in bad and gate[0] in bad)
    verdict(ok, f"{VICTIM} behind {gate[0]}, {bad}")


if __name__ == "__main__":
    main()
