#!/usr/bin/env python3
# ============================================================
# liberty_bad_inputs.py  The Liberty comparison against broken session tables
# ============================================================
"""Runs scripts/liberty_check.py on hand-written session tables: one good
pair, which must pass, and broken copies of it, each of which must fail with
its own message. Prints one line a case and exits 1 if any case misbehaves."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
CHECKER = REPOSITORY / "scripts" / "liberty_check.py"

GOOD_BLOCK = """session\tblock\tSS
input\tnetlist\t/x/final.v\t100
port\tin\trow_data[0]\t400.00\t-100.00
port\tin\trow_data[1]\t410.00\t-90.00
port\tin\tscan_en\tnone\tnone
port\tout\tterm_data[0]\t600.00\t300.00
bits\t4
"""
# The view is 1 ps optimistic and 2 ps pessimistic here: within the bound.
GOOD_MODEL = """session\tmodel\tSS
input\tview\t/x/lku_tile_ss.lib\t100
port\tin\trow_data[0]\t401.00\t-102.00
port\tin\trow_data[1]\t410.00\t-90.00
port\tin\tscan_en\tnone\tnone
port\tout\tterm_data[0]\t600.00\t301.00
bits\t4
"""

# (name, side, old text, new text or None to delete the table, expected message)
CASES = [
    ("missing table", "model", None, None, "no table"),
    ("unparsed line", "block", "port\tin\trow_data[1]\t410.00\t-90.00\n",
     "port\tin\trow_data[1]\t410.00\n", "line not understood"),
    ("bad slack", "block", "410.00\t-90.00", "4l0.00\t-90.00", "not understood"),
    ("no bit count", "block", "bits\t4\n", "", "no bit count"),
    ("short table", "model", "port\tin\trow_data[1]\t410.00\t-90.00\n", "", "port lists differ"),
    ("one side only", "model", "port\tin\tscan_en\tnone\tnone", "port\tin\tscan_en\t500.00\tnone",
     "timed on one side only"),
    ("optimistic view", "model", "term_data[0]\t600.00\t301.00", "term_data[0]\t600.00\t309.00",
     "optimistic by more than"),
]


def write_pair(work, block, model):
    for side, text in (("block", block), ("model", model)):
        folder = work / f"{side}_SS"
        folder.mkdir(parents=True, exist_ok=True)
        if text is not None:
            (folder / "ports.tsv").write_text(text)


def run(work):
    result = subprocess.run([sys.executable, str(CHECKER), "--work", str(work), "--corners", "SS",
                             "--optimism-ps", "5", "--report", str(work / "report.rpt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    failures = 0
    good = args.work / "good"
    write_pair(good, GOOD_BLOCK, GOOD_MODEL)
    status, output = run(good)
    if status == 0 and "LIBERTY CHECK PASSED" in output:
        print("PASS  good tables pass")
    else:
        print("FAIL  good tables do not pass")
        print(output)
        failures += 1

    for number, (name, side, old, new, message) in enumerate(CASES, 1):
        block, model = GOOD_BLOCK, GOOD_MODEL
        text = block if side == "block" else model
        if old is not None:
            if old not in text:
                print(f"FAIL  {name}: the case does not apply to the good table")
                failures += 1
                continue
            text = text.replace(old, new, 1)
        else:
            text = None
        if side == "block":
            block = text
        else:
            model = text
        work = args.work / f"case_{number}"
        write_pair(work, block, model)
        status, output = run(work)
        if status != 0 and "LIBERTY CHECK FAILED" in output and message in output:
            print(f"PASS  {name}: fails with '{message}'")
        else:
            print(f"FAIL  {name}: expected a failure with '{message}', got exit {status}")
            print(output)
            failures += 1

    print(f"liberty bad inputs: {failures} cases misbehaved")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
