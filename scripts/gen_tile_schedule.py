#!/usr/bin/env python3
# ============================================================
# gen_tile_schedule.py  Generates and checks the tile schedule package
# ============================================================
"""Writes rtl/lku_tile_schedule_pkg.sv (with --write) after checking it."""

import argparse
import pathlib
import random
import sys

# ============================================================
# Sizes
# ============================================================
P = (1 << 31) - 1
SLOTS = 384
WINDOW_ROWS = 8
BANKS = 3
SUPPORTED_MULTIPLIERS = (3,)
LATENCY = 5

# Lane operands are registered: the lane sums of side A and side B are
# formed one cycle before the multiply issues, and a bank entry is read one
# cycle before that. A product reaches the assembler in carry-save form one
# cycle before the canonical product, so the assembler spends one cycle in
# the carry-save tree and one in the final add.
LANE_FETCH_A = 1
LANE_FETCH_B = 1
ASM_TREE = 3
ASM_WRITE = 4

# bank entries: d(1) .. d(8) at 0 .. 7, scaled q(2) .. q(7) at 8 .. 13
READ_ENTRIES = 14


def d_entry(k):
    return k - 1


def q_entry(k):
    return 8 + (k - 2)


# ============================================================
# Field arithmetic (schoolbook)
# ============================================================
def cm_mul(x, y):
    return ((x[0] * y[0] - x[1] * y[1]) % P, (x[0] * y[1] + x[1] * y[0]) % P)


def cm_add(x, y):
    return ((x[0] + y[0]) % P, (x[1] + y[1]) % P)


def cm_sub(x, y):
    return ((x[0] - y[0]) % P, (x[1] - y[1]) % P)


def qm_mul(x, y):
    a, b = (x[0], x[1]), (x[2], x[3])
    c, d = (y[0], y[1]), (y[2], y[3])
    first = cm_add(cm_mul(a, c), cm_mul(cm_mul(b, d), (2, 1)))
    second = cm_add(cm_mul(a, d), cm_mul(b, c))
    return (first[0], first[1], second[0], second[1])


def qm_inverse(x):
    a, b = (x[0], x[1]), (x[2], x[3])
    norm = cm_sub(cm_mul(a, a), cm_mul(cm_mul(b, b), (2, 1)))
    scale = pow((norm[0] * norm[0] + norm[1] * norm[1]) % P, P - 2, P)
    norm_inverse = (norm[0] * scale % P, (-norm[1]) * scale % P)
    first = cm_mul(a, norm_inverse)
    second = cm_mul(((-b[0]) % P, (-b[1]) % P), norm_inverse)
    return (first[0], first[1], second[0], second[1])


def qm_scale(x, value):
    return tuple(limb * value % P for limb in x)


# ============================================================
# Control fields
# ============================================================
# One bit of the control word, or a group of bits given by width. The
# package holds one column per bit, bit n of a column being phase n.
MUL_A_SOURCES = ["LANE"] + [f"CHAL{n}" for n in range(8)] + [f"QR{n}" for n in range(4)] + \
                [f"RD{n}" for n in range(4)] + ["EXP"] + [f"UV{n}" for n in range(4)] + ["NR", "NI"]
MUL_B_SOURCES = ["LANE", "V1", "V2", "W", "EXP", "X0", "A4", "S", "NR", "NI"]
SINGLE_DESTINATIONS = ["EXP"] + [f"BR{n}" for n in range(4)] + [f"BANK{n}" for n in range(4)]
ASSEMBLER_DESTINATIONS = ["QR_X", "QR_Y", "BR0_X", "BR0_Y", "BR1_X", "BR1_Y", "INV_X", "INV_Y", "N", "U", "V"]
BANK_WRITE_ENTRIES = [d_entry(7), d_entry(8)] + [q_entry(k) for k in range(2, 8)]


def control_fields(multipliers):
    fields = []
    for j in range(multipliers):
        fields += [(f"MUL{j}_A_{name}", 1) for name in MUL_A_SOURCES]
        fields += [(f"MUL{j}_B_{name}", 1) for name in MUL_B_SOURCES]
        fields += [(f"MUL{j}_STAGE", 2)]
        fields += [(f"SGL{j}_{name}", 1) for name in SINGLE_DESTINATIONS] + [(f"SGL{j}_STAGE", 2)]
    fields += [(name, 1) for name in ("LA_QR", "LA_BR0", "LA_BR1", "LA_X", "LA_Y",
                                      "LB_BANK", "LB_N", "LB_QR", "LB_X", "LB_Y", "LB_NEG_R", "LB_NEG_I",
                                      "ALPHA_L")]
    fields += [(f"RD_ENTRY{n}", 1) for n in range(READ_ENTRIES)] + [("RD_STAGE", 2), ("QR_LOAD", 1)]
    fields += [(name, 1) for name in ("ASM_P0", "ASM_P1", "ASM_P2", "ASM_PASS", "ALPHA_ASM")]
    fields += [(f"ASM_{name}", 1) for name in ASSEMBLER_DESTINATIONS] + [("ASM_STAGE", 2)]
    fields += [(f"BW_ENTRY{n}", 1) for n in BANK_WRITE_ENTRIES] + [("BW_STAGE", 2)]
    fields += [("COPY_X0", 1), ("COPY_A4", 1), ("COPY_S", 1), ("COPY_STAGE", 2)]
    fields += [("ROW_LOAD", 1), ("ROW_LOAD_ROW", 3), ("RELEASE", 1)]
    fields += [(f"CMP_L{limb}_M{j}", 1) for limb in range(4) for j in range(multipliers)]
    fields += [(f"CMP_INIT{limb}", 1) for limb in range(4)] + [("CMP_DONE", 1), ("CMP_ROW", 3)]
    fields += [("W_ROW", 3)]
    fields += [("PUSH", 1), ("PUSH_ROW", 3), ("PUSH_STAGE", 2)]
    return fields


# ============================================================
# Modulo reservation table
# ============================================================
class Schedule:
    def __init__(self, multipliers):
        self.multipliers = multipliers
        self.period = SLOTS // multipliers
        self.table = {}
        self.controls = {}
        self.events = {}
        self.slot_owner = {}
        self.values = {}

    def free(self, reservations):
        seen = set()
        for resource, time, share in reservations:
            key = (resource, time % self.period)
            if key in seen and share is None:
                return False
            seen.add(key)
            if key in self.table and (share is None or self.table[key] != share):
                return False
        return True

    def commit(self, reservations, controls, owner):
        for resource, time, share in reservations:
            self.table[(resource, time % self.period)] = share if share is not None else owner
            if resource.startswith("mul"):
                self.slot_owner[(resource, time)] = owner
        for time, name, value in controls:
            previous = self.controls.setdefault(time, {}).get(name)
            if previous is not None and previous != value:
                raise RuntimeError(f"control {name} set twice at {time}")
            self.controls[time][name] = value

    def place(self, earliest, build, owner, latest=None):
        limit = latest if latest is not None else 4 * SLOTS
        for time in range(earliest, limit + 1):
            attempt = build(time)
            if attempt is None:
                continue
            reservations, controls = attempt
            if self.free(reservations):
                self.commit(reservations, controls, owner)
                self.events[owner] = time
                return time
        raise RuntimeError(f"no slot for {owner} from {earliest}")

    def snapshot(self):
        return (dict(self.table), {t: dict(c) for t, c in self.controls.items()}, dict(self.events),
                dict(self.slot_owner), dict(self.values))

    def restore(self, saved):
        self.table, controls, self.events, self.slot_owner, self.values = saved
        self.controls = {t: dict(c) for t, c in controls.items()}

    def value(self, name, written, last_read, copies):
        self.values[name] = (written, last_read, copies)


def stage_of(time, period):
    return time // period


# ============================================================
# Operation builders
# ============================================================
def lane_controls(time, period, multipliers, la, la_part, lb, lb_part, lb_negate=(0, 0), entry=None):
    controls = []
    for j in range(multipliers):
        controls += [(time, f"MUL{j}_A_LANE", 1), (time, f"MUL{j}_B_LANE", 1)]
    time_a = time - LANE_FETCH_A
    time_b = time - LANE_FETCH_B
    controls += [(time_a, f"LA_{la}", 1), (time_b, f"LB_{lb}", 1)]
    for flag, name, when in (("x" in la_part, "LA_X", time_a), ("y" in la_part, "LA_Y", time_a),
                             ("x" in lb_part, "LB_X", time_b), ("y" in lb_part, "LB_Y", time_b),
                             (lb_negate[0], "LB_NEG_R", time_b), (lb_negate[1], "LB_NEG_I", time_b)):
        if flag:
            controls.append((when, name, 1))
    reservations = [(f"mul{j}", time, None) for j in range(multipliers)]
    reservations += [("lane_a", time_a, None), ("lane_b", time_b, None)]
    if entry is not None:
        # the read port is registered: the entry is read one cycle ahead of the lane sums
        read = time_b - 1
        controls += [(read, f"RD_ENTRY{entry}", 1), (read, "RD_STAGE", stage_of(read, period))]
        reservations.append(("read", read, (entry, stage_of(read, period))))
    return reservations, controls


def assembler_controls(time, period, mode, destinations):
    tree = time + ASM_TREE
    write = time + ASM_WRITE
    controls = [(tree, f"ASM_{mode}", 1), (write, "ASM_STAGE", stage_of(write, period))]
    for destination in destinations:
        controls.append((write, f"ASM_{destination}", 1))
    return controls


def lane_part(time, period, multipliers, part):
    """One CM31 product; part = (la, la_part, lb, lb_part, negate, entry)."""
    la, la_part, lb, lb_part, negate, entry = part
    return lane_controls(time, period, multipliers, la, la_part, lb, lb_part, negate, entry)


def place_lane_group(schedule, multipliers, owner, readies, parts, arrivals, max_span=12, latest=None):
    """CM31 products in increasing cycles, only singles between them.

    parts[n] is the lane operand choice of product n, arrivals[n] a list of
    (mode, destinations) for its arrival four cycles later. A group with a
    P0 product holds the H register from the first arrival to the last.
    """
    period = schedule.period
    holds = any(mode in ("P0", "P1") for mode, _ in arrivals)
    limit = latest if latest is not None else 4 * SLOTS
    for first in range(readies[0], limit + 1):
        times = []
        reservations = []
        controls = []
        previous = first - 1
        ok = True
        for n, part in enumerate(parts):
            found = None
            for time in range(max(previous + 1, readies[n]), first + max_span):
                attempt = lane_part(time, period, multipliers, part)
                if schedule.free(reservations + attempt[0]):
                    found = (time, attempt)
                    break
            if found is None:
                ok = False
                break
            time, attempt = found
            if n == 0 and time != first:
                ok = False
                break
            times.append(time)
            reservations += attempt[0]
            controls += attempt[1]
            mode, destinations = arrivals[n]
            controls += assembler_controls(time, period, mode, destinations)
            previous = time
        if not ok:
            continue
        if holds:
            reservations += [("hold", t, None) for t in range(times[0] + ASM_TREE, times[-1] + ASM_TREE + 1)]
        if schedule.free(reservations):
            schedule.commit(reservations, controls, owner)
            schedule.events[owner] = times[0]
            return times
    raise RuntimeError(f"no slot for {owner} from {readies[0]}")


def qm31_parts(la, lb, entry):
    return [(la, part, lb, part, (0, 0), entry) for part in ("x", "y", "xy")]


def qm31_arrivals(x_destinations, y_destinations):
    return [("P0", []), ("P1", x_destinations), ("P2", y_destinations)]


def single_controls(time, period, j, a_source, b_source, destinations, staged=True):
    controls = [(time, f"MUL{j}_A_{a_source}", 1), (time, f"MUL{j}_B_{b_source}", 1)]
    if staged:
        controls.append((time, f"MUL{j}_STAGE", stage_of(time, period)))
    for destination in destinations:
        controls.append((time + 4, f"SGL{j}_{destination}", 1))
    if destinations:
        controls.append((time + 4, f"SGL{j}_STAGE", stage_of(time + 4, period)))
    return controls


# ============================================================
# Window schedule
# ============================================================
# compress products: (limb, row value); the challenge limb is limb for v1
# (alpha) and 4 + limb for v2 (alpha^2)
COMPRESS_PRODUCTS = [(limb, "V1") for limb in range(4)] + [(limb, "V2") for limb in range(4)]

# steps i and i + 25 of x^(p - 2) lie 128 cycles apart after a 3-cycle pause
EXP_PAUSE_AFTER = 12
EXP_PAUSE = 3


def exponent_steps():
    """(right operand, copy of the result) per step of x^(p - 2); left is E."""
    steps = [("EXP", None), ("X0", "S")]
    steps += [("EXP", None)] * 2 + [("S", "A4")]
    steps += [("EXP", None)] * 4 + [("A4", "S")]
    steps += [("EXP", None)] * 8 + [("S", None)]
    steps += [("EXP", None)] * 8 + [("S", None)]
    steps += [("EXP", None)] * 4 + [("A4", None)]
    steps += [("EXP", None)] * 1 + [("X0", None)]
    steps += [("EXP", None)] * 2 + [("X0", None)]
    return steps


def build_schedule(multipliers):
    """Start of the exponentiation that gives the shortest window lifetime."""
    failures = []
    best = None
    for exp_start in range(60, 2 * SLOTS // multipliers):
        try:
            schedule = build_schedule_at(multipliers, exp_start)
        except RuntimeError as error:
            failures.append(f"{exp_start}: {error}")
            continue
        if best is None or schedule.lifetime < best.lifetime:
            best = schedule
    if best is None:
        raise RuntimeError("no schedule; " + "; ".join(failures[-3:]))
    return best


def exponent_time(exp_start, index):
    return exp_start + LATENCY * index + (EXP_PAUSE if index > EXP_PAUSE_AFTER else 0)


def build_schedule_at(multipliers, exp_start):
    schedule = Schedule(multipliers)
    period = schedule.period
    mults = list(range(multipliers))
    steps = exponent_steps()

    def single(a_source, b_source, destinations, extra=(), extra_reservations=(), prefer=None, latest=None):
        def build(start):
            if latest is not None and start > latest:
                return None
            for j in (prefer or mults):
                reservations = [(f"mul{j}", start, None)] + [r(start) for r in extra_reservations]
                if not schedule.free(reservations):
                    continue
                controls = single_controls(start, period, j, a_source, b_source, destinations)
                controls += [c for make in extra for c in make(start)]
                return reservations, controls
            return None
        return build

    def exp_write(s):
        return (f"expw{stage_of(s + 4, period) % 2}", s + 4, None)

    # ---------------- exponentiation, reserved first ----------------
    # x^(p - 2) is the longest serial path. Its steps are placed L apart,
    # with one pause so that the overlapping steps of two windows share cycles.
    for index, (right, copy) in enumerate(steps):
        time = exponent_time(exp_start, index)
        extra = []
        more = [exp_write]
        if copy is not None:
            extra.append(lambda s, copy=copy: [(s + 4, f"COPY_{copy}", 1),
                                               (s + 4, "COPY_STAGE", stage_of(s + 4, period))])
            more.append(lambda s: ("copy", s + 4, None))
        schedule.place(time, single("EXP", right, ["EXP"], extra, more, prefer=list(reversed(mults))),
                       f"exp{index}", latest=time)
    e_ready = exponent_time(exp_start, len(steps) - 1) + LATENCY

    # ---------------- stage 0 builders ----------------
    def bank_write(entry):
        return lambda s: ("bankw", s + 4, (entry, stage_of(s + 4, period)))

    def bank_write_controls(entry):
        return lambda s: [(s + 4, f"BW_ENTRY{entry}", 1), (s + 4, "BW_STAGE", stage_of(s + 4, period))]

    def scale(name, source, weight_row, entry, ready_x, ready_y, deadline_x=None, deadline_y=None,
              read_entry=None):
        """Four singles: limb n of source times W(weight_row) into a bank entry."""
        times = []
        for limb in range(4):
            ready = ready_x if limb < 2 else ready_y
            deadline = deadline_x if limb < 2 else deadline_y
            extra = [bank_write_controls(entry), lambda s, weight_row=weight_row: [(s, "W_ROW", weight_row - 1)]]
            reservations = [bank_write(entry), lambda s, weight_row=weight_row: ("wread", s, weight_row)]
            if read_entry is not None:
                extra.append(lambda s: [(s - 1, f"RD_ENTRY{read_entry}", 1),
                                        (s - 1, "RD_STAGE", stage_of(s - 1, period))])
                reservations.append(lambda s: ("read", s - 1, (read_entry, stage_of(s - 1, period))))
            build = single(f"{source}{limb}", "W", [f"BANK{limb}"], extra, reservations, latest=deadline)
            times.append(schedule.place(ready, build, f"{name}_{limb}", latest=deadline))
        schedule.value(f"w{weight_row}", row_time[weight_row], max(times), 1)
        return times

    # ---------------- compress ----------------
    row_time = {}
    d_ready = {}
    d_written = {}
    compress_state = {"next_load": 0, "last_arrival": -1}

    def compress(k):
        def build(start):
            reservations = [("pop", start, None)]
            controls = [(start, "ROW_LOAD", 1), (start, "ROW_LOAD_ROW", k - 1)]
            issues = []
            for limb, value in COMPRESS_PRODUCTS:
                other = [t for (l, _), t in zip(COMPRESS_PRODUCTS, issues) if l == limb]
                placed = None
                for time in range(max(start + 1, compress_state["last_arrival"] - 3), start + 24):
                    if time in other:
                        continue
                    for j in mults:
                        if schedule.free(reservations + [(f"mul{j}", time, None)]):
                            placed = (time, j)
                            break
                    if placed:
                        break
                if placed is None:
                    return None
                time, j = placed
                issues.append(time)
                reservations.append((f"mul{j}", time, None))
                challenge = limb if value == "V1" else 4 + limb
                controls += single_controls(time, period, j, f"CHAL{challenge}", value, [], staged=False)
                first = not other or other[0] > time
                # the product is registered per limb, then accumulated
                controls.append((time + 4, f"CMP_L{limb}_M{j}", 1))
                if first:
                    controls.append((time + 5, f"CMP_INIT{limb}", 1))
                    if other:
                        raise RuntimeError("compress products out of order")
            first_arrival = min(issues) + 4
            last_arrival = max(issues) + 4
            if last_arrival + 2 >= period:
                return None
            reservations += [("cmp", t, None) for t in range(first_arrival + 1, last_arrival + 3)]
            controls += [(last_arrival + 2, "CMP_DONE", 1), (last_arrival + 2, "CMP_ROW", k - 1)]
            limb0_first = min(t for (l, _), t in zip(COMPRESS_PRODUCTS, issues) if l == 0) + 4
            build.result = (max(issues), limb0_first, last_arrival)
            return reservations, controls

        row_time[k] = schedule.place(compress_state["next_load"], build, f"compress{k}")
        last_mux, limb0_first, last_arrival = build.result
        compress_state["next_load"] = max(last_mux, limb0_first)
        compress_state["last_arrival"] = last_arrival
        # accumulated one cycle after the last arrival, stored from the
        # registered sum one cycle later; a lane reads the bank one cycle
        # ahead of its lane sums
        d_ready[k] = last_arrival + 4 + LANE_FETCH_B
        d_written[k] = last_arrival + 2

    # ---------------- product chain with scaled stores ----------------
    def qr_load(start):
        controls = [(start, "QR_LOAD", 1), (start - 1, f"RD_ENTRY{d_entry(8)}", 1),
                    (start - 1, "RD_STAGE", stage_of(start - 1, period))]
        return [("read", start - 1, (d_entry(8), stage_of(start - 1, period)))], controls

    compress(8)
    compress(7)
    qr_time = schedule.place(d_ready[8], qr_load, "qr_load")
    qr_x_ready = qr_y_ready = qr_time + 1
    qr_x_lane = qr_y_lane = qr_time + 1 + LANE_FETCH_A
    pending = ("scale8", 7, d_entry(8))
    chain_times = {}
    for k in range(7, 0, -1):
        if k < 7:
            compress(k)
        earliest = 0
        while True:
            saved = schedule.snapshot()
            readies = [max(qr_x_lane, d_ready[k], earliest), max(qr_y_lane, d_ready[k]),
                       max(qr_x_lane, qr_y_lane, d_ready[k])]
            times = place_lane_group(schedule, multipliers, f"chain{k}", readies,
                                     qm31_parts("QR", "BANK", d_entry(k)), qm31_arrivals(["QR_X"], ["QR_Y"]),
                                     max_span=5)
            try:
                if times[2] - LANE_FETCH_A > times[1] + 4:
                    raise RuntimeError("chain reads its own result")
                name, weight_row, entry = pending
                scale(name, "QR", weight_row, entry, qr_x_ready, qr_y_ready, times[1] + 4, times[2] + 4)
                break
            except RuntimeError:
                schedule.restore(saved)
                earliest = times[0] + 1
        chain_times[k] = times
        qr_x_ready = times[1] + 5
        qr_y_ready = times[2] + 5
        qr_x_lane = qr_x_ready + LANE_FETCH_A
        qr_y_lane = qr_y_ready + LANE_FETCH_A
        pending = (f"scale{k}", k - 1, q_entry(k))
    # after chain1, QR holds q(1), which is not stored

    # alpha^2 borrows the lane products of chain7 in a challenge period
    alpha_times = chain_times[7]
    if alpha_times[2] + ASM_WRITE >= period or alpha_times[0] - max(LANE_FETCH_A, LANE_FETCH_B) < 0:
        raise RuntimeError("chain7 leaves stage 0; alpha^2 cannot borrow it")
    # alpha^2 puts alpha on both lanes in the same cycle, so one control bit
    # (and one source register in the datapath) serves both lanes.
    if LANE_FETCH_A != LANE_FETCH_B:
        raise RuntimeError("ALPHA_L selects alpha on both lanes at once: lane fetch leads must be equal")
    for time in alpha_times:
        schedule.commit([], [(time - LANE_FETCH_A, "ALPHA_L", 1),
                             (time + ASM_WRITE, "ALPHA_ASM", 1)], "alpha")

    # d(7) is stored scaled by w(8), so that R(7) d(7) is term 8
    scale("scale_d7", "RD", 8, d_entry(7), chain_times[7][2] - 3, chain_times[7][2] - 3, read_entry=d_entry(7))
    schedule.place(row_time[1] + 1, lambda t: ([("release", t, None)], [(t, "RELEASE", 1)]), "release")

    # stored values: the d(8) entry holds q'(8), the d(7) entry d'(7)
    for k in range(1, 9):
        schedule.value(f"d{k}" if k not in (7, 8) else ("d7s" if k == 7 else "q8"), d_written[k], None, BANKS)
    for k in range(2, 8):
        schedule.value(f"q{k}", schedule.events[f"scale{k}_0"] + 4, None, BANKS)

    # ---------------- norm to CM31 ----------------
    qr_lane = LANE_FETCH_A if LANE_FETCH_A > LANE_FETCH_B else LANE_FETCH_B
    readies = [max(qr_x_ready, qr_y_ready - 1) + qr_lane, max(qr_x_ready, qr_y_ready) + qr_lane]
    parts = [("QR", "x", "QR", "x", (0, 0), None), ("QR", "y", "QR", "y", (1, 1), None)]
    norm_times = place_lane_group(schedule, multipliers, "norm", readies, parts, [("P0", []), ("P1", ["N"])])
    n_ready = norm_times[1] + 5
    n_lane = max(n_ready + LANE_FETCH_B, max(qr_x_ready, qr_y_ready) + LANE_FETCH_A)

    u_time = place_lane_group(schedule, multipliers, "u", [n_lane], [("QR", "x", "N", "x", (0, 1), None)],
                              [("PASS", ["U"])])[0]
    v_time = place_lane_group(schedule, multipliers, "v", [n_lane], [("QR", "y", "N", "x", (1, 0), None)],
                              [("PASS", ["V"])])[0]
    qr_last_read = max(norm_times[1], u_time, v_time)
    uv_ready = max(u_time, v_time) + 5

    # ---------------- norm to the base field, just before the exponentiation ----------------
    def norm_base(start):
        # one of the two products comes from multiplier 1, so that the
        # exponent register adds one product of multiplier 1 to one other
        free = [j for j in mults if schedule.free([(f"mul{j}", start, None)])]
        reservations = [exp_write(start), ("copy", start + 4, None)]
        if 1 not in free or len(free) < 2 or not schedule.free(reservations):
            return None
        j1, j2 = 1, next(j for j in free if j != 1)
        controls = single_controls(start, period, j1, "NR", "NR", ["EXP"])
        controls += single_controls(start, period, j2, "NI", "NI", ["EXP"])
        controls += [(start + 4, "COPY_X0", 1), (start + 4, "COPY_STAGE", stage_of(start + 4, period))]
        return [(f"mul{j1}", start, None), (f"mul{j2}", start, None)] + reservations, controls

    nn_time = schedule.place(n_ready, norm_base, "norm_base", latest=exp_start - LATENCY)
    n_last_read = max(u_time, v_time, nn_time)
    exp_first_write = nn_time + 4

    # ---------------- R(1) = t (U + V u) in BR1 ----------------
    final_times = []
    for limb in range(4):
        final_times.append(schedule.place(max(e_ready, uv_ready), single(f"UV{limb}", "EXP", [f"BR{limb}"]),
                                          f"final{limb}"))
    exp_last_read = max(final_times)
    br_first_write = min(final_times) + 4

    # ---------------- back-multiplication ----------------
    # R(k) sits in BR(k mod 2). inv(k) = R(k) q'(k+1) is term k, and
    # R(7) d'(7) is term 8.
    pushes = {}
    last_push = [-100]
    inv_first_write = []
    br_reads = {0: 0, 1: 0}
    r_x_ready = max(final_times[0], final_times[1]) + 5 + LANE_FETCH_A
    r_y_ready = max(final_times[2], final_times[3]) + 5 + LANE_FETCH_A
    r_last = {}
    inv_last = {}

    def push_term(k, ready):
        def build(start):
            if start <= last_push[0]:
                return None
            return [("push", start, None)], [(start, "PUSH", 1), (start, "PUSH_ROW", k - 1),
                                             (start, "PUSH_STAGE", stage_of(start, period))]
        pushes[k] = schedule.place(max(ready, last_push[0] + 1), build, f"push{k}")
        last_push[0] = pushes[k]

    def back_op(name, buffer, entry, destinations, into_inv):
        overwrite = last_push[0] - 4 if into_inv else br_reads[1 - buffer] - 4
        readies = [r_x_ready, max(r_y_ready, overwrite), max(r_x_ready, r_y_ready, overwrite)]
        times = place_lane_group(schedule, multipliers, name, readies, qm31_parts(f"BR{buffer}", "BANK", entry),
                                 qm31_arrivals(destinations[0], destinations[1]))
        br_reads[buffer] = max(br_reads[buffer], times[2])
        if into_inv:
            inv_first_write.append(times[1] + 4)
        return times

    for k in range(1, 8):
        buffer = k % 2
        quotient = q_entry(k + 1) if k + 1 <= 7 else d_entry(8)
        if k < 7:
            times = back_op(f"back_r{k}", buffer, d_entry(k), ([f"BR{1 - buffer}_X"], [f"BR{1 - buffer}_Y"]), False)
            r_last[k] = times[2]
            inv_times = back_op(f"back_i{k}", buffer, quotient, (["INV_X"], ["INV_Y"]), True)
            inv_last[k] = inv_times[2]
            push_term(k, inv_times[2] + 5)
            r_x_ready = times[1] + 5 + LANE_FETCH_A
            r_y_ready = times[2] + 5 + LANE_FETCH_A
        else:
            inv_times = back_op("back_i7", buffer, quotient, (["INV_X"], ["INV_Y"]), True)
            inv_last[7] = inv_times[2]
            push_term(7, inv_times[2] + 5)
            times = back_op("back_r7", buffer, d_entry(7), (["INV_X"], ["INV_Y"]), True)
            r_last[7] = times[2]
            push_term(8, times[2] + 5)

    # ---------------- value lifetimes ----------------
    for k in range(1, 8):
        name = f"d{k}" if k != 7 else "d7s"
        written, _, copies = schedule.values[name]
        schedule.value(name, written, r_last[k], copies)
    for k in range(2, 9):
        written, _, copies = schedule.values[f"q{k}"]
        schedule.value(f"q{k}", written, inv_last[k - 1], copies)
    for k in range(1, 9):
        schedule.value(f"zero{k}", d_written[k], pushes[k], BANKS)
    schedule.value("QR", qr_time, qr_last_read, 1)
    schedule.value("N", n_ready - 1, n_last_read, 1)
    schedule.value("E", exp_first_write, exp_last_read, 2)
    schedule.value("UV", min(u_time, v_time) + 4, exp_last_read, 2)
    schedule.value("BR", br_first_write, max(br_reads.values()), 1)
    schedule.value("INV", min(inv_first_write), pushes[8], 1)
    for name, (written, last_read, copies) in schedule.values.items():
        if last_read is None:
            raise RuntimeError(f"value {name} is never read")
        if last_read - written >= copies * period:
            raise RuntimeError(f"{name} lives {last_read - written} cycles in {copies} copies")

    schedule.lifetime = pushes[8] + 1
    schedule.stages = -(-schedule.lifetime // period)
    if schedule.stages > 4:
        raise RuntimeError(f"window lives {schedule.lifetime} cycles")
    schedule.pushes = pushes
    schedule.exp_start = exp_start
    return schedule


# ============================================================
# Control table by phase
# ============================================================
def fold(schedule):
    period = schedule.period
    table = {}
    for time, controls in schedule.controls.items():
        phase = time % period
        for name, value in controls.items():
            previous = table.setdefault(phase, {}).get(name)
            if previous is not None and previous != value:
                raise RuntimeError(f"phase {phase}: {name} claimed by two stages")
            table[phase][name] = value
    return table


# ============================================================
# Cycle-level execution
# ============================================================
class Executor:
    """Runs the control table as the RTL does, with field values."""

    def __init__(self, schedule, table, multipliers, rng):
        self.table = table
        self.multipliers = multipliers
        self.period = schedule.period
        self.stages = schedule.stages
        self.rng = rng
        self.products = [dict() for _ in range(multipliers)]
        garbage = lambda n: [rng.randrange(P) for _ in range(n)]  # noqa: E731
        self.reg = {
            "QR": garbage(4), "BR0": garbage(4), "BR1": garbage(4), "INV": garbage(4), "N": garbage(2),
            "H": garbage(2), "ASM": garbage(2), "M": garbage(3), "LANE_A": garbage(3), "LANE_B": garbage(3),
            "D": garbage(4), "CT": [None] * 4, "START0": garbage(1)[0], "ROW": garbage(3), "READ": garbage(4),
            "UV": [garbage(4), garbage(4)], "E": garbage(2), "X0": garbage(2), "A4": garbage(2), "S": garbage(2),
            "Z": garbage(4), "ALPHA": garbage(4), "ALPHA2": garbage(4), "W": garbage(8),
        }
        self.bank = [[garbage(4) for _ in range(READ_ENTRIES)] for _ in range(BANKS)]
        self.bank_zero = [[0] * 8 for _ in range(BANKS)]
        self.terms = []

    def run(self, items):
        """items: per period, None, ('window', rows, kind), ('z', v) or ('alpha', v)."""
        stages = [None] * self.stages
        for period_count, item in enumerate(items + [None] * self.stages):
            stages = [item] + stages[:-1]
            for phase in range(self.period):
                self.cycle(period_count, phase, stages)
        return self.terms

    def cycle(self, period_count, phase, stages):
        c = self.table.get(phase, {}).get
        reg = self.reg
        rng = self.rng
        nxt = {}
        absolute = period_count * self.period + phase
        chal = stages[0] if stages[0] is not None and stages[0][0] in ("z", "alpha") else None
        alpha_mode = chal is not None and chal[0] == "alpha"

        def bank(stage):
            return (period_count - stage) % BANKS

        def parity(stage):
            return (period_count - stage) % 2

        def window(stage):
            item = stages[stage]
            return item if item is not None and item[0] == "window" else None

        # ---------------- bank read port ----------------
        # registered read port: entries selected now are used next cycle
        read = reg["READ"]
        for entry in range(READ_ENTRIES):
            if c(f"RD_ENTRY{entry}"):
                nxt["READ"] = list(self.bank[bank(c("RD_STAGE", 0))][entry])

        # ---------------- lane operands ----------------
        def part(value, use_x, use_y, neg_r=0, neg_i=0):
            x = value[0:2] if use_x else [0, 0]
            y = value[2:4] if use_y and len(value) == 4 else [0, 0]
            r = (x[0] + y[0]) % P
            i = (x[1] + y[1]) % P
            r = (-r) % P if neg_r else r
            i = (-i) % P if neg_i else i
            return (r, i, (r + i) % P)

        la = lb = None
        if alpha_mode and c("ALPHA_L"):
            la = reg["ALPHA"]
        else:
            for name in ("QR", "BR0", "BR1"):
                if c(f"LA_{name}"):
                    la = reg[name]
        if alpha_mode and c("ALPHA_L"):
            lb = reg["ALPHA"]
        elif c("LB_BANK"):
            lb = read
        elif c("LB_N"):
            lb = reg["N"] + [0, 0]
        elif c("LB_QR"):
            lb = reg["QR"]
        lane_a = part(la, c("LA_X"), c("LA_Y")) if la is not None else (0, 0, 0)
        lane_b = part(lb, c("LB_X"), c("LB_Y"), c("LB_NEG_R"), c("LB_NEG_I")) if lb is not None else (0, 0, 0)
        if LANE_FETCH_A:
            nxt["LANE_A"] = lane_a
            lane_a = reg["LANE_A"]
        if LANE_FETCH_B:
            nxt["LANE_B"] = lane_b
            lane_b = reg["LANE_B"]

        # ---------------- multiplier operands ----------------
        w_value = reg["W"][c("W_ROW", 0)]
        challenge = reg["ALPHA"] + reg["ALPHA2"]
        for j in range(self.multipliers):
            par = parity(c(f"MUL{j}_STAGE", 0))
            a_sources = {"LANE": lane_a[j], "EXP": reg["E"][par], "NR": reg["N"][0], "NI": reg["N"][1]}
            a_sources.update({f"CHAL{n}": challenge[n] for n in range(8)})
            a_sources.update({f"QR{n}": reg["QR"][n] for n in range(4)})
            a_sources.update({f"RD{n}": (read[n] if read else 0) for n in range(4)})
            a_sources.update({f"UV{n}": reg["UV"][par][n] for n in range(4)})
            b_sources = {"LANE": lane_b[j], "V1": reg["ROW"][1], "V2": reg["ROW"][2], "W": w_value,
                         "EXP": reg["E"][par], "X0": reg["X0"][par], "A4": reg["A4"][par], "S": reg["S"][par],
                         "NR": reg["N"][0], "NI": reg["N"][1]}
            a_value = [v for name, v in a_sources.items() if c(f"MUL{j}_A_{name}")]
            b_value = [v for name, v in b_sources.items() if c(f"MUL{j}_B_{name}")]
            assert len(a_value) <= 1 and len(b_value) <= 1 and len(a_value) == len(b_value)
            if a_value:
                self.products[j][absolute + ASM_TREE] = a_value[0] * b_value[0] % P
        # carry-save products now, canonical products one cycle later
        early = []
        for j in range(self.multipliers):
            value = self.products[j].pop(absolute, None)
            early.append(value if value is not None else rng.randrange(P))
        m = reg["M"]
        nxt["M"] = early

        # ---------------- assembler ----------------
        h = reg["H"]
        e = early
        if c("ASM_P0"):
            nxt["H"] = [(e[0] - e[1]) % P, (e[2] - e[0] - e[1]) % P]
        if c("ASM_P1"):
            nxt["ASM"] = [(h[0] + 3 * e[0] - e[1] - e[2]) % P, (h[1] + 2 * e[2] - e[0] - 3 * e[1]) % P]
            nxt["H"] = [(h[0] + e[0] - e[1]) % P, (h[1] + e[2] - e[0] - e[1]) % P]
        if c("ASM_P2"):
            nxt["ASM"] = [(e[0] - e[1] - h[0]) % P, (e[2] - e[0] - e[1] - h[1]) % P]
        if c("ASM_PASS"):
            nxt["ASM"] = [(e[0] - e[1]) % P, (e[2] - e[0] - e[1]) % P]
        out = reg["ASM"]
        alpha_asm = alpha_mode and c("ALPHA_ASM")

        def write_half(target, base):
            value = list(nxt.get(target, reg[target]))
            value[base:base + 2] = out
            nxt[target] = value

        for name in ("QR", "BR0", "BR1", "INV"):
            for half, base in (("X", 0), ("Y", 2)):
                if c(f"ASM_{name}_{half}"):
                    write_half(name, base)
        if alpha_asm and c("ASM_QR_X"):
            write_half("ALPHA2", 0)
        if alpha_asm and c("ASM_QR_Y"):
            write_half("ALPHA2", 2)
        if c("ASM_N"):
            nxt["N"] = list(out)
        for name, base in (("U", 0), ("V", 2)):
            if c(f"ASM_{name}"):
                uv = [list(x) for x in nxt.get("UV", reg["UV"])]
                uv[parity(c("ASM_STAGE", 0))][base:base + 2] = out
                nxt["UV"] = uv

        # ---------------- single results ----------------
        exp_next = [0, 0]
        exp_written = [False, False]
        bank_writes = []
        entries = [n for n in BANK_WRITE_ENTRIES if c(f"BW_ENTRY{n}")]
        exp_parities = [parity(c(f"SGL{j}_STAGE", 0)) for j in (0, 2) if c(f"SGL{j}_EXP")]
        # the RTL merges multipliers 0 and 2 into one adder input
        assert len(exp_parities) == len(set(exp_parities)), "multipliers 0 and 2 write one exponent register"
        for j in range(self.multipliers):
            if c(f"SGL{j}_EXP"):
                par = parity(c(f"SGL{j}_STAGE", 0))
                exp_next[par] = (exp_next[par] + m[j]) % P
                exp_written[par] = True
            for limb in range(4):
                if c(f"SGL{j}_BR{limb}"):
                    value = list(nxt.get("BR1", reg["BR1"]))
                    value[limb] = m[j]
                    nxt["BR1"] = value
                if c(f"SGL{j}_BANK{limb}"):
                    bank_writes.append((bank(c("BW_STAGE", 0)), entries[0], limb, m[j]))
        copy_parity = parity(c("COPY_STAGE", 0))
        for par in (0, 1):
            if not exp_written[par]:
                continue
            for name, flag in (("E", True), ("X0", c("COPY_X0")), ("A4", c("COPY_A4")), ("S", c("COPY_S"))):
                if flag and (name == "E" or par == copy_parity):
                    value = list(nxt.get(name, reg[name]))
                    value[par] = exp_next[par]
                    nxt[name] = value

        # ---------------- compress ----------------
        z = reg["Z"]
        d_next = list(reg["D"])
        terms = [None] * 4
        for limb in range(4):
            for j in range(self.multipliers):
                if c(f"CMP_L{limb}_M{j}"):
                    terms[limb] = m[j]
            if reg["CT"][limb] is not None:
                base = reg["D"][limb]
                if c(f"CMP_INIT{limb}"):
                    base = reg["START0"] if limb == 0 else z[limb]
                d_next[limb] = (base - reg["CT"][limb]) % P
        nxt["CT"] = terms
        nxt["D"] = d_next
        nxt["START0"] = (z[0] - reg["ROW"][0]) % P
        d_writes = []
        if c("CMP_DONE"):
            final = list(reg["D"])
            k = c("CMP_ROW", 0) + 1
            item = window(0)
            pad = item is None or k > len(item[1])
            zero = final == [0, 0, 0, 0] and not pad
            if pad or zero:
                final = [1, 0, 0, 0]
            d_writes.append((bank(0), k - 1, final, 1 if zero else 0))
        if c("ROW_LOAD"):
            k = c("ROW_LOAD_ROW", 0) + 1
            item = window(0)
            weights = list(nxt.get("W", reg["W"]))
            if item is not None and k <= len(item[1]):
                row = item[1][k - 1]
                nxt["ROW"] = [row[0], row[1], row[2]]
                weights[k - 1] = 1 if item[2] == "row" else row[3]
            else:
                nxt["ROW"] = [rng.randrange(P) for _ in range(3)]
                weights[k - 1] = rng.randrange(P)
            nxt["W"] = weights

        if c("QR_LOAD"):
            nxt["QR"] = list(read)

        # ---------------- terms ----------------
        if c("PUSH"):
            k = c("PUSH_ROW", 0) + 1
            stage = c("PUSH_STAGE", 0)
            item = window(stage)
            if item is not None and k <= len(item[1]):
                flag = self.bank_zero[bank(stage)][k - 1]
                self.terms.append((tuple([0, 0, 0, 0] if flag else reg["INV"]), flag))

        # ---------------- challenge loads at phase 0 ----------------
        if chal is not None and phase == 0:
            nxt["Z" if chal[0] == "z" else "ALPHA"] = list(chal[1])

        # ---------------- clock edge ----------------
        for name, value in nxt.items():
            reg[name] = value
        for bank_index, entry, limb, value in bank_writes:
            self.bank[bank_index][entry][limb] = value
        for bank_index, entry, value, flag in d_writes:
            self.bank[bank_index][entry] = value
            self.bank_zero[bank_index][entry] = flag


def expected_terms(items):
    terms = []
    z = alpha = None
    for item in items:
        if item is None:
            continue
        if item[0] in ("z", "alpha"):
            z, alpha = (item[1], alpha) if item[0] == "z" else (z, item[1])
            continue
        alpha2 = qm_mul(alpha, alpha)
        for v0, v1, v2, weight in item[1]:
            total = [((v0 if n == 0 else 0) + a * v1 + b * v2) % P for n, (a, b) in enumerate(zip(alpha, alpha2))]
            denominator = tuple((zl - s) % P for zl, s in zip(z, total))
            if denominator == (0, 0, 0, 0):
                terms.append(((0, 0, 0, 0), 1))
            else:
                terms.append((qm_scale(qm_inverse(denominator), 1 if item[2] == "row" else weight), 0))
    return terms


def self_check(schedule, table, multipliers, seed):
    rng = random.Random(seed)
    qm = lambda: tuple(rng.randrange(P) for _ in range(4))  # noqa: E731
    base_z = (rng.randrange(P), 0, 0, 0)

    def rows(count, zero_at=()):
        result = []
        for n in range(count):
            if n in zero_at:
                result.append((base_z[0], 0, 0, rng.randrange(P)))
            else:
                result.append((rng.randrange(P), rng.randrange(P), rng.randrange(P), rng.randrange(P)))
        return result

    items = [("z", qm()), ("alpha", qm())]
    items += [("window", rows(8), "row"), ("window", rows(8), "row"), ("window", rows(5), "table"),
              ("window", rows(8), "table"), None, ("window", rows(1), "row"), ("window", rows(8), "row")]
    items += [("z", base_z), ("window", rows(8, (3,)), "row"), ("window", rows(7), "table"), None, None]
    items += [("alpha", qm()), ("window", rows(8, (0, 7)), "table"), ("window", rows(3, (2,)), "row"),
              ("window", rows(8), "row"), ("window", [(base_z[0], 0, 0, 5)], "table")]
    executor = Executor(schedule, table, multipliers, rng)
    try:
        got = executor.run(items)
    except (TypeError, IndexError, AssertionError) as error:
        raise RuntimeError(f"self-check failed: the table does not execute ({error})") from error
    want = expected_terms(items)
    for n, (g, w) in enumerate(zip(got, want)):
        if g != w:
            raise RuntimeError(f"self-check failed at term {n}: got {g}, want {w}")
    if len(got) != len(want):
        raise RuntimeError(f"self-check failed: {len(got)} terms, want {len(want)}")
    return len(want)


# ============================================================
# Package
# ============================================================
def emit_package(path, schedule, table, multipliers):
    period = schedule.period
    fields = control_fields(multipliers)
    known = set(name for name, _ in fields)
    unknown = set(name for controls in table.values() for name in controls) - known
    if unknown:
        raise RuntimeError(f"controls without a field: {sorted(unknown)}")
    columns = []
    lines = []
    position = 0
    for name, width in fields:
        lines.append(f"    localparam int C_{name:<16} = {position};")
        for bit in range(width):
            column = 0
            for phase in range(period):
                if (table.get(phase, {}).get(name, 0) >> bit) & 1:
                    column |= 1 << phase
            columns.append((f"{name}[{bit}]" if width > 1 else name, column))
        position += width

    text = [
        "// ============================================================",
        "// lku_tile_schedule_pkg.sv  Generated by scripts/gen_tile_schedule.py",
        "// ============================================================",
        "",
        "// Generated file: change scripts/gen_tile_schedule.py and run it with --write.",
        "",
        "package lku_tile_schedule_pkg;",
        "",
        "    // ------------------------------------------------------------",
        "    // Schedule figures",
        "    // ------------------------------------------------------------",
        f"    localparam int MULTIPLIERS  = {multipliers};",
        f"    localparam int PERIOD       = {period};",
        f"    localparam int STAGES       = {schedule.stages};",
        f"    localparam int BANKS        = {BANKS};",
        f"    localparam int READ_ENTRIES = {READ_ENTRIES};",
        f"    localparam int LIFETIME     = {schedule.lifetime};",
        f"    localparam int CONTROL_BITS = {position};",
        "",
        "    // ------------------------------------------------------------",
        "    // Control word fields, first bit of each",
        "    // ------------------------------------------------------------",
    ]
    text += lines
    text += [
        "",
        "    // ------------------------------------------------------------",
        "    // Control columns, bit n of a column is phase n",
        "    // ------------------------------------------------------------",
        f"    localparam logic [{period - 1}:0] CONTROL_TABLE [CONTROL_BITS] = '{{",
    ]
    for index, (name, column) in enumerate(columns):
        separator = "," if index + 1 < len(columns) else ""
        text.append(f"        {period}'h{column:0{period // 4}x}{separator}  // {name}")
    text += ["    };", "", "endpackage"]
    path.write_text("\n".join(text) + "\n")


# ============================================================
# Report
# ============================================================
KINDS = ("compress", "chain", "scale", "norm_base", "norm", "u", "v", "exp", "final", "back")


def report(schedule, multipliers):
    period = schedule.period
    used = {}
    for (_, _), owner in schedule.slot_owner.items():
        kind = next(k for k in KINDS if owner.startswith(k))
        used[kind] = used.get(kind, 0) + 1
    total = sum(used.values())
    print(f"multipliers          {multipliers}")
    print(f"period               {period} cycles, {SLOTS} issue slots")
    print(f"window lifetime      {schedule.lifetime} cycles, {schedule.stages} stages")
    print(f"base multiplies      {total} per window, {total / SLOTS:.1%} of the slots")
    for kind in KINDS:
        print(f"  {kind:<18} {used.get(kind, 0)}")
    print("operation            start  stage  phase")
    for name in ("compress8", "compress1", "release", "qr_load", "chain7", "chain1", "norm", "u", "v",
                 "norm_base", "exp0", "exp37", "final0", "back_r1", "back_i1", "back_i7", "back_r7"):
        time = schedule.events[name]
        print(f"  {name:<18} {time:5d}  {time // period:5d}  {time % period:5d}")
    for k, time in sorted(schedule.pushes.items()):
        print(f"  push term {k:<8} {time:5d}  {time // period:5d}  {time % period:5d}")
    print("occupancy            stage  first  last  slots")
    spans = {}
    for (_, time), owner in schedule.slot_owner.items():
        kind = next(k for k in KINDS if owner.startswith(k))
        key = (time // period, kind)
        first, last, count = spans.get(key, (period, -1, 0))
        spans[key] = (min(first, time % period), max(last, time % period), count + 1)
    for (stage, kind), (first, last, count) in sorted(spans.items()):
        print(f"  {kind:<18} {stage:5d}  {first:5d}  {last:4d}  {count:5d}")
    busy = [sum(1 for j in range(multipliers) if (f"mul{j}", phase) in schedule.table) for phase in range(period)]
    print(f"cycles with 3/2/1/0 multipliers issuing  {busy.count(3)}/{busy.count(2)}/{busy.count(1)}/{busy.count(0)}")
    print("value lifetimes      written  last read  span  limit")
    for name, (written, last_read, copies) in sorted(schedule.values.items()):
        print(f"  {name:<18} {written:7d}  {last_read:9d}  {last_read - written:4d}  {copies * period:5d}")


def main():
    parser = argparse.ArgumentParser(description="Tile modulo schedule, check and package")
    parser.add_argument("--multipliers", type=int, default=3)
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.multipliers not in SUPPORTED_MULTIPLIERS:
        print(f"error: MULTIPLIERS = {arguments.multipliers} is not supported. The datapath issues one CM31 "
              f"product across three multipliers in a cycle, so only 3 is scheduled.", file=sys.stderr)
        return 2

    schedule = build_schedule(arguments.multipliers)
    table = fold(schedule)
    count = self_check(schedule, table, arguments.multipliers, arguments.seed)
    report(schedule, arguments.multipliers)
    print(f"self-check           {count} terms equal the field arithmetic")
    if arguments.write:
        path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "lku_tile_schedule_pkg.sv"
        emit_package(path, schedule, table, arguments.multipliers)
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
