# ============================================================
# release_digest_bad_inputs.py  Release digest check on bad inputs
# ============================================================
# A small GDS is written with a known write time. The check must pass on it
# with that time, find the time by search, and fail with another time, on
# one changed coordinate and on a cut file.

import datetime
import hashlib
import pathlib
import struct
import subprocess
import sys
import tempfile

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
CHECK = REPOSITORY / "scripts" / "release_digest.py"
WRITTEN = datetime.datetime(2026, 12, 28, 1, 37, 43)


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stamp(when):
    fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    return struct.pack(">12H", *fields, *fields)


def library(when, x=1000):
    boundary = (record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", 1))
                + record(0x0E, 0x02, struct.pack(">h", 0))
                + record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 500, 0, 500, 0, 0))
                + record(0x11, 0x00))
    return (record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, stamp(when))
            + record(0x02, 0x06, b"TEST") + record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51"))
            + record(0x05, 0x02, stamp(when)) + record(0x06, 0x06, b"CELL") + boundary + record(0x07, 0x00)
            + record(0x04, 0x00))


def run(arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    print(f"  exit {result.returncode}: {(result.stdout + result.stderr).strip()}")
    return result.returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        good = pathlib.Path(folder) / "good.gds"
        good.write_bytes(library(WRITTEN))
        digest = hashlib.sha256(good.read_bytes()).hexdigest()
        later = pathlib.Path(folder) / "later.gds"
        later.write_bytes(library(WRITTEN + datetime.timedelta(hours=5)))
        moved = pathlib.Path(folder) / "moved.gds"
        moved.write_bytes(library(WRITTEN, x=1001))
        cut = pathlib.Path(folder) / "cut.gds"
        cut.write_bytes(library(WRITTEN)[:-7])

        cases = [
            ("the release's file and time", ["--gds", str(good), "--time", WRITTEN.isoformat()], 0),
            ("the same layout written later", ["--gds", str(later), "--time", WRITTEN.isoformat()], 0),
            ("the write time found by search", ["--gds", str(later), "--search", "2026-12-28T01:30:00", "10"], 0),
            ("another time", ["--gds", str(good), "--time", (WRITTEN + datetime.timedelta(seconds=1)).isoformat()], 1),
            ("one coordinate moved", ["--gds", str(moved), "--time", WRITTEN.isoformat()], 1),
            ("a cut file", ["--gds", str(cut), "--time", WRITTEN.isoformat()], 1),
            ("a missing file", ["--gds", str(pathlib.Path(folder) / "none.gds"), "--time", WRITTEN.isoformat()], 1),
        ]
        for name, arguments, expected in cases:
            print(f"{name}:")
            status = run([*arguments, "--sha256", digest])
            if (status == 0) != (expected == 0):
                failures.append(name)

    if failures:
        print(f"release-digest-bad-inputs: FAIL on {', '.join(failures)}")
        sys.exit(1)
    print("release-digest-bad-inputs: PASS (passes on the release's layout, fails on every bad input)")


if __name__ == "__main__":
    main()
