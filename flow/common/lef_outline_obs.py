#!/usr/bin/env python3
# ============================================================
# lef_outline_obs.py  Tile LEF obstructions over the whole outline
# ============================================================
# write_abstract_lef -bloat_occupied_layers sizes each layer's obstruction
# from the routed shapes, so it moves with every route (the tile's lowest
# wire sets its south edge). The top is placed and routed on a committed
# copy of the tile's LEF before the tile is routed, so the obstructions are
# replaced by the outline, which every route lies within. The pins, all on
# the spine edge, are kept as written.
import re
import sys

NOTE = "# Written by write_abstract_lef, obstructions set to the outline by flow/common/lef_outline_obs.py\n"


def fail(message):
    print(f"lef_outline_obs: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: lef_outline_obs.py FILE.lef")
    path = sys.argv[1]
    lines = [line for line in open(path).readlines() if line != NOTE]

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
        if match:
            if size:
                fail(f"{path}: more than one SIZE")
            size = match.groups()
    if not size:
        fail(f"{path}: no SIZE")

    out = [NOTE]
    in_obs = False
    obs_seen = False
    layer = None
    layer_written = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            obs_seen = True
            out.append(line)
            continue
        if in_obs:
            if stripped == "END":
                in_obs = False
                out.append(line)
                continue
            match = re.match(r"LAYER\s+(\S+)\s*;$", stripped)
            if match:
                layer = match.group(1)
                layer_written = False
                out.append(line)
                continue
            if re.match(r"RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;$", stripped):
                if layer is None:
                    fail(f"{path}: RECT before any LAYER in OBS")
                if not layer_written:
                    indent = line[:len(line) - len(line.lstrip())]
                    out.append(f"{indent}RECT  0 0 {size[0]} {size[1]} ;\n")
                    layer_written = True
                continue
            fail(f"{path}: unread line in OBS: {stripped}")
        out.append(line)
    if not obs_seen:
        fail(f"{path}: no OBS")
    if in_obs:
        fail(f"{path}: OBS without END")

    open(path, "w").writelines(out)


if __name__ == "__main__":
    main()
