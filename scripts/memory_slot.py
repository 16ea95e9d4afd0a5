# ============================================================
# memory_slot.py  Run a command once its memory is free
# ============================================================
# Each step of make signoff that needs much memory names its peak, and
# starts only when the peaks of the steps already running leave room for
# it within the budget. Steps start in the order in which they asked, so
# that a large step is not passed over for ever. The ledger is a JSON file
# under a lock; a step whose process has gone is dropped from it.

import argparse
import fcntl
import json
import os
import pathlib
import subprocess
import sys
import time


def ledger(path, change):
    lock = path.with_suffix(".lock")
    with open(lock, "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            entries = json.loads(path.read_text()) if path.exists() else []
        except json.JSONDecodeError:
            entries = []
        entries = [entry for entry in entries if os.path.exists(f"/proc/{entry['pid']}")]
        result = change(entries)
        path.write_text(json.dumps(entries))
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gb", type=float, required=True, help="the step's peak memory")
    parser.add_argument("--name", required=True)
    parser.add_argument("--budget", type=float, default=float(os.environ.get("MEMORY_BUDGET_GB", "44")))
    parser.add_argument("--ledger", default=os.environ.get("MEMORY_LEDGER", "build/memory_slots.json"))
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("memory_slot: no command")
    if arguments.gb > arguments.budget:
        sys.exit(f"memory_slot: {arguments.name} needs {arguments.gb} GB, more than the budget of {arguments.budget} GB")

    path = pathlib.Path(arguments.ledger)
    path.parent.mkdir(parents=True, exist_ok=True)
    pid = os.getpid()
    ledger(path, lambda entries: entries.append(
        {"pid": pid, "name": arguments.name, "gb": arguments.gb, "running": False, "asked": time.time()}))

    def admit(entries):
        mine = next(entry for entry in entries if entry["pid"] == pid)
        earlier = [entry for entry in entries if entry["asked"] < mine["asked"] and entry["pid"] != pid]
        if any(not entry["running"] for entry in earlier):
            return False
        used = sum(entry["gb"] for entry in entries if entry["running"])
        if used + arguments.gb > arguments.budget:
            return False
        mine["running"] = True
        return True

    asked = time.time()
    while not ledger(path, admit):
        time.sleep(10)
    waited = (time.time() - asked) / 60
    print(f"memory_slot: {arguments.name} starts after {waited:.0f} min, holding {arguments.gb:g} GB", flush=True)

    try:
        status = subprocess.call(command)
    finally:
        ledger(path, lambda entries: entries.remove(next(entry for entry in entries if entry["pid"] == pid)))
    sys.exit(status)


if __name__ == "__main__":
    main()
