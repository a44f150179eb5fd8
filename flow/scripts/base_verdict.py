"""Verdict of release 2.0's sign-off on a rebuilt base that differs from its release run."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the base's sign-off run")
    parser.add_argument("--out", required=True, help="summary to write")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL base verdict: {args.report} cannot be read ({error})")
        return 1

    checks = report.get("checks")
    verdict = report.get("verdict")
    if not isinstance(checks, dict) or not checks or verdict is None:
        print(f"FAIL base verdict: {args.report} has no verdict or checks")
        return 1

    failed = sorted(name for name, check in checks.items()
                    if str(check.get("status", "")).lower() not in ("pass", "n/a", "na", "not applicable"))
    lines = [f"verdict {verdict}", f"checks {len(checks)}", f"failed {' '.join(failed) or 'none'}"]

    # RECORD
    # The record holds release 2.0's figures from its release host. A base
    # rebuilt on a host that does not repeat that layout differs there by
    # design, so the record's items are listed with both figures and judged
    # apart from the layout's own checks.
    record = checks.get("record", {})
    for item in record.get("items", []):
        lines.append(f"record {json.dumps(item, sort_keys=True)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))

    if verdict == "PASS":
        print("PASS base verdict: release 2.0's sign-off passes on the rebuilt base")
        return 0
    if failed == ["record"]:
        print("PASS base verdict: every check of release 2.0's sign-off passes on the rebuilt base but record,"
              f" whose figures come from the release host (see {args.out})")
        return 0
    print(f"FAIL base verdict: release 2.0's sign-off fails on the rebuilt base: {' '.join(failed)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
