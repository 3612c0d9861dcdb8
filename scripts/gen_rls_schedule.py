#!/usr/bin/env python3
# ============================================================================
# gen_rls_schedule.py
# Static RLS lane schedule generator and checker
# ============================================================================
"""Build the static RLS schedule for 4 to 6 lanes, check it and write
rtl/rls_schedule_pkg.sv. Exits non-zero when any check fails."""

import argparse
import sys
from pathlib import Path

# ============================================================================
# Frame timing
# ============================================================================

FRAME          = 64
HISTORY        = 3      # frames of updates in flight
DECISION_CYCLE = 28     # tentative decision captured at the end of this cycle
TAP_READ_LAST  = 20     # branch metrics read the taps of their context up to here
LOAD_START     = 16     # tap load of the next burst, from the start of B60
READ_FIRST     = 8      # prefetch read request of matrix word 0
READ_LATENCY   = 3      # request to capture register
TERM_LATENCY   = 2      # entry load to pi, the row terms registered between
LANE_LATENCY   = 4      # low pass issue to write-back cycle
TAP_BOUND      = 128    # BM of the context's next frame captures taps here
MATRIX_BOUND   = 137
LOAD_OFFSET    = 144    # tap load of the next burst, from the frame of B59
LANE_COUNTS    = (4, 5, 6)
RECIPROCAL_EVENTS = ("normalize", "seed", "final")
LINV_LAST      = 2 * FRAME
FRAME_HELD     = ("gamma", "eps", "epsstep")    # read the sample or LAMBDA held by the sequencer
START_FREE     = ("eps", "epsstep")    # read the taps, whose half switches a cycle after the frame start
EPS_STEPS      = 5      # one tap of the prediction error a cycle

ENTRIES = [(i, j) for i in range(5) for j in range(i, 5)]

# Operand selects, as decoded in rls_datapath. Each antenna has one operand
# bus and one write-back unit, so at most one product issues in a cycle.
A_SOURCES = ["m", "x", "r", "k0", "k1", "k2", "k3", "k4", "result0", "result1", "result2"]
B_SOURCES = ["x", "f", "pi0", "pi1", "pi2", "pi3", "pi4",
             "piold3", "piold4", "eps0", "eps1", "linv"]

# Only the last two pi are kept into the next frame, and eps is not kept
OLD_PI = (3, 4)

# Write-back kinds, as decoded in rls_datapath
WB_KINDS = {"none": 0, "f": 1, "x": 2, "k": 3, "tap": 4, "t": 5, "p": 6}


def antenna_lanes(lanes, antenna):
    return (lanes + 1 - antenna) // 2


class ScheduleError(Exception):
    pass


# ============================================================================
# Scheduler
# ============================================================================

class Scheduler:
    """List scheduler over a modulo reservation table of one frame."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.lane_busy = [[False] * FRAME for _ in range(lanes)]
        self.port_busy = [False] * FRAME
        self.tap_busy = [False] * FRAME
        self.z_busy = [False] * FRAME
        self.issue_busy = [False] * FRAME
        self.stage_busy = [False] * FRAME
        self.capture_busy = [False] * FRAME
        self.events = []     # (cycle, kind, fields)
        self.products = []   # dict per product

    def lane_free(self, lane, cycle):
        return not self.lane_busy[lane][cycle % FRAME] and not self.lane_busy[lane][(cycle + 1) % FRAME]

    def take_lane(self, lane, cycle):
        self.lane_busy[lane][cycle % FRAME] = True
        self.lane_busy[lane][(cycle + 1) % FRAME] = True
        self.issue_busy[cycle % FRAME] = True

    def issue_free(self, cycle):
        return not self.issue_busy[cycle % FRAME]

    def add_product(self, name, lane, cycle, a, b, round22, kind, index, **extra):
        self.take_lane(lane, cycle)
        product = dict(name=name, lane=lane, cycle=cycle, a=a, b=b, round22=round22,
                       kind=kind, index=index)
        product.update(extra)
        self.products.append(product)
        return product

    def first_slot(self, earliest, test, limit=200):
        for cycle in range(earliest, earliest + limit):
            for lane in range(self.lanes):
                if self.lane_free(lane, cycle) and self.issue_free(cycle) and test(lane, cycle):
                    return lane, cycle
        raise ScheduleError("no lane slot from cycle %d" % earliest)


def build(lanes, taken=None):
    """Return the event list and products of one antenna with this lane count.
    taken holds the reciprocal cycles of the other antenna, which shares the
    normalization, seed table and final rounding."""
    s = Scheduler(lanes)
    taken = taken or {kind: set() for kind in RECIPROCAL_EVENTS}

    # Prefetch and pi, gamma and eps
    read = {}
    load = {}
    for word in range(8):
        read[word] = READ_FIRST + word
        load[word] = read[word] + READ_LATENCY
        s.port_busy[read[word] % FRAME] = True
        s.capture_busy[load[word] % FRAME] = True
        s.events.append((read[word], "read", dict(word=word, age=0)))
        s.events.append((load[word], "load", dict(word=word, age=0)))
    s.events.append((DECISION_CYCLE, "decision", dict(age=0)))

    pi_cycle = {}
    cycle = DECISION_CYCLE + 1
    for i in range(5):
        ready = max(load[ENTRIES.index(tuple(sorted((i, j)))) // 2] for j in range(5)) + TERM_LATENCY
        cycle = max(cycle, ready)
        pi_cycle[i] = cycle
        s.events.append((cycle, "pi", dict(index=i, age=0)))
        s.events.append((cycle + 1, "gamma", dict(index=i, age=0)))
        cycle += 1
    # eps of one component adds a tap a cycle, I first, then Q
    eps_cycle = {}
    eps_done = {}
    for component in range(2):
        eps_cycle[component] = DECISION_CYCLE + 1 + EPS_STEPS * component
        eps_done[component] = eps_cycle[component] + EPS_STEPS - 1
        s.events.append((eps_cycle[component], "eps", dict(index=component, age=0)))
        for step in range(1, EPS_STEPS):
            s.events.append((eps_cycle[component] + step, "epsstep", dict(index=component, step=step, age=0)))
    normalize = pi_cycle[4] + 2
    while normalize % FRAME in taken["normalize"] or (normalize + 1) % FRAME in taken["seed"]:
        normalize += 1
    s.events.append((normalize, "normalize", dict(age=0)))
    s.events.append((normalize + 1, "seed", dict(age=0)))

    # Reciprocal, four dependent products
    ready = normalize + 2
    newton = [("m", "x", "f"), ("x", "f", "x"), ("m", "x", "f"), ("x", "f", "x")]
    for number, (a, b, kind) in enumerate(newton):
        lane, cycle = s.first_slot(ready, lambda lane, cycle: True)
        s.add_product("N%d" % (number + 1), lane, cycle, a, b, True, kind, 0)
        ready = cycle + LANE_LATENCY + 1
    final = ready
    while final % FRAME in taken["final"]:
        final += 1
    s.events.append((final, "final", dict(age=0)))

    # Gains
    gain_ready = {}
    for i in range(5):
        source = "pi%d" % i

        def gain_test(lane, cycle):
            return cycle <= FRAME + pi_cycle[i]

        lane, cycle = s.first_slot(final + 1, gain_test)
        s.add_product("K%d" % i, lane, cycle, "r", source, False, "k", i)
        gain_ready[i] = cycle + LANE_LATENCY + 1

    def pi_source(j, cycle):
        if cycle <= FRAME + pi_cycle[j]:
            return "pi%d" % j
        if j in OLD_PI and cycle <= 2 * FRAME + pi_cycle[j]:
            return "piold%d" % j
        return None

    # Matrix, one word at a time. S(e) follows M(e) on the same lane six or
    # five cycles later and takes t from the lane's own result register.
    write_cycle = {}
    for word in range(8):
        members = [e for e in (2 * word, 2 * word + 1) if e < 15]
        start = max(gain_ready[ENTRIES[e][0]] for e in members)
        placed = None
        for attempt in range(start, start + 120):
            placed = place_word(s, word, members, attempt, pi_source, load)
            if placed:
                break
        if not placed:
            raise ScheduleError("matrix word %d does not fit" % word)
        write_cycle[word] = placed

    # Taps, written back in index order since the tap file rotates its banks
    previous = 0
    for i in range(5):
        for component in range(2):
            earliest = max(gain_ready[i], eps_done[component] + 1, previous + 1)

            def tap_test(lane, cycle):
                if s.tap_busy[(cycle + LANE_LATENCY) % FRAME]:
                    return False
                if cycle > FRAME + eps_cycle[component]:
                    return False
                return cycle + LANE_LATENCY + 1 < TAP_BOUND

            lane, cycle = s.first_slot(earliest, tap_test)
            source = "eps%d" % component
            s.add_product("G%d%d" % (i, component), lane, cycle, "k%d" % i, source, False,
                          "tap", 2 * i + component)
            s.tap_busy[(cycle + LANE_LATENCY) % FRAME] = True
            previous = cycle
    return s


def place_word(s, word, members, start, pi_source, load):
    """Try to place the M and S products of one matrix word from cycle start.
    The M write-backs subtract from the word as re-read into the capture
    register, so the re-read must land before them and stay until the last."""
    trial = []
    lane_backup = [row[:] for row in s.lane_busy]
    z_backup = s.z_busy[:]
    issue_backup = s.issue_busy[:]
    for e in members:
        i, j = ENTRIES[e]
        found = None
        for cycle in range(start, start + 40):
            source = pi_source(j, cycle)
            if source is None:
                break
            if s.z_busy[(cycle + LANE_LATENCY) % FRAME] or not s.issue_free(cycle):
                continue
            for lane in range(s.lanes):
                if not s.lane_free(lane, cycle):
                    continue
                for gap in (6, 5):
                    if s.lane_free(lane, cycle + gap) and s.issue_free(cycle + gap):
                        found = (lane, cycle, gap, source)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            restore(s, lane_backup, z_backup, issue_backup)
            return None
        lane, cycle, gap, source = found
        s.take_lane(lane, cycle)
        s.take_lane(lane, cycle + gap)
        s.z_busy[(cycle + LANE_LATENCY) % FRAME] = True
        trial.append((e, lane, cycle, gap, source))

    # Re-read of the word for the M write-backs
    m_backs = [cycle + LANE_LATENCY for e, lane, cycle, gap, source in trial]
    reread = None
    for request in range(min(m_backs) - READ_LATENCY, min(m_backs) - READ_LATENCY - 6, -1):
        span = range(request + READ_LATENCY, max(m_backs) + 1)
        if not s.port_busy[request % FRAME] and not any(s.capture_busy[c % FRAME] for c in span):
            reread = request
            break
    if reread is None:
        restore(s, lane_backup, z_backup, issue_backup)
        return None

    # Memory write at the later S write-back, the earlier one held in stage
    backs = [(cycle + gap + LANE_LATENCY, lane, e) for e, lane, cycle, gap, source in trial]
    write = max(back for back, lane, e in backs)
    stage_span = []
    if len(backs) == 2 and backs[0][0] != backs[1][0]:
        first = min(backs)
        stage_span = list(range(first[0] + 1, write + 1))
    if s.port_busy[write % FRAME] or write % FRAME == reread % FRAME:
        restore(s, lane_backup, z_backup, issue_backup)
        return None
    if any(s.stage_busy[c % FRAME] for c in stage_span):
        restore(s, lane_backup, z_backup, issue_backup)
        return None
    if write + 1 >= 2 * FRAME + READ_FIRST + word or write >= LOAD_OFFSET:
        restore(s, lane_backup, z_backup, issue_backup)
        return None
    s.port_busy[write % FRAME] = True
    s.port_busy[reread % FRAME] = True
    for c in range(reread + READ_LATENCY, max(m_backs) + 1):
        s.capture_busy[c % FRAME] = True
    for c in stage_span:
        s.stage_busy[c % FRAME] = True
    s.events.append((reread, "read", dict(word=word)))

    for e, lane, cycle, gap, source in trial:
        i, j = ENTRIES[e]
        s.products.append(dict(name="M%d" % e, lane=lane, cycle=cycle, a="k%d" % i, b=source,
                               round22=False, kind="t", index=e))
        s.products.append(dict(name="S%d" % e, lane=lane, cycle=cycle + gap, a="result", b="linv",
                               round22=False, kind="p", index=e))
    sources = {}
    for back, lane, e in backs:
        half = e % 2
        if stage_span and back < write:
            sources[half] = 3
            s.events.append((back, "stage", dict(lane=lane)))
        else:
            sources[half] = lane
    s.events.append((write, "write", dict(word=word, low=sources.get(0, 3), high=sources.get(1, 0))))
    return write


def restore(s, lane_backup, z_backup, issue_backup):
    s.lane_busy = lane_backup
    s.z_busy = z_backup
    s.issue_busy = issue_backup


# ============================================================================
# Control table
# ============================================================================

def age_of(offset):
    return (offset - 1) // FRAME


def control_table(s, lanes):
    """Per phase, the control fields that the RTL decodes."""
    table = [dict() for _ in range(FRAME)]

    def put(offset, key, value):
        if offset < 1 or age_of(offset) >= HISTORY:
            raise ScheduleError("event %s at offset %d outside the history" % (key, offset))
        entry = table[offset % FRAME]
        if key in entry:
            raise ScheduleError("two %s events in phase %d" % (key, offset % FRAME))
        entry[key] = value

    # The first frame of the next burst reloads linv as it starts
    for product in s.products:
        if product["b"] == "linv" and product["cycle"] > LINV_LAST:
            raise ScheduleError("%s issues at %d, after linv of the next burst" % (product["name"], product["cycle"]))

    for product in s.products:
        lane = product["lane"]
        a_name = "result%d" % lane if product["a"] == "result" else product["a"]
        issue = dict(lane=lane, a=A_SOURCES.index(a_name), b=B_SOURCES.index(product["b"]),
                     round22=int(product["round22"]))
        put(product["cycle"], "issue%d" % lane, issue)
        put(product["cycle"], "issue", issue)
        back = product["cycle"] + LANE_LATENCY
        written = dict(lane=lane, kind=WB_KINDS[product["kind"]], index=product["index"], age=age_of(back))
        put(back, "back%d" % lane, written)
        put(back, "back", written)
        if product["kind"] == "tap":
            put(back, "tap", dict(age=age_of(back)))
    for offset, kind, fields in s.events:
        fields = dict(fields)
        fields["age"] = age_of(offset)
        if kind in FRAME_HELD and fields["age"] != 0:
            raise ScheduleError("%s at offset %d reads a frame input after its frame" % (kind, offset))
        if kind in START_FREE and offset % FRAME == 0:
            raise ScheduleError("%s at offset %d falls on a frame start" % (kind, offset))
        put(offset, kind, fields)

    return table


# ============================================================================
# Checker
# ============================================================================

class Checker:
    """Replays the control table cycle by cycle over several frames and
    tracks which value of which update each register holds."""

    def __init__(self, table, lanes, updates=8):
        self.table = table
        self.lanes = lanes
        self.updates = updates
        self.errors = []
        self.tap_applied = {}
        self.matrix_written = {}

    def error(self, cycle, text):
        if len(self.errors) < 20:
            self.errors.append("cycle %d (frame %d, phase %d): %s" % (cycle, cycle // FRAME, cycle % FRAME, text))

    def update_of(self, cycle, age):
        phase = cycle % FRAME
        frame = cycle // FRAME - (1 if phase == 0 else 0)
        return frame - age

    def run(self):
        reg = {}
        earlier = {}         # registers as they were a cycle before
        memory = {(context, word): ("mem", context, word, -1) for context in range(2) for word in range(8)}
        taps = {(context, t): -1 for context in range(2) for t in range(10)}
        cap = None
        pending_read = []
        pending_write = []
        pending_tap = []
        pipe = {lane: [] for lane in range(self.lanes)}
        last_cycle = (self.updates + HISTORY) * FRAME
        tap_count = {}
        word_count = {}

        def checked(n):
            return 0 <= n < self.updates

        for cycle in range(last_cycle):
            entry = self.table[cycle % FRAME]
            writes = {}

            # Effects of earlier memory and tap requests
            for item in [w for w in pending_write if w[0] == cycle]:
                memory[(item[1], item[2])] = item[3]
                pending_write.remove(item)
            for item in [w for w in pending_tap if w[0] == cycle]:
                when, context, index, n = item
                if checked(n) and index != tap_count.get(n, 0):
                    self.error(cycle, "tap %d of update %d written out of index order" % (index, n))
                if checked(n) and taps[(context, index)] != n - 2 and n >= 2:
                    self.error(cycle, "tap %d of update %d overwrites version %d" % (index, n, taps[(context, index)]))
                taps[(context, index)] = n
                if checked(n):
                    self.tap_applied[n] = max(self.tap_applied.get(n, 0), cycle - n * FRAME)
                    tap_count[n] = tap_count.get(n, 0) + 1
                pending_tap.remove(item)
            for item in [w for w in pending_read if w[0] == cycle]:
                cap = item[1]
                pending_read.remove(item)

            # Branch metrics read the taps of their context from phase 0 to
            # TAP_READ_LAST, and a bank in rotation reads wrong
            if cycle % FRAME <= TAP_READ_LAST:
                n = cycle // FRAME
                context = n % 2
                for index in range(10):
                    if 2 <= n < self.updates + 2 and taps[(context, index)] != n - 2:
                        self.error(cycle, "branch metrics of frame %d read tap %d of version %d" % (n, index, taps[(context, index)]))

            if "read" in entry and "write" in entry:
                self.error(cycle, "matrix port used twice")

            def expect(name, content, held=None):
                held = reg if held is None else held
                if held.get(name) != content:
                    self.error(cycle, "%s holds %s, expected %s" % (name, held.get(name), content))

            def owner(key):
                return self.update_of(cycle, entry[key]["age"])

            if "read" in entry and owner("read") >= 0:
                n = owner("read")
                pending_read.append((cycle + READ_LATENCY, memory[(n % 2, entry["read"]["word"])]))
            if "load" in entry and owner("load") >= 0:
                n = owner("load")
                word = entry["load"]["word"]
                want = ("mem", n % 2, word, n - 2 if n >= 2 else -1)
                if checked(n) and cap != want:
                    self.error(cycle, "matrix word %d of update %d read as %s, expected %s (read before its write)" % (word, n, cap, want))
                for e in (2 * word, 2 * word + 1):
                    writes["P%d" % e] = ("P", e, n)
            if "decision" in entry and owner("decision") >= 0:
                writes["u"] = ("u", owner("decision"))
            if "pi" in entry and owner("pi") >= 0:
                n = owner("pi")
                i = entry["pi"]["index"]
                if checked(n):
                    expect("u", ("u", n))
                    for j in range(5):
                        e = ENTRIES.index(tuple(sorted((i, j))))
                        expect("P%d" % e, ("P", e, n), earlier)
                writes["pi%d" % i] = ("pi", i, n)
                if i in OLD_PI:
                    writes["piold%d" % i] = reg.get("pi%d" % i)
            if "gamma" in entry and owner("gamma") >= 0:
                n = owner("gamma")
                i = entry["gamma"]["index"]
                if checked(n):
                    expect("pi%d" % i, ("pi", i, n))
                    if i > 0:
                        expect("gamma", ("gamma", i - 1, n))
                writes["gamma"] = ("gamma", i, n)
            if "eps" in entry and owner("eps") >= 0:
                n = owner("eps")
                c = entry["eps"]["index"]
                if checked(n):
                    expect("u", ("u", n))
                    for index in range(10):
                        if n >= 2 and taps[(n % 2, index)] != n - 2:
                            self.error(cycle, "eps of update %d reads tap %d of version %d" % (n, index, taps[(n % 2, index)]))
                writes["eps%d" % c] = ("epspart", c, 0, n)
            if "epsstep" in entry and owner("epsstep") >= 0:
                n = owner("epsstep")
                c = entry["epsstep"]["index"]
                step = entry["epsstep"]["step"]
                if checked(n):
                    expect("u", ("u", n))
                    expect("eps%d" % c, ("epspart", c, step - 1, n))
                    for index in range(10):
                        if n >= 2 and taps[(n % 2, index)] != n - 2:
                            self.error(cycle, "eps of update %d reads tap %d of version %d" % (n, index, taps[(n % 2, index)]))
                if step == EPS_STEPS - 1:
                    writes["eps%d" % c] = ("eps", c, n)
                else:
                    writes["eps%d" % c] = ("epspart", c, step, n)
            if "normalize" in entry and owner("normalize") >= 0:
                n = owner("normalize")
                if checked(n):
                    expect("gamma", ("gamma", 4, n))
                writes["m"] = ("m", n)
            if "seed" in entry and owner("seed") >= 0:
                n = owner("seed")
                if checked(n):
                    expect("m", ("m", n))
                writes["x"] = ("x", 0, n)
            if "final" in entry and owner("final") >= 0:
                n = owner("final")
                if checked(n):
                    expect("x", ("x", 2, n))
                    expect("m", ("m", n))
                writes["r"] = ("r", n)

            # Lane issue and write-back
            lane_values = {}
            for lane in range(self.lanes):
                key = "issue%d" % lane
                if key in entry:
                    issue = entry[key]
                    a_name = A_SOURCES[issue["a"]]
                    b_name = B_SOURCES[issue["b"]]
                    b_value = "linv" if b_name == "linv" else reg.get(b_name)
                    pipe[lane].append((cycle + LANE_LATENCY, reg.get(a_name), b_value, issue["round22"]))
                busy = [p for p in pipe[lane] if p[0] - LANE_LATENCY <= cycle <= p[0] - LANE_LATENCY + 1]
                if len(busy) > 1:
                    self.error(cycle, "lane %d issues two passes" % lane)
                key = "back%d" % lane
                done = [p for p in pipe[lane] if p[0] == cycle]
                for p in done:
                    pipe[lane].remove(p)
                if key not in entry:
                    if done:
                        self.error(cycle, "lane %d product without a write-back" % lane)
                    continue
                back = entry[key]
                n = owner(key)
                if n < 0:
                    continue
                if len(done) != 1:
                    self.error(cycle, "lane %d write-back without a product" % lane)
                    continue
                _, a_value, b_value, round22 = done[0]
                self.capture = cap
                result = self.product(cycle, lane, back, a_value, b_value, round22, reg, n, checked(n))
                if result is None:
                    continue
                kind, value = result
                lane_values[lane] = value
                if kind == "f":
                    writes["f"] = value
                elif kind == "x":
                    writes["x"] = value
                elif kind == "k":
                    writes["k%d" % back["index"]] = value
                elif kind == "t":
                    writes["result%d" % lane] = value
                elif kind == "tap":
                    if "tap" not in entry or owner("tap") != n:
                        self.error(cycle, "tap write-back of update %d without its tap port event" % n)
                    else:
                        pending_tap.append((cycle + 2, n % 2, back["index"], n))

            if "stage" in entry:
                lane = entry["stage"]["lane"]
                writes["stage"] = lane_values.get(lane)
            if "write" in entry and owner("write") >= 0:
                field = entry["write"]
                n = owner("write")
                word = field["word"]
                low = reg.get("stage") if field["low"] == 3 else lane_values.get(field["low"])
                high = reg.get("stage") if field["high"] == 3 else lane_values.get(field["high"])
                if checked(n):
                    if low != ("p", 2 * word, n):
                        self.error(cycle, "matrix word %d of update %d low half is %s" % (word, n, low))
                    if word < 7 and high != ("p", 2 * word + 1, n):
                        self.error(cycle, "matrix word %d of update %d high half is %s" % (word, n, high))
                    self.matrix_written[n] = max(self.matrix_written.get(n, 0), cycle + 1 - n * FRAME)
                    word_count[n] = word_count.get(n, 0) + 1
                pending_write.append((cycle + 1, n % 2, word, ("mem", n % 2, word, n)))

            earlier = dict(reg)
            reg.update(writes)

        for n in range(self.updates):
            if tap_count.get(n, 0) != 10:
                self.error(last_cycle, "update %d wrote %d of 10 taps" % (n, tap_count.get(n, 0)))
            if word_count.get(n, 0) != 8:
                self.error(last_cycle, "update %d wrote %d of 8 matrix words" % (n, word_count.get(n, 0)))
        return not self.errors

    def product(self, cycle, lane, back, a_value, b_value, round22, reg, n, report):
        kind = [k for k, v in WB_KINDS.items() if v == back["kind"]][0]
        index = back["index"]
        if not report:
            self.error = lambda cycle, text: None
        try:
            return self.operate(cycle, lane, kind, index, a_value, b_value, round22, reg, n)
        finally:
            if not report:
                del self.error

    def operate(self, cycle, lane, kind, index, a_value, b_value, round22, reg, n):
        if a_value is None or b_value is None:
            self.error(cycle, "lane %d product %s from an empty operand" % (lane, kind))
            return None
        if a_value[-1] != n or (b_value != "linv" and b_value[-1] != n):
            self.error(cycle, "lane %d product for update %d uses %s and %s" % (lane, n, a_value, b_value))
            return None
        if kind in ("f", "x") and not round22:
            self.error(cycle, "reciprocal product rounded at bit 20")
        if kind not in ("f", "x") and round22:
            self.error(cycle, "product %s rounded at bit 22" % kind)
        if kind == "f":
            step = {("x", 0, n): 1, ("x", 1, n): 2}.get(b_value)
            if a_value != ("m", n) or step is None:
                self.error(cycle, "Newton t from %s, %s" % (a_value, b_value))
                return None
            return kind, ("f", step, n)
        if kind == "x":
            step = {("f", 1, n): 1, ("f", 2, n): 2}.get(b_value)
            if step is None or a_value != ("x", step - 1, n):
                self.error(cycle, "Newton x from %s, %s" % (a_value, b_value))
                return None
            return kind, ("x", step, n)
        if kind == "k":
            if a_value != ("r", n) or b_value != ("pi", index, n):
                self.error(cycle, "gain %d from %s, %s" % (index, a_value, b_value))
                return None
            return kind, ("k", index, n)
        if kind == "tap":
            i, c = divmod(index, 2)
            if a_value != ("k", i, n) or b_value != ("eps", c, n):
                self.error(cycle, "tap %d from %s, %s" % (index, a_value, b_value))
                return None
            return kind, ("tap", index, n)
        if kind == "t":
            i, j = ENTRIES[index]
            if a_value != ("k", i, n) or b_value != ("pi", j, n):
                self.error(cycle, "matrix product %d from %s, %s" % (index, a_value, b_value))
                return None
            want = ("mem", n % 2, index // 2, n - 2 if n >= 2 else -1)
            if self.capture != want:
                self.error(cycle, "matrix entry %d subtracts from %s, expected %s" % (index, self.capture, want))
                return None
            return kind, ("t", index, n)
        if kind == "p":
            if a_value != ("t", index, n) or b_value != "linv":
                self.error(cycle, "scaled entry %d from %s, %s" % (index, a_value, b_value))
                return None
            return kind, ("p", index, n)
        return None


# ============================================================================
# Report and output
# ============================================================================

def inject(s, fault):
    if fault == "read-before-write":
        # Move the write-back of word 0 after the next prefetch of that word.
        for k, (offset, kind, fields) in enumerate(s.events):
            if kind == "write" and fields["word"] == 0:
                s.events[k] = (2 * FRAME + READ_FIRST + 2, kind, fields)
    elif fault == "late-tap":
        for product in s.products:
            if product["name"] == "G40":
                product["cycle"] += FRAME
    elif fault == "tap-order":
        taps = [p for p in s.products if p["kind"] == "tap"]
        taps[0]["cycle"], taps[1]["cycle"] = taps[1]["cycle"], taps[0]["cycle"]
    elif fault == "late-scaling":
        for product in s.products:
            if product["kind"] == "p":
                product["cycle"] = LINV_LAST + 1
                break
    elif fault == "late-error":
        for k, (offset, kind, fields) in enumerate(s.events):
            if kind == "epsstep":
                s.events[k] = (offset + FRAME, kind, fields)
                break
    elif fault == "late-load":
        # Load the last matrix word in the cycle before the pi row that needs it
        pi_last = max(offset for offset, kind, fields in s.events if kind == "pi")
        for k, (offset, kind, fields) in enumerate(s.events):
            if kind == "read" and fields["word"] == 7 and "age" in fields:
                s.events[k] = (pi_last - 1 - READ_LATENCY, kind, fields)
            if kind == "load" and fields["word"] == 7:
                s.events[k] = (pi_last - 1, kind, fields)
    elif fault == "past-load":
        # Move the last matrix write to a free port cycle after the next load
        port = {offset % FRAME for offset, kind, fields in s.events if kind in ("read", "write")}
        late = next(c for c in range(LOAD_OFFSET, LOAD_OFFSET + FRAME) if c % FRAME not in port)
        for k, (offset, kind, fields) in enumerate(s.events):
            if kind == "write" and fields["word"] == 7:
                s.events[k] = (late, kind, fields)
    elif fault == "start-error":
        for k, (offset, kind, fields) in enumerate(s.events):
            if kind == "epsstep":
                s.events[k] = (FRAME, kind, fields)
                break
    elif fault == "lane-collision":
        first = s.products[0]
        for product in s.products[1:]:
            if product["lane"] == first["lane"]:
                product["cycle"] = first["cycle"] + 1
                break


def analyse(lanes, fault=None):
    results = []
    ok = True

    # The load writes the taps of half A, then those of half B, one a cycle
    # from four cycles after its start. B60 must have read its taps by then.
    if LOAD_START + 4 + 10 <= TAP_READ_LAST:
        print("lanes %d: tap load of half B overlaps the branch metrics of B60" % lanes)
        ok = False
    taken = {kind: set() for kind in RECIPROCAL_EVENTS}
    for antenna in range(2):
        count = antenna_lanes(lanes, antenna)
        try:
            s = build(count, None if fault == "reciprocal-clash" else taken)
            if fault:
                inject(s, fault)
            table = control_table(s, count)
        except ScheduleError as problem:
            print("lanes %d antenna %d: schedule failed: %s" % (lanes, antenna, problem))
            return False, None
        checker = Checker(table, count)
        passed = checker.run()
        for offset, kind, fields in s.events:
            if kind in RECIPROCAL_EVENTS:
                if offset % FRAME in taken[kind]:
                    checker.errors.append("%s at phase %d meets the other antenna on the shared reciprocal"
                                          % (kind, offset % FRAME))
                taken[kind].add(offset % FRAME)
        steady = range(2, checker.updates - 2)
        tap_loop = max(checker.tap_applied.get(n, 0) for n in steady)
        matrix_loop = max(checker.matrix_written.get(n, 0) for n in steady) + 1
        passes = 2 * len(s.products)
        occupancy = [sum(s.lane_busy[lane]) for lane in range(count)]
        print("lanes %d antenna %d: %d lanes, %d passes, lane occupancy %s of %d cycles"
              % (lanes, antenna, count, passes, "/".join(str(o) for o in occupancy), FRAME))
        print("  tap loop    %3d cycles (bound %d)" % (tap_loop, TAP_BOUND))
        print("  matrix loop %3d cycles (bound %d)" % (matrix_loop, MATRIX_BOUND))
        last = max([p["cycle"] + LANE_LATENCY for p in s.products] + [o for o, k, f in s.events])
        print("  last event at cycle %d, %d frames in flight" % (last, age_of(last) + 1))
        # The next burst's tap load sets the phase anew
        if last >= LOAD_OFFSET:
            checker.errors.append("last event at cycle %d reaches the next burst's load at %d" % (last, LOAD_OFFSET))
        if tap_loop > TAP_BOUND:
            checker.errors.append("tap loop %d exceeds %d" % (tap_loop, TAP_BOUND))
        if matrix_loop > MATRIX_BOUND:
            checker.errors.append("matrix loop %d exceeds %d" % (matrix_loop, MATRIX_BOUND))
        for problem in checker.errors:
            print("  ERROR " + problem)
        ok = ok and not checker.errors
        results.append((count, table, s))
    return ok, results


def emit(path, everything):
    lines = []
    rule = "// " + "=" * 76
    lines += [rule, "// rls_schedule_pkg.sv",
              "// Generated by scripts/gen_rls_schedule.py, do not edit", rule, ""]
    lines += ["package rls_schedule_pkg;", "", "  import eq_pkg::*;", ""]
    lines += STEP_TYPE
    lines += ["  localparam int SCHEDULE_DECISION_CYCLE = %d;" % DECISION_CYCLE,
              "  localparam int SCHEDULE_READ_LATENCY   = %d;" % READ_LATENCY,
              "  localparam int SCHEDULE_TAP_READ_CYCLE = %d;" % TAP_READ_LAST,
              "  localparam int SCHEDULE_LOAD_CYCLE     = %d;" % LOAD_START, ""]
    lines += ["  function automatic rls_step_t rls_control(input int lanes, input int antenna,",
              "                                            input logic [5:0] phase);",
              "    rls_step_t control;",
              "    control = '0;"]
    for lanes, results in everything:
        for antenna, (count, table, s) in enumerate(results):
            lines.append("")
            lines.append("    // %d lanes, antenna %d" % (lanes, antenna))
            lines.append("    if (lanes == %d && antenna == %d) begin" % (lanes, antenna))
            lines.append("      case (phase)")
            for phase in range(FRAME):
                entry = table[phase]
                if not entry:
                    continue
                lines.append("        6'd%d: begin" % phase)
                lines += ["          " + text for text in entry_lines(entry)]
                lines.append("        end")
            lines.append("        default: ;")
            lines.append("      endcase")
            lines.append("    end")
    lines += ["", "    return control;", "  endfunction", "", "endpackage", ""]
    Path(path).write_text("\n".join(lines))


STEP_TYPE = [
    "  typedef struct packed {",
    "    logic       issue;",
    "    logic [1:0] issue_lane;",
    "    logic [3:0] a_select;",
    "    logic [3:0] b_select;",
    "    logic       round22;",
    "    logic [2:0] back_kind;",
    "    logic [3:0] back_index;",
    "    logic [1:0] back_lane;",
    "    logic [1:0] tap_age;",
    "    logic       stage_valid;",
    "    logic       write_valid;",
    "    logic [2:0] write_word;",
    "    logic       write_low_staged;",
    "    logic       write_high_staged;",
    "    logic [1:0] write_age;",
    "    logic       read_valid;",
    "    logic [2:0] read_word;",
    "    logic [1:0] read_age;",
    "    logic       load_valid;",
    "    logic [2:0] load_word;",
    "    logic       pi_valid;",
    "    logic [2:0] pi_index;",
    "    logic       gamma_valid;",
    "    logic [2:0] gamma_index;",
    "    logic       eps_valid;",
    "    logic       eps_component;",
    "    logic [2:0] eps_index;",
    "    logic       decision;",
    "    logic       normalize;",
    "    logic       seed;",
    "    logic       round_final;",
    "  } rls_step_t;",
    "",
]


def entry_lines(entry):
    out = []
    for key in sorted(entry):
        field = entry[key]
        if key == "issue":
            out += ["control.issue      = 1'b1;",
                    "control.issue_lane = 2'd%d;" % field["lane"],
                    "control.a_select   = 4'd%d;" % field["a"],
                    "control.b_select   = 4'd%d;" % field["b"],
                    "control.round22    = 1'b%d;" % field["round22"]]
        elif key == "back":
            out += ["control.back_kind  = 3'd%d;" % field["kind"],
                    "control.back_index = 4'd%d;" % field["index"],
                    "control.back_lane  = 2'd%d;" % field["lane"]]
        elif key == "tap":
            out += ["control.tap_age = 2'd%d;" % field["age"]]
        elif key == "stage":
            out += ["control.stage_valid = 1'b1;"]
        elif key == "write":
            out += ["control.write_valid       = 1'b1;",
                    "control.write_word        = 3'd%d;" % field["word"],
                    "control.write_low_staged  = 1'b%d;" % int(field["low"] == 3),
                    "control.write_high_staged = 1'b%d;" % int(field["high"] == 3),
                    "control.write_age         = 2'd%d;" % field["age"]]
        elif key == "read":
            out += ["control.read_valid = 1'b1;",
                    "control.read_word  = 3'd%d;" % field["word"],
                    "control.read_age   = 2'd%d;" % field["age"]]
        elif key == "load":
            out += ["control.load_valid = 1'b1;",
                    "control.load_word  = 3'd%d;" % field["word"]]
        elif key in ("pi", "gamma"):
            out += ["control.%s_valid = 1'b1;" % key,
                    "control.%s_index = 3'd%d;" % (key, field["index"])]
        elif key in ("eps", "epsstep"):
            out += ["control.eps_valid     = 1'b1;",
                    "control.eps_component = 1'b%d;" % field["index"],
                    "control.eps_index     = 3'd%d;" % field.get("step", 0)]
        elif key in ("decision", "normalize", "seed"):
            out += ["control.%s = 1'b1;" % key]
        elif key == "final":
            out += ["control.round_final = 1'b1;"]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS,
                        help="report one lane count only")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "rtl" / "rls_schedule_pkg.sv"))
    parser.add_argument("--check-only", action="store_true", help="do not write the package")
    parser.add_argument("--inject", choices=["read-before-write", "late-tap", "lane-collision", "tap-order",
                                             "late-scaling", "late-error", "reciprocal-clash",
                                             "start-error", "late-load", "past-load"],
                        help="corrupt the schedule to show that the checker rejects it")
    parser.add_argument("--keep-going", action="store_true",
                        help="write the package to --output even when a check fails, for testbench fault runs")
    args = parser.parse_args()

    counts = [args.lanes] if args.lanes else list(LANE_COUNTS)
    everything = []
    ok = True
    for lanes in counts:
        passed, results = analyse(lanes, args.inject)
        ok = ok and passed
        if results:
            everything.append((lanes, results))
    if args.keep_going and len(everything) == len(counts) and not args.lanes:
        emit(args.output, everything)
        print("wrote " + args.output)
    if not ok:
        print("schedule check FAILED")
        return 1
    print("schedule check passed")
    if not args.check_only and not args.inject and not args.lanes and not args.keep_going:
        emit(args.output, everything)
        print("wrote " + args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
