# ============================================================
# release_digest.py  A GDS against a release's digest
# ============================================================
# A GDS carries its write time in every library and structure header, so a
# file written again from the same database has another digest. The file is
# compared with the release's SHA-256 after each of those time stamps is set
# to the release's write time; --search finds that time within a window.

import argparse
import datetime
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def time_stamps(data):
    offsets = []
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if record in (BGNLIB, BGNSTR):
            offsets.append(position + 4)
        position += length
    if position != len(data) and data[position:].strip(b"\x00"):
        raise ValueError(f"records end at byte {position} of {len(data)}")
    return offsets


def stamped(data, offsets, when):
    fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    stamp = struct.pack(">12H", *fields, *fields)
    for offset in offsets:
        data[offset:offset + 24] = stamp
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sha256", required=True, help="the release's digest, or its first hex digits")
    parser.add_argument("--time", help="the release's write time, YYYY-MM-DDTHH:MM:SS")
    parser.add_argument("--search", nargs=2, metavar=("FROM", "MINUTES"),
                        help="find the write time from FROM over MINUTES")
    arguments = parser.parse_args()

    prefix = arguments.sha256.lower()
    if len(prefix) < 16 or any(character not in "0123456789abcdef" for character in prefix):
        sys.exit("release_digest: FAIL the digest needs at least 16 hex digits")
    try:
        data = bytearray(open(arguments.gds, "rb").read())
        offsets = time_stamps(data)
    except (OSError, ValueError, struct.error) as error:
        sys.exit(f"release_digest: FAIL {arguments.gds}: {error}")
    if not offsets:
        sys.exit(f"release_digest: FAIL {arguments.gds}: no library or structure header")

    if arguments.search:
        start = datetime.datetime.fromisoformat(arguments.search[0])
        for second in range(int(arguments.search[1]) * 60):
            when = start + datetime.timedelta(seconds=second)
            digest = stamped(data, offsets, when)
            if digest.startswith(prefix):
                print(f"release_digest: found {arguments.gds} written at {when.isoformat()}: SHA-256 {digest}")
                return
        sys.exit(f"release_digest: FAIL no write time in the window gives {prefix}")

    if not arguments.time:
        sys.exit("release_digest: FAIL give --time or --search")
    when = datetime.datetime.fromisoformat(arguments.time)
    digest = stamped(data, offsets, when)
    verdict = "PASS" if digest.startswith(prefix) else "FAIL"
    print(f"release_digest: {verdict} {arguments.gds} with time stamps {when.isoformat()} ({len(offsets)} headers):"
          f" SHA-256 {digest}, release {prefix}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
