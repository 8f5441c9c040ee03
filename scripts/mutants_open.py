#!/usr/bin/env python3
"""Judges why signoff's mutants check is open in a sign-off report.

signoff/pending has a 'tool:' row for the mutants check's 'run' item: a run
of the mutants check can fail to start with 'Text file busy' (the reason is
in the row). That row would also hide any other reason for which the check
cannot run, so this script fails unless every item of the mutants check that
did not pass failed for that reason alone.

    python3 scripts/mutants_open.py REPORT.json           judge a report
    python3 scripts/mutants_open.py REPORT.json --broken  judge a copy whose
        mutants check is open for another reason; it must fail

Exit 0 when the check passed, or is open for that start failure only.
"""
import copy
import json
import sys

RACE = "Text file busy"


def judge(report):
    """(passed, text) for the mutants check of a report."""
    checks = report.get("checks")
    if not isinstance(checks, dict) or "mutants" not in checks:
        return False, "the report has no mutants check"
    check = checks["mutants"]
    status = check.get("status")
    missed = [item for item in check.get("items", []) if item.get("status") != "pass"]
    if status == "pass" and not missed:
        return True, "mutants passed"
    if status != "open" or not missed:
        return False, f"mutants is {status}"
    other = [item for item in missed if item.get("name") != "run" or RACE not in item.get("text", "")]
    if other:
        return False, "mutants is open for another reason: " + "; ".join(
            f"{item.get('name')}: {item.get('text', '')[:200]}" for item in other)
    return True, f"mutants is open only because a run did not start ({RACE}); make bench-faults stands in"


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--broken"):
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL mutants_open: cannot read {argv[1]}: {error}")
        return 1
    if len(argv) == 3:
        report = copy.deepcopy(report)
        report.setdefault("checks", {})["mutants"] = {
            "status": "open",
            "items": [{"name": "run", "status": "error", "pending": "tool: (broken copy)",
                       "text": "with no mutant on, run test=basic of argus_pdc_tb does not pass on the RTL as Yosys reads it"}]}
    passed, text = judge(report)
    print(f"{'PASS' if passed else 'FAIL'} mutants_open: {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
