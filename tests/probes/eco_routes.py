"""Which nets' routes an ECO changed, by name.

Run with OpenROAD's Python:

  openroad -python -no_splash tests/probes/eco_routes.py START.odb END.odb \
      STAGE_REPORT [MAX_UNTOUCHED]

START is the database the ECO began from, END the database it wrote, and
STAGE_REPORT the ECO stage's report (build/madiun/reports/13_spare_eco.rpt),
whose "net NAME" lines name the nets the stage touched. A net's route is
its wire's raw entries (opcodes and data) exactly as stored, so a change of
a single segment, via, patch or wire type counts. The probe prints every
untouched net whose route changed, says whether it is a clock net, and
fails when more than MAX_UNTOUCHED (default 0) untouched nets changed, or
when an input can't be read.

Sign-off's frozen check gives the count of rerouted nets; this probe gives
their names and which of them the stage did not touch.
"""

import os
import re
import sys

import odb


def fail(text):
    print(f"FAIL eco_routes: {text}")
    sys.stdout.flush()
    # OpenROAD's Python reports SystemExit as a traceback, so leave at once
    os._exit(1)


def load(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # noqa: BLE001 - any read error fails
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


def routes(block):
    result = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = ()
            continue
        result[net.getName()] = tuple(
            (wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())
        )
    return result


def is_clock(net):
    """A clock net: so marked, or reaching a pin that the library marks as
    a clock."""
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: eco_routes.py START.odb END.odb STAGE_REPORT [MAX_UNTOUCHED]")
    start_path, end_path, report_path = sys.argv[1:4]
    limit = int(sys.argv[4]) if len(sys.argv) == 5 else 0

    touched = set()
    try:
        with open(report_path) as handle:
            for line in handle:
                match = re.match(r"^net (\S+)\s*$", line)
                if match:
                    touched.add(match.group(1))
    except OSError as error:
        fail(f"cannot read {report_path}: {error}")
    if not touched:
        fail(f"{report_path} names no touched net")

    _start_db, start_block = load(start_path)
    _end_db, end_block = load(end_path)
    before = routes(start_block)
    after = routes(end_block)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    missing = sorted(name for name in touched if name not in after)
    if missing:
        fail(f"{len(missing)} touched nets are not in {end_path}: {' '.join(missing[:5])}")
    changed_touched = [name for name in changed if name in touched]
    changed_untouched = [name for name in changed if name not in touched]
    added_untouched = [name for name in added if name not in touched]

    print(f"nets start {len(before)} end {len(after)}")
    print(f"touched by the stage {len(touched)}: existing {len(touched) - len(added) + len(added_untouched)}, new {len(added) - len(added_untouched)}")
    print(f"routes changed: touched {len(changed_touched)}, untouched {len(changed_untouched)}")
    print(f"nets added {len(added)} (not named by the stage {len(added_untouched)}), removed {len(removed)}")
    print(f"rerouted in all (changed or added with a route): {len(changed) + sum(1 for n in added if after[n])}")
    clocks = 0
    for name in changed_untouched:
        net = end_block.findNet(name)
        clock = net is not None and is_clock(net)
        clocks += clock
        print(f"untouched {'clock ' if clock else ''}{name}")
    print(f"untouched clock nets rerouted {clocks}")
    for name in added_untouched + removed:
        print(f"unexpected {'added' if name in added else 'removed'} {name}")
    if added_untouched or removed:
        fail(f"{len(added_untouched)} nets added that the stage does not name, {len(removed)} removed")
    if len(changed_untouched) > limit:
        fail(f"{len(changed_untouched)} untouched nets rerouted (at most {limit} allowed)")
    print(f"PASS eco_routes: {len(changed_untouched)} untouched nets rerouted (at most {limit} allowed)")


main()
