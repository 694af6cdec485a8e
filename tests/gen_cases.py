#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Generates the testbench case folders under tests/cases
# ============================================================================

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import hrpd_arith as arith
from model.hrpd_env import Environment
from model.hrpd_model import (
    ADDR_CTRL, ADDR_DELAY, ADDR_DELAY_INIT, ADDR_DELAY_THRESH, ADDR_G3, ADDR_G5, ADDR_ITER,
    ADDR_PHI3, ADDR_PHI5, ADDR_SETTLE, ADDR_STATUS, ADDR_STEP_G, ADDR_STEP_PHI, ADDR_STEP_TRIM,
    ADDR_SWITCH, ADDR_TARGET_SHIFT, ADDR_TRIM0, ADDR_WEIGHT0, CORE_RESET_EDGES, LATENCY_DEFAULT, Scenario,
    pack_tdata, read, ring_packets, run, write)

CASES_DIR = os.path.join(ROOT, "tests", "cases")

# ============================================================================
# Timing of the stimulus
# ============================================================================

N_LAG           = 1
POWER_UP_CORE   = 40
POWER_UP_RING   = 6
FIRST_RING      = 16
CORE_RESET      = 32
RING_RESET      = 4
LATENCY         = LATENCY_DEFAULT
PACKET_CYCLES   = 6
STATUS_EXECUTED = 0x01

REFUSED_CORE_RESET = 0x02
REFUSED_BUSY       = 0x06
REFUSED_OWNER      = 0x0A
REFUSED_ADDRESS    = 0x0E

SNAPSHOT_READS = [ADDR_G3, ADDR_PHI3, ADDR_G5, ADDR_PHI5, ADDR_DELAY, ADDR_ITER] + \
                 [ADDR_TRIM0 + p for p in range(8)]


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


def decision_edge(start):
    """Ring edge that samples byte 4 of a packet whose header is in ring cycle start."""
    return start + 5


def start_for_decision(edge):
    return edge - 5


def apply_cycle(start):
    """Core cycle in which a write accepted at decision_edge(start) is applied when nothing holds it."""
    return 4 * decision_edge(start) + 2


def start_for_apply(cycle):
    require(cycle % 4 == 2, "a ring write is applied only in core cycles 4k + 2, not %d" % cycle)
    return start_for_decision((cycle - 2) // 4)


def first_ring_edge_after(core_cycle):
    """First ring edge after an input change in core cycle core_cycle."""
    return (4 * core_cycle - 1) // 16 + 1


# ============================================================================
# Case under construction
# ============================================================================

class Case:
    def __init__(self, cycles, environment=None):
        self.sc = Scenario(cycles, n_lag=N_LAG, latency=LATENCY)
        self.sc.rst_n[:POWER_UP_CORE] = 0
        self.sc.ring_rst_n[:POWER_UP_RING] = 0
        self.sc.environment = environment
        self.environment = environment
        self.ring = FIRST_RING
        self.busy = np.zeros(self.sc.n_ring, dtype=bool)
        self.theta_start = 0

    @property
    def cycles(self):
        return self.sc.n_core

    def send(self, packets, at=None, gap=1):
        return self.send_bytes(ring_packets(packets, gap), at)

    def send_bytes(self, byte_list, at=None):
        start = self.ring if at is None else at
        end = start + len(byte_list)
        require(not self.busy[start:end].any(), "ring traffic at %d overlaps earlier traffic" % start)
        self.sc.put_ring(start, byte_list)
        self.busy[start:end] = True
        self.ring = max(self.ring, end)
        return start

    def send_each(self, packets, at=None):
        """Sends packets back to back and returns the header cycle of each."""
        starts = []
        for packet in packets:
            starts.append(self.send([packet], at=at))
            at = None
        return starts

    def core_reset(self, start, length=CORE_RESET):
        self.sc.rst_n[start:start + length] = 0

    def ring_reset(self, start, length=RING_RESET):
        self.sc.ring_rst_n[start:start + length] = 0

    # Phase words advance by an odd step, so no two samples within 65,536 share one
    def stream(self, start, end, seed, valid_fraction=1.0, amplitude=None):
        count = end - start
        rng = np.random.default_rng(seed)
        if amplitude is None:
            amplitude = rng.integers(0, 4096, count)
        theta = (self.theta_start + 40503 * np.arange(count)) & 0xFFFF
        self.theta_start = int((self.theta_start + 40503 * count) & 0xFFFF)
        unused = rng.integers(0, 16, count) << 28
        self.sc.tdata[start:end] = pack_tdata(amplitude, theta) | unused
        if valid_fraction >= 1.0:
            self.sc.tvalid[start:end] = 1
        else:
            self.sc.tvalid[start:end] = (rng.random(count) < valid_fraction).astype(np.int64)

    def stream_environment(self, start, end):
        amplitude, theta = self.environment.stream(end - start, start)
        self.sc.tdata[start:end] = pack_tdata(amplitude, theta)
        self.sc.tvalid[start:end] = 1

    def simulate(self, name=None, iteration_cycles=0):
        return run(self.sc, name=name, cases_dir=CASES_DIR, iteration_cycles=iteration_cycles)


# ============================================================================
# Result queries
# ============================================================================

def packet_from(result, start):
    """The packet that left the node for the one whose header was sent in ring cycle start."""
    for packet in result.packets:
        if packet["start"] == start + 1:
            return packet
    return None


def status_of(result, start):
    packet = packet_from(result, start)
    require(packet is not None, "no packet left the node for the one sent at ring cycle %d" % start)
    return packet["status"]


def read_value(result, start):
    packet = packet_from(result, start)
    require(packet is not None and packet["status"] == STATUS_EXECUTED,
            "read sent at ring cycle %d was not executed" % start)
    return packet["read_data"]


def expect_status(result, start, status, what):
    got = status_of(result, start)
    require(got == status, "%s: status 0x%02x, intended 0x%02x" % (what, got if got is not None else -1, status))


def completed(result):
    return [it for it in result.iterations if not it["cancelled"] and it.get("d_next") is not None]


def applied_at(result, address):
    return [cycle for cycle, target, _ in result.writes_applied if target == address]


def sample_codes(case, sample, state):
    """Codes of a sample under a state (weights, trims, coefficients g3, phi3, g5, phi5)."""
    weights, trims, coefficients = state
    amplitude = int(case.sc.tdata[sample] >> 16) & 0xFFF
    theta = int(case.sc.tdata[sample]) & 0xFFFF
    codes, _, _ = arith.forward_sample(amplitude, theta, weights, trims, *coefficients)
    return [int(value) for value in codes]


def require_switch_at(case, result, sample, old, new, what):
    """The codes prove the switch sample: the sample before it and the sample itself each tell old from new."""
    for index, state, other in ((sample - 1, old, new), (sample, new, old)):
        out = index + 1 + LATENCY
        require(out < case.cycles and case.sc.tvalid[index], "%s: sample %d is not out in the run" % (what, index))
        expected = sample_codes(case, index, state)
        require([int(v) for v in result.pa_code[out]] == expected,
                "%s: sample %d does not use the intended values" % (what, index))
        require(expected != sample_codes(case, index, other),
                "%s: sample %d cannot tell old from new" % (what, index))


def after_commit(iteration, state):
    """State after an iteration's commit."""
    weights, _, coefficients = state
    coefficients = list(coefficients)
    harmonic = 0 if iteration["k"] == 3 else 2
    coefficients[harmonic:harmonic + 2] = [iteration["g"], iteration["phi"]]
    return list(weights), list(iteration["trims"]), coefficients


def freezes(iteration):
    """With one lag, a capture at lag -1 commits g, phi and the trims unchanged."""
    return iteration["lags"] == (-1,)


def require_frozen(iteration, state, what):
    """A lag -1 capture's commit leaves the state as it was."""
    require(freezes(iteration) and list(after_commit(iteration, state)) == [list(part) for part in state],
            "%s: capture %d at lag -1 changes g, phi or the trims" % (what, iteration["c"]))


# ============================================================================
# Common ring sequences
# ============================================================================

NOMINAL_WEIGHTS = [3712, 3648, 3776, 3680, 3744, 3616, 3808, 3584]


def weight_writes(weights):
    return [write(ADDR_WEIGHT0 + p, value) for p, value in enumerate(weights)]


def trim_writes(trims):
    return [write(ADDR_TRIM0 + p, value & 0x3FF) for p, value in enumerate(trims)]


def coefficient_writes(g3, phi3, g5, phi5):
    return [write(ADDR_G3, g3), write(ADDR_PHI3, phi3), write(ADDR_G5, g5), write(ADDR_PHI5, phi5)]


def snapshot_reads():
    return [read(address) for address in SNAPSHOT_READS]


def read_after_snapshots(case, first_pass, reads=None, after=-1, before=None):
    """Reads the snapshot registers once each snapshot loaded between two core cycles has reached the ring."""
    reads = snapshot_reads() if reads is None else reads
    starts = []
    for snapshot in first_pass.snapshots:
        if snapshot["ring_cycle"] is None or snapshot["load_cycle"] <= after:
            continue
        if before is not None and snapshot["load_cycle"] >= before:
            continue
        at = snapshot["ring_cycle"] + 1
        while case.busy[at:at + PACKET_CYCLES * len(reads)].any():
            at += 1
        if at + PACKET_CYCLES * len(reads) >= case.sc.n_ring:
            continue
        starts.append(case.send(reads, at=at))
    return starts


# ============================================================================
# Runs
# ============================================================================

RUNS = {}
RESULTS = {}


def case_run(function):
    RUNS[function.__name__] = function
    return function


# Runs outside the sign-off bench, generated only when named
EXTRA_RUNS = {}


def extra_run(function):
    EXTRA_RUNS[function.__name__] = function
    return function


# Runs for switching activity, committed with the others but outside the
# sign-off bench list, so they do not count against its cycle total
ACTIVITY_RUNS = {}


def activity_run(name):
    def register(function):
        ACTIVITY_RUNS[name] = function
        return function
    return register


# ----------------------------------------------------------------------------
# Adaptation
# ----------------------------------------------------------------------------

def adaptation_setup(weights, settle=0, delay_init=0x00C0):
    """Weights switched in, then adaptation enabled with the settle count loaded through DELAY_INIT."""
    return weight_writes(weights) + [write(ADDR_SWITCH, 0), write(ADDR_SETTLE, settle),
                                     write(ADDR_DELAY_INIT, delay_init), write(ADDR_CTRL, 1)]


def loop_case(cycles):
    case = Case(cycles, environment=Environment())
    case.stream_environment(0, cycles)
    return case


def require_snapshot_reads(result, first_start, snapshot, what):
    """The snapshot reads that begin at ring cycle first_start return the snapshot."""
    data = snapshot["data"]
    values = [data["g3"], data["phi3"], data["g5"], data["phi5"], data["d"], data["iter"]] + \
             [value & 0x3FF for value in data["trims"]]
    got = [read_value(result, first_start + PACKET_CYCLES * index) for index in range(len(SNAPSHOT_READS))]
    require(got == values, "%s: snapshot reads %s, intended %s" % (what, got, values))


# ----------------------------------------------------------------------------
# Closed-loop workload
# ----------------------------------------------------------------------------

LOOP_WEIGHTS = [3000, 2619, 1700, 781, 400, 781, 1700, 2619]
LOOP_THRESHOLD = 0x0200
LOOP_STEPS = [write(ADDR_STEP_G, 17), write(ADDR_STEP_PHI, 15), write(ADDR_STEP_TRIM, 22),
              write(ADDR_DELAY_THRESH, LOOP_THRESHOLD)]
WORKLOAD_ITERATIONS = 10
LOOP_DELAY          = int(round(Environment().delay * 8))


@case_run
def workload():
    case = loop_case(43000)
    case.send(LOOP_STEPS + adaptation_setup(LOOP_WEIGHTS, settle=1, delay_init=LOOP_DELAY))
    first = case.simulate()
    reads = read_after_snapshots(case, first)

    result = case.simulate("workload")

    # Intent
    done = completed(result)
    require(len(done) >= WORKLOAD_ITERATIONS, "workload: %d iterations" % len(done))
    require(len(reads) >= WORKLOAD_ITERATIONS, "workload: snapshots not all read")
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "workload")
    errors = [it["d_next"] - LOOP_DELAY for it in done]
    require(max(abs(error) for error in errors) <= 2 and abs(errors[-1]) <= 1,
            "workload: delay estimate leaves the loop delay by %s" % errors)
    for harmonic in (3, 5):
        updates = [it for it in done if it["k"] == harmonic and it["lags"] != (-1,)]
        last, before = updates[-1], updates[-2]
        require(abs(last["g"] - before["g"]) <= before["g"] // 20 and abs(last["phi"] - before["phi"]) <= 546,
                "workload: harmonic %d coefficients still moving" % harmonic)
    trim_moves = [abs(a - b) for a, b in zip(done[-1]["trims"], done[-2]["trims"])]
    require(max(trim_moves) <= 2, "workload: trims still moving")
    return result


# ----------------------------------------------------------------------------
# One iteration at feedback offset 255
# ----------------------------------------------------------------------------

@case_run
def offset255():
    case = loop_case(9800)
    case.send(adaptation_setup(NOMINAL_WEIGHTS, delay_init=255 * 8 + 5))
    first = case.simulate()
    reads = read_after_snapshots(case, first)
    require(case.ring < case.sc.n_ring - 4, "offset255: traffic does not fit")

    result = case.simulate("offset255", iteration_cycles="auto")

    # Intent
    done = completed(result)
    require(len(done) == 2 and all(it["o"] == 255 and it["committed"] for it in done),
            "offset255: two iterations not committed at offset 255")
    require(all(it["iteration_cycles"] == 4416 for it in done),
            "offset255: iteration_cycles %s" % [it["iteration_cycles"] for it in done])

    # With one lag the first capture is at lag -1, so the second commit is the one the codes show
    state = (NOMINAL_WEIGHTS, [0] * 8, [0, 0, 0, 0])
    for iteration in done:
        after = after_commit(iteration, state)
        if freezes(iteration):
            require_frozen(iteration, state, "offset255")
        else:
            require_switch_at(case, result, iteration["launch_cycle"], state, after,
                              "offset255 commit of capture %d" % iteration["c"])
        state = after
    require(not all(freezes(it) for it in done), "offset255: no commit changes the codes")
    require(len(reads) == 2, "offset255: both snapshots read")
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "offset255")
    return result


# ----------------------------------------------------------------------------
# Core reset alone in mid-traffic
# ----------------------------------------------------------------------------

MIXED_TRIMS = [-37, 52, -511, 511, 0, 129, -200, 7]


def require_first_sample(case, result, rise, what):
    """The sample registered at F4, presented three cycles after rst_n rises, is the first one out."""
    first = rise + CORE_RESET_EDGES
    for sample, valid in ((first - 1, 0), (first, 1)):
        require(case.sc.tvalid[sample] == 1, "%s: no sample presented in cycle %d" % (what, sample))
        require(result.pa_valid[sample + 1 + LATENCY] == valid,
                "%s: sample %d valid should be %d" % (what, sample, valid))


HELD_DELAY = 0x0640


@case_run
def core_reset():
    case = Case(16600)
    case.stream(0, case.cycles, seed=21)
    weights = [0x0E00, 0x0A10, 0x0FFF, 0x0C40, 0x0B00, 0x0D80, 0x0900, 0x0F00]
    case.send(weight_writes(weights) + trim_writes(MIXED_TRIMS) +
              coefficient_writes(0x6000, 0x1000, 0x3000, 0xA000) + [write(ADDR_SWITCH, 0)])

    # First reset, with a write accepted just before the ring sees the reset and applied after it
    fall = 700
    rise = fall + 96
    case.core_reset(fall, rise - fall)
    edge = first_ring_edge_after(fall)
    held = case.send([write(ADDR_WEIGHT0 + 3, 0x0F0F)], at=start_for_decision(edge + 1))
    during = case.send_each([write(ADDR_WEIGHT0 + 4, 0x0444), read(ADDR_STATUS), read(ADDR_WEIGHT0)])
    edge = first_ring_edge_after(rise)
    busy = case.send([write(ADDR_WEIGHT0 + 5, 0x0555)], at=start_for_decision(edge + 2))
    restore = [write(ADDR_WEIGHT0 + p, weights[p]) for p in range(8) if p != 3]
    case.send(restore + [write(ADDR_SWITCH, 0)])
    first = (fall, rise, held, during, busy)

    # Second reset, with writes at the first and the last refused edges
    fall = 1300
    rise = fall + CORE_RESET
    case.core_reset(fall, rise - fall)
    first_refused = case.send([write(ADDR_WEIGHT0 + 6, 0x0666)],
                              at=start_for_decision(first_ring_edge_after(fall) + 2))
    last_refused = case.send([write(ADDR_WEIGHT0 + 6, 0x0777)],
                             at=start_for_decision(first_ring_edge_after(rise) + 1))
    case.send(weight_writes(weights) + [write(ADDR_SWITCH, 0)])
    second = (fall, rise, first_refused, last_refused)

    # Third reset, with a write at the first accepted edge and nothing crossing
    fall = 2100
    rise = fall + 48
    case.core_reset(fall, rise - fall)
    first_accepted = case.send([write(ADDR_WEIGHT0 + 1, 0x0123)],
                               at=start_for_decision(first_ring_edge_after(rise) + 2))
    case.send(weight_writes([0x0E00, 0x0123] + weights[2:]) + [write(ADDR_SWITCH, 0), read(ADDR_WEIGHT0 + 1)])
    third = (fall, rise, first_accepted)

    # Adaptation at d = 64. SETTLE = 1 keeps the first capture after each
    # load of the settle count from writing, so only the capture after it
    # shows in the codes when the held write lands.
    case.send([write(ADDR_SETTLE, 1), write(ADDR_DELAY_INIT, 64), write(ADDR_CTRL, 1)])
    adapting = case.simulate()

    # Fourth reset in the second iteration, with a DELAY_INIT write decided at E1 and held
    fall = completed(adapting)[0]["commit_cycle"] + 1000
    rise = fall + CORE_RESET + 1
    case.core_reset(fall, rise - fall)
    delay_held = case.send([write(ADDR_DELAY_INIT, HELD_DELAY)], at=start_for_decision(first_ring_edge_after(fall)))
    delay_status = case.send([read(ADDR_STATUS)])
    adapting = case.simulate()
    delay_reads = read_after_snapshots(case, adapting, reads=[read(ADDR_DELAY), read(ADDR_ITER)])
    fourth = (fall, rise, delay_held, delay_status, delay_reads)
    require(case.ring < case.sc.n_ring - 4, "core_reset: traffic does not fit")

    result = case.simulate("core_reset")

    # Intent
    fall, rise, held, during, busy = first
    expect_status(result, held, STATUS_EXECUTED, "write just before the ring sees the reset")
    require(rise + CORE_RESET_EDGES in applied_at(result, ADDR_WEIGHT0 + 3), "held write applied at F4")
    expect_status(result, during[0], REFUSED_CORE_RESET, "write during the core reset")
    require(read_value(result, during[1]) == 3, "STATUS shows the core reset and the held write")
    require(read_value(result, during[2]) == weights[0], "ring copy kept through the core reset")
    expect_status(result, busy, REFUSED_BUSY, "write while the held write still crosses")
    require_first_sample(case, result, rise, "first reset")
    fall, rise, first_refused, last_refused = second
    expect_status(result, first_refused, REFUSED_CORE_RESET, "first refused edge")
    expect_status(result, last_refused, REFUSED_CORE_RESET, "last refused edge")
    require_first_sample(case, result, rise, "second reset")
    fall, rise, first_accepted = third
    expect_status(result, first_accepted, STATUS_EXECUTED, "first accepted edge")
    require_first_sample(case, result, rise, "third reset")
    require(int(result.pa_code[fourth[0] - 1].max()) > 0, "codes back after the switch")
    require_held_delay_init(case, result, fourth)
    return result


def require_held_delay_init(case, result, segment):
    """A held DELAY_INIT write applied in the idle cycle a after a core reset takes effect at once."""
    fall, rise, held, status, reads = segment
    apply = rise + CORE_RESET_EDGES
    what = "core_reset delay write"
    expect_status(result, held, STATUS_EXECUTED, "%s decided at E1 after the fall" % what)
    require(read_value(result, status) == 3, "%s: STATUS shows the core reset and the held write" % what)
    require([cycle for cycle in applied_at(result, ADDR_DELAY_INIT) if cycle > fall] == [apply],
            "%s: held write not applied at F4" % what)
    before = [it for it in completed(result) if it["S"] < fall]
    require(len(before) == 1 and before[0]["d"] == 64 and before[0]["o"] == 8 and not before[0]["committed"],
            "%s: first iteration not at d = 64 with the settle count at 1" % what)
    restarted = [it for it in result.iterations if it["S"] > fall]
    require(restarted and restarted[0]["a"] == apply and restarted[0]["S"] == apply + 2,
            "%s: the write is not applied in the idle cycle a" % what)
    require([load for load in result.delay_loads if load[0] > fall] == [(apply + 1, HELD_DELAY, 1)],
            "%s: settle count and ratios not reloaded in the prepare cycle" % what)

    # Capture 0 waits out the settle count and capture 1 commits, both at the written delay
    settling, writing = restarted[0], restarted[1]
    for capture, iteration in enumerate((settling, writing)):
        require(iteration["c"] == capture and iteration["d"] == HELD_DELAY and iteration["o"] == HELD_DELAY >> 3,
                "%s: capture %d after the reset does not run at the written delay" % (what, capture))
    require(settling["commit_cycle"] == settling["S"] + (HELD_DELAY >> 3) + 4160 and not settling["committed"] and
            writing["S"] == settling["commit_cycle"] + 1 and writing["committed"] and not freezes(writing),
            "%s: capture 1 after the reset does not commit" % what)
    require(not [launch for launch in result.launches if fall < launch[0] < writing["launch_cycle"]],
            "%s: a token leaves before capture 1 commits" % what)
    old = ([0] * 8, [0] * 8, [0, 0, 0, 0])
    require_switch_at(case, result, writing["launch_cycle"], old, after_commit(writing, old), what)
    require(len(reads) == 3, "%s: every snapshot read" % what)
    values = [read_value(result, start) for start in reads]
    require(values == [64, HELD_DELAY, HELD_DELAY], "%s: DELAY reads %s" % (what, values))
    for snapshot, start in zip(result.snapshots, reads):
        require(read_value(result, start + PACKET_CYCLES) == snapshot["data"]["iter"], "%s: ITER read" % what)


# ----------------------------------------------------------------------------
# Ring reset alone in mid-packet, with back-to-back packets
# ----------------------------------------------------------------------------

@case_run
def ring_reset():
    case = Case(2400)
    case.stream(0, case.cycles, seed=31)
    weights = [0x0C00, 0x0C80, 0x0D00, 0x0D80, 0x0E00, 0x0E80, 0x0F00, 0x0F80]
    case.send(weight_writes(weights) + trim_writes(MIXED_TRIMS) + [write(ADDR_SWITCH, 0)])
    settings = [write(ADDR_STEP_G, 0x0003), write(ADDR_SETTLE, 0x0005), write(ADDR_DELAY_THRESH, 0x1234),
                write(ADDR_DELAY_INIT, 0x0155)]
    checks = [read(ADDR_DELAY_THRESH), read(ADDR_STEP_G), read(ADDR_SETTLE), read(ADDR_DELAY_INIT),
              read(ADDR_WEIGHT0 + 2)]

    # First reset, after which the first byte read is a header and its packet is dropped
    case.send(settings)
    stream = case.send_each(checks * 4)
    cut = stream[3]
    case.ring_reset(cut + 2, 8)
    dropped, first_after = stream[5], stream[6]
    require(cut + 2 + 8 + 2 == dropped, "ring_reset: first byte read is not the dropped header")

    # Second reset, after which the first byte read is frame low and the next header counts
    case.send(settings)
    stream = case.send_each(checks * 4)
    cut = stream[3]
    case.ring_reset(cut + 2, 7)
    synced = stream[5]
    require(cut + 2 + 7 + 2 == synced - 1, "ring_reset: first byte read is not frame low")

    # Test mode takes each reset straight from its port, two edges sooner. The
    # node then reads frame low in the cycle the ring reset ends, where the
    # synchronizer would still hold it in reset, and runs the next packet.
    test_from = 4 * case.ring
    case.send(settings)
    stream = case.send_each(checks * 2)
    cut = stream[3]
    case.ring_reset(cut + 2, 9)
    bypassed = stream[5]
    require(cut + 2 + 9 == bypassed - 1, "ring_reset: test mode reads frame low first")

    # Core reset in test mode, with the first sample in the cycle rst_n rises
    fall = 4 * case.ring + 16
    rise = fall + CORE_RESET
    case.core_reset(fall)
    case.ring = first_ring_edge_after(rise) + 2
    restore = case.send_each(weight_writes(weights) + [write(ADDR_SWITCH, 0)])
    test_to = 4 * case.ring + 64
    case.sc.test_mode[test_from:test_to] = 1
    after_test = case.send([read(ADDR_DELAY_THRESH)], at=test_to // 4 + 4)
    require(case.ring < case.sc.n_ring - 4, "ring_reset: traffic does not fit")

    result = case.simulate("ring_reset")

    # Intent
    require(packet_from(result, dropped) is None, "header read first after the ring reset must be dropped")
    require(read_value(result, first_after) == 0x0014, "STEP_G back to its reset value")
    require(read_value(result, synced) == 0x0010, "packet after a frame-low first byte is executed")
    require(read_value(result, synced + 6) == 0x0014, "STEP_G back to its reset value")
    require(read_value(result, synced + 24) == 0x0000, "ring copy of a weight back to its reset value")
    require(read_value(result, bypassed) == 0x0010, "test mode: packet after the bypassed ring reset is executed")
    for sample, valid in ((rise - 1, 0), (rise, 1)):
        require(result.pa_valid[sample + 1 + LATENCY] == valid,
                "test mode: sample %d valid should be %d" % (sample, valid))
    for start in restore:
        expect_status(result, start, STATUS_EXECUTED, "test mode: write after the core reset")
    require(int(result.pa_code[test_to].max()) > 0, "test mode: codes back after the switch")
    require(read_value(result, after_test) == 0x0010, "read after test mode")
    return result


# ----------------------------------------------------------------------------
# Resets during a write crossing and during a snapshot
# ----------------------------------------------------------------------------

RING_RESET_OFFSETS = (-1, 0, 1, 2)
CORE_RESET_OFFSETS = (-8, -4, 0, 1)


@case_run
def crossing_resets():
    case = loop_case(14700)
    weights = NOMINAL_WEIGHTS
    case.send(weight_writes(weights) + [write(ADDR_SWITCH, 0)])

    # Ring reset around the edge that accepts a weight write
    ring_variants = []
    for phase, offset in enumerate(RING_RESET_OFFSETS):
        value = 0x0100 + 0x0155 * phase
        start = case.send([write(ADDR_WEIGHT0 + phase, value)])
        case.ring_reset(decision_edge(start) + offset)
        case.ring = decision_edge(start) + offset + RING_RESET + 4
        switch = case.send([write(ADDR_SWITCH, 0)])
        ring_variants.append((phase, value, start, switch))

    # Core reset around the same edge
    core_variants = []
    for phase, offset in enumerate(CORE_RESET_OFFSETS, 4):
        value = 0x0800 + 0x0111 * phase
        start = case.send([write(ADDR_WEIGHT0 + phase, value)])
        fall = 4 * decision_edge(start) + offset
        case.core_reset(fall)
        case.ring = first_ring_edge_after(fall + CORE_RESET) + 3
        switch = case.send([write(ADDR_SWITCH, 0)])
        core_variants.append((phase, value, start, fall, switch))

    # Snapshot cut by a ring reset
    case.send(adaptation_setup(weights))
    first = case.simulate()
    taken = first.snapshots[0]["ring_cycle"]
    case.ring_reset(taken - 3)
    case.ring = taken + RING_RESET + 4
    ring_cut_reads = case.send(snapshot_reads())
    case.send([write(ADDR_CTRL, 1)])
    second = case.simulate()

    # Core reset reaching the bank in the cycle after a snapshot load, which
    # keeps the request until the ring acknowledges it
    snapshot = second.snapshots[1]
    core_fall = snapshot["load_cycle"] + 1 - CORE_RESET_EDGES
    case.core_reset(core_fall)
    case.ring = first_ring_edge_after(core_fall) + 2
    core_cut_reads = case.send(snapshot_reads())
    third = case.simulate()

    # Next snapshot, which shows the handshake recovered
    recovered_reads = case.send(snapshot_reads(), at=third.snapshots[2]["ring_cycle"] + 1)
    require(case.ring < case.sc.n_ring - 4, "crossing_resets: traffic does not fit")

    result = case.simulate("crossing_resets")

    # Intent
    applied = {(address, data) for _, address, data in result.writes_applied}
    for phase, value, start, switch in ring_variants:
        expect_status(result, switch, STATUS_EXECUTED, "switch after ring reset %d" % phase)
    require(sum((ADDR_WEIGHT0 + phase, value) in applied for phase, value, _, _ in ring_variants) == 3,
            "crossing_resets: the write cut before the core saw it is lost, the others land")
    outcomes = []
    for phase, value, start, fall, switch in core_variants:
        status = status_of(result, start)
        landed = [cycle for cycle, address, data in result.writes_applied
                  if (address, data) == (ADDR_WEIGHT0 + phase, value)]
        outcomes.append((status, bool(landed) and landed[0] == fall + CORE_RESET + CORE_RESET_EDGES))
    require(outcomes == [(REFUSED_CORE_RESET, False), (STATUS_EXECUTED, True), (STATUS_EXECUTED, True),
                         (STATUS_EXECUTED, False)], "crossing_resets: core reset outcomes %s" % outcomes)
    cut = result.snapshots[0]
    require(cut["taken"] and cut["ring_cycle"] > taken, "crossing_resets: ring reset delays the snapshot capture")
    require_snapshot_reads(result, ring_cut_reads, cut, "snapshot after a ring reset")
    cancelled = [it for it in result.iterations if it["cancelled"]]
    require(len(cancelled) == 2 and cancelled[0]["S"] == completed(result)[0]["commit_cycle"] + 1,
            "crossing_resets: ring reset cancels the next iteration")
    require(cancelled[0]["cancel_cycle"] == 4 * (taken - 3) + 3,
            "crossing_resets: ring reset cancels in the clk cycle after E2")
    require(4 * result.snapshots[1]["ring_cycle"] > core_fall + CORE_RESET_EDGES + 4,
            "crossing_resets: the ring takes the kept snapshot only after the core reset has acted")
    for index, starts in ((1, core_cut_reads), (2, recovered_reads)):
        require(result.snapshots[index]["taken"], "crossing_resets: snapshot %d not taken" % index)
        require_snapshot_reads(result, starts, result.snapshots[index], "snapshot %d" % index)
    return result


# ----------------------------------------------------------------------------
# Gated units through a core reset
# ----------------------------------------------------------------------------

@case_run
def gated_reset():
    case = loop_case(34000)
    weights = NOMINAL_WEIGHTS
    case.send(adaptation_setup(weights))
    first = case.simulate()

    # Core reset in the readout of the first iteration, in test mode, where
    # every copy follows rst_n and the reset reaches the sequencer at once
    iteration = first.iterations[0]
    readout_fall = iteration["S"] + iteration["o"] + 2600
    case.core_reset(readout_fall)
    case.sc.test_mode[readout_fall - 8:readout_fall + CORE_RESET + 8] = 1
    case.send(weight_writes(weights) + [write(ADDR_SWITCH, 0)],
              at=first_ring_edge_after(readout_fall + CORE_RESET) + 4)
    second = case.simulate()

    # Core reset in the update of the restarted iteration, while the LMS unit computes
    restarted = [it for it in second.iterations if it["S"] > readout_fall][0]
    update_fall = restarted["S"] + restarted["o"] + 4150
    case.core_reset(update_fall)
    case.send(weight_writes(weights) + [write(ADDR_SWITCH, 0)],
              at=first_ring_edge_after(update_fall + CORE_RESET) + 4)
    third = case.simulate()
    snapshot_starts = [case.send(snapshot_reads(), at=snapshot["ring_cycle"] + 1) for snapshot in third.snapshots[:2]]

    # Core reset seen in the cycle after the commit of capture 2, which
    # leaves no LMS write, token or snapshot of that commit
    following = completed(third)[2]
    after_fall = following["commit_cycle"] + 1 - CORE_RESET_EDGES
    case.core_reset(after_fall)
    after_reads = case.send(snapshot_reads(), at=first_ring_edge_after(after_fall + CORE_RESET) + 4)

    # Adaptation again, and a core reset in test mode once a commit has
    # changed the trims and coefficients, so that every copy, the bank's
    # too, must clear its unit from rst_n at once
    case.send(adaptation_setup(weights))
    fourth = case.simulate()
    changed = [it for it in completed(fourth) if it["S"] > after_fall and not freezes(it)][0]
    test_fall = changed["launch_cycle"] + 300
    case.core_reset(test_fall)
    case.sc.test_mode[test_fall - 8:test_fall + CORE_RESET + 8] = 1
    require(case.ring < case.sc.n_ring - 4, "gated_reset: traffic does not fit")

    result = case.simulate("gated_reset")

    # Intent
    cancelled = [it for it in result.iterations if it["cancelled"]]
    require(len(cancelled) == 4 and cancelled[0]["cancel_cycle"] == readout_fall and
            cancelled[3]["cancel_cycle"] == test_fall and
            cancelled[1]["cancel_cycle"] == update_fall + CORE_RESET_EDGES,
            "gated_reset: both iterations cut by the core reset")
    done = [it for it in completed(result) if it["S"] < after_fall]
    following = done[2]
    after = following["commit_cycle"] + 1
    require(following["committed"] and not freezes(following) and
            cancelled[2]["S"] == cancelled[2]["cancel_cycle"] == after,
            "gated_reset: core reset in the cycle after a commit that changes the coefficients")
    require(not [launch for launch in result.launches if launch[0] == after] and
            not [snapshot for snapshot in result.snapshots
                 if following["commit_cycle"] < snapshot["load_cycle"] < after_fall + CORE_RESET],
            "gated_reset: a reset in commit + 1 must leave no token and no snapshot")
    require([it["c"] for it in done] == [0, 1, 2] and all(it["committed"] and it["d"] == 0x00C0 for it in done[:2]),
            "gated_reset: fresh iterations start from capture 0 at DELAY_INIT")

    # With one lag capture 0 is at lag -1, so the codes show capture 1
    state = (weights, [0] * 8, [0, 0, 0, 0])
    for iteration in done[:2]:
        after_state = after_commit(iteration, state)
        if freezes(iteration):
            require_frozen(iteration, state, "gated_reset")
        else:
            require_switch_at(case, result, iteration["launch_cycle"], state, after_state,
                              "gated_reset commit of capture %d" % iteration["c"])
        state = after_state
    require(not all(freezes(it) for it in done[:2]), "gated_reset: no commit changes the codes")
    for snapshot, start in zip(result.snapshots, snapshot_starts):
        require_snapshot_reads(result, start, snapshot, "gated_reset")
    require_snapshot_reads(result, after_reads, result.snapshots[1], "gated_reset snapshot kept through the reset")
    restarted = [it for it in completed(result) if after_fall < it["S"] < test_fall]
    require(restarted and not freezes(restarted[-1]) and restarted[-1]["commit_cycle"] < test_fall and
            int(result.pa_code[test_fall - 40].max()) > 0,
            "gated_reset: the test-mode reset must follow a commit that changed the codes")
    require(int(result.pa_code[test_fall + CORE_RESET + 8:].max()) == 0,
            "gated_reset: codes after the test-mode reset must stay zero until the weights return")
    return result


# ----------------------------------------------------------------------------
# Register ring addresses, writes, refusals, hops and packet shapes
# ----------------------------------------------------------------------------

CONFIG_ADDRESSES = [ADDR_CTRL, ADDR_STEP_G, ADDR_STEP_PHI, ADDR_STEP_TRIM, ADDR_TARGET_SHIFT,
                    ADDR_SETTLE, ADDR_DELAY_THRESH, ADDR_DELAY_INIT]


def header(hop, command, done=0):
    return (done << 7) | ((hop & 7) << 4) | ((command & 3) << 2)


def framed(*data):
    return [(1, value) for value in data]


def idle(count=1):
    return [(0, 0)] * count


@case_run
def ring_access():
    case = Case(3600)
    case.stream(0, case.cycles, seed=11)

    # Reset values of every address
    addresses = list(range(0x00, 0x0B)) + [0x0F] + list(range(0x10, 0x25)) + \
        [0x27, 0x28, 0x29, 0x2A, 0x40, 0x80, 0xFF]
    reset_reads = case.send_each([read(address) for address in addresses])

    # Field masks, then distinct patterns
    ones = [write(address, 0xFFFE if address == ADDR_CTRL else 0xFFFF) for address in CONFIG_ADDRESSES]
    ones += [write(ADDR_WEIGHT0 + p, 0xF000 | (0x111 * (p + 1))) for p in range(8)]
    mask_writes = case.send_each(ones)
    mask_reads = case.send_each([read(address) for address in CONFIG_ADDRESSES] +
                                [read(ADDR_WEIGHT0 + p) for p in range(8)])
    patterns = {ADDR_STEP_G: 0x5A15, ADDR_STEP_PHI: 0x002A, ADDR_STEP_TRIM: 0x0C09, ADDR_TARGET_SHIFT: 0x0033,
                ADDR_SETTLE: 0x00A5, ADDR_DELAY_THRESH: 0xA55A, ADDR_DELAY_INIT: 0x0123}
    pattern_writes = case.send_each([write(address, value) for address, value in patterns.items()])
    pattern_reads = case.send_each([read(address) for address in patterns])

    # Busy crossing seen in STATUS right after an accepted write
    busy_write, busy_read = case.send_each([write(ADDR_WEIGHT0 + 5, 0x0ABC), read(ADDR_STATUS)])

    # LMS-owned shadows accept writes while adapt_enable is 0 and read back the snapshot
    owned = case.send_each([write(ADDR_TRIM0 + 3, 0x0155), write(ADDR_G3, 0x8001), write(ADDR_PHI5, 0x7FFE),
                            read(ADDR_TRIM0 + 3), read(ADDR_G3), read(ADDR_PHI5)])

    # Refusals
    enable = case.send([write(ADDR_CTRL, 0x0001)])
    refused_owner = case.send_each([write(ADDR_TRIM0, 0x0001), write(ADDR_TRIM0 + 7, 0x03FF), write(ADDR_G3, 1),
                                    write(ADDR_PHI3, 2), write(ADDR_G5, 3), write(ADDR_PHI5, 4)])
    weight_while_enabled = case.send([write(ADDR_WEIGHT0 + 6, 0x0321)])
    disable = case.send([write(ADDR_CTRL, 0x0000)])
    trim_after = case.send([write(ADDR_TRIM0 + 1, 0x0200)])
    bad_addresses = (0x01, 0x0A, 0x0F, 0x24, 0x28, 0x29, 0x2A, 0xFF)
    refused_address = case.send_each([write(address, 0x1234) for address in bad_addresses])
    unknown_command = case.send_each([(0, 0, ADDR_WEIGHT0, 0x0111), (0, 3, ADDR_WEIGHT0, 0x0222)])

    # Packets for other nodes, done packets, short and long packets
    hops = case.send_each([write(ADDR_WEIGHT0, 0x0100 + hop, hop=hop) for hop in range(1, 8)] +
                          [read(ADDR_DELAY_INIT, hop=2)])
    done = case.send_bytes(framed(header(0, 2, done=1), ADDR_WEIGHT0 + 1, 0x07, 0x77, 0x00) + idle())
    done_read = case.send_bytes(framed(header(0, 1, done=1), ADDR_CTRL, 0xAB, 0xCD, 0x5A) + idle())
    short_write = case.send_bytes(framed(header(0, 2), ADDR_WEIGHT0 + 2, 0x06, 0x66) + idle())
    short_read = case.send_bytes(framed(header(0, 1), ADDR_DELAY_INIT, 0x00) + idle())
    long_write = case.send_bytes(framed(header(0, 2), ADDR_WEIGHT0 + 3, 0x03, 0x33, 0x00, 0xC3, 0x3C, 0x81) + idle(3))
    after_shapes = case.send_each([read(ADDR_WEIGHT0 + p) for p in range(8)] + [read(ADDR_STATUS)])
    require(case.ring < case.sc.n_ring - 4, "ring_access: traffic does not fit")

    result = case.simulate("ring_access")

    # Intent
    readable = set(range(0x00, 0x09)) | set(range(0x10, 0x24)) | {0x28, 0x29}
    for address, start in zip(addresses, reset_reads):
        expect_status(result, start, STATUS_EXECUTED if address in readable else REFUSED_ADDRESS,
                      "reset read of 0x%02x" % address)
    require(read_value(result, reset_reads[addresses.index(ADDR_DELAY_INIT)]) == 0x00C0, "DELAY_INIT reset value")
    for start in mask_writes + pattern_writes + [busy_write, enable, weight_while_enabled, disable, trim_after]:
        expect_status(result, start, STATUS_EXECUTED, "write at ring cycle %d" % start)
    require(read_value(result, mask_reads[CONFIG_ADDRESSES.index(ADDR_DELAY_INIT)]) == 0x07FF, "DELAY_INIT mask")
    require(read_value(result, pattern_reads[-1]) == 0x0123, "DELAY_INIT write")
    require(read_value(result, busy_read) & 2, "STATUS shows the write crossing")
    for start in owned[:3]:
        expect_status(result, start, STATUS_EXECUTED, "owned write with adaptation off")
    for start in refused_owner:
        expect_status(result, start, REFUSED_OWNER, "owned write with adaptation on")
    for start in refused_address + unknown_command:
        expect_status(result, start, REFUSED_ADDRESS, "write to a bad address or command")
    for hop, start in enumerate(hops[:7], 1):
        packet = packet_from(result, start)
        require(packet["bytes"][0] == header(hop - 1, 2) and packet["status"] == 0, "hop %d forwarded" % hop)
    require(packet_from(result, done)["bytes"] == [header(0, 2, done=1), ADDR_WEIGHT0 + 1, 0x07, 0x77, 0x00],
            "done packet forwarded unchanged")
    require(packet_from(result, done_read)["bytes"] == [header(0, 1, done=1), ADDR_CTRL, 0xAB, 0xCD, 0x5A],
            "done read forwarded unchanged")
    require(len(packet_from(result, short_write)["bytes"]) == 4, "short write forwarded")
    require(len(packet_from(result, short_read)["bytes"]) == 3, "short read forwarded")
    require(packet_from(result, long_write)["bytes"][5:] == [0xC3, 0x3C, 0x81], "long packet tail forwarded")
    weights = [read_value(result, start) for start in after_shapes[:8]]
    require(weights[0] == 0x111 and weights[1] == 0x222 and weights[2] == 0x333 and weights[3] == 0x333,
            "hop, done and short packets must not write, the long packet must: %s" % weights)
    return result


# ----------------------------------------------------------------------------
# Forward datapath edges
# ----------------------------------------------------------------------------

EDGE_CONFIGS = [
    # Mixed weights and trims, bubbles
    ("bubbles",  [0x0800, 0x0400, 0x0FFF, 0x0001, 0x0C00, 0x0A00, 0x0600, 0x0200], MIXED_TRIMS, (0, 0, 0, 0)),
    # Saturation at 1023
    ("high",     [0x0FFF] * 8, [511] * 8, (0, 0, 0, 0)),
    # Saturation at 0
    ("low",      [0, 1, 2, 0, 100, 0, 5, 0], [-512, -512, -100, -1, -200, -7, -6, -512], (0, 0, 0, 0)),
    # Largest replicas, both ends
    ("replicas", [0x0800] * 8, [0] * 8, (0xFFFF, 0x0000, 0xFFFF, 0x8000)),
    # Rounding ties, with code (A + 8) >> 4
    ("ties",     [0x0400] * 8, [0] * 8, (0, 0, 0, 0)),
    # Moderate replicas at odd phases, bubbles
    ("mixed",    NOMINAL_WEIGHTS, MIXED_TRIMS, (0x9000, 0x4321, 0x5000, 0xE123)),
]


def edge_samples(kind, count, rng):
    amplitude = rng.integers(0, 4096, count)
    valid = np.ones(count, dtype=np.int64)
    if kind in ("bubbles", "mixed"):
        valid = (rng.random(count) < 0.7).astype(np.int64)
        valid[0:8] = [1, 0, 1, 1, 0, 0, 1, 0]
    elif kind in ("high", "replicas"):
        amplitude[0::2] = 4095 - rng.integers(0, 600, (count + 1) // 2)
        amplitude[1::4] = 4095
    elif kind == "ties":
        amplitude = 16 * rng.integers(0, 256, count) + np.where(np.arange(count) % 2 == 0, 8, 7)
        amplitude[0:4] = [8, 7, 4088, 4095]
    return amplitude, valid


@case_run
def datapath_edges():
    case = Case(3000)
    rng = np.random.default_rng(41)
    case.stream(0, case.cycles, seed=41)
    boundaries = [0]
    trims = [0] * 8
    coefficients = (0, 0, 0, 0)
    for kind, weights, new_trims, new_coefficients in EDGE_CONFIGS:
        packets = weight_writes(weights)
        if new_trims != trims:
            packets += trim_writes(new_trims)
        if new_coefficients != coefficients:
            packets += coefficient_writes(*new_coefficients)
        packets.append(write(ADDR_SWITCH, 0))
        starts = case.send_each(packets)
        boundaries.append(apply_cycle(starts[-1]) + 1)
        trims, coefficients = new_trims, new_coefficients
    boundaries.append(case.cycles)
    require(case.ring < case.sc.n_ring - 4, "datapath_edges: traffic does not fit")

    # Each configuration's own samples, from its switch to the next one
    kinds = ["bubbles"] + [config[0] for config in EDGE_CONFIGS]
    for kind, start, end in zip(kinds, boundaries[:-1], boundaries[1:]):
        amplitude, valid = edge_samples(kind, end - start, rng)
        case.sc.tdata[start:end] = (case.sc.tdata[start:end] & ~0x0FFF0000) | (amplitude << 16)
        case.sc.tvalid[start:end] = valid

    result = case.simulate("datapath_edges")

    # Intent
    codes = result.pa_code[result.pa_valid == 1]
    require((codes == 1023).any() and (codes == 0).any(), "datapath_edges: no saturation at both ends")
    replica_start = boundaries[4] + 1 + LATENCY
    replica_codes = result.pa_code[replica_start:boundaries[5]][result.pa_valid[replica_start:boundaries[5]] == 1]
    require((replica_codes == 1023).any() and (replica_codes == 0).any(), "datapath_edges: replicas reach both ends")
    ties = [c for c in range(boundaries[5], boundaries[6] - LATENCY - 1)
            if case.sc.tvalid[c] and (int(case.sc.tdata[c]) >> 16) & 15 == 8]
    require(len(ties) > 50, "datapath_edges: too few rounding ties")
    launches = [cycle for cycle, kind, _ in result.launches if kind == "w"]
    require(launches == boundaries[1:-1], "datapath_edges: switches not where planned")
    return result


# ----------------------------------------------------------------------------
# Estimation arithmetic at its limits
# ----------------------------------------------------------------------------

ESTIMATION_CAPTURES = 15


@case_run
def estimation_edges():
    # Random samples give every capture its own basis energy, so the tracker's ratios differ.
    # The run lasts to capture 14, the first whose lag takes a reduction
    # from a total of 5 in a base-4 digit of the sequencer's mod-3 sum
    # (digit 1, after a residue of 2 from digit 0).
    case = Case(64000, environment=Environment())
    case.stream(0, case.cycles, seed=61)

    # Steps of zero saturate every update and expose the low bits of Im C in the phases
    start_coefficients = [0, 0xC000, 0xFFFF, 0xC000]
    case.send([write(ADDR_STEP_G, 0), write(ADDR_STEP_PHI, 0), write(ADDR_STEP_TRIM, 0), write(ADDR_TARGET_SHIFT, 0),
               write(ADDR_DELAY_THRESH, 0)] + coefficient_writes(*start_coefficients) +
              adaptation_setup(LOOP_WEIGHTS, delay_init=200))
    first = case.simulate()
    reads = read_after_snapshots(case, first)
    require(case.ring < case.sc.n_ring - 4, "estimation_edges: traffic does not fit")

    result = case.simulate("estimation_edges")

    # Intent
    done = completed(result)
    last = ESTIMATION_CAPTURES - 1
    require(len(done) == ESTIMATION_CAPTURES and len(reads) == ESTIMATION_CAPTURES,
            "estimation_edges: %d iterations, each read" % ESTIMATION_CAPTURES)
    steps = [it["d_next"] - it["d"] for it in done]
    require({1, -1} <= {step for it, step in zip(done, steps) if compares(it["c"])} and
            not [step for it, step in zip(done, steps) if step and not compares(it["c"])],
            "estimation_edges: tracker must step both ways, and only where it compares: %s" % steps)
    harmonic3 = [it for it in done if it["k"] == 3 and not freezes(it)]
    require(harmonic3[0]["g"] == 65535 and harmonic3[1]["g"] == 0, "estimation_edges: gains clamp at both ends")
    trims = [it["trims"] for it in done if not freezes(it)][0]
    require(511 in trims and -512 in trims, "estimation_edges: trims clamp at both ends")
    pairs = [(done[it["c"] - 1], it) for it in done if compares(it["c"]) and it["c"] >= 1][:2]
    require(len(pairs) == 2 and all(early["ew"] != late["ew"] for early, late in pairs),
            "estimation_edges: partner captures share their basis energy")
    state = ([0] * 8, [0] * 8, start_coefficients)
    for iteration in done:
        if freezes(iteration):
            require_frozen(iteration, state, "estimation_edges")
        state = after_commit(iteration, state)
    before = [it for it in done[:last] if it["k"] == 3][-1]
    require(done[last]["lags"] == arith.capture_lags(N_LAG, last)[0] and
            (done[last]["g"], done[last]["phi"]) != (before["g"], before["phi"]),
            "estimation_edges: capture %d must move g3 or phi3" % last)
    if N_LAG == 1:
        require(done[last]["lags"] == (0,) and residue_mod3(last, 1) != residue_mod3(last) == last % 3,
                "estimation_edges: capture %d does not reach a total of 5 in digit 1" % last)
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "estimation_edges")
    return result


# ----------------------------------------------------------------------------
# Ratio comparison at its limits
# ----------------------------------------------------------------------------

# Offset 1 keeps the iterations short
RATIO_DELAY   = 9
RATIO_CYCLES  = 8800
RATIO_CENTRE  = 1024
CAPTURE_FIRST = 2
CAPTURE_LAST  = 2044
EXPONENT_BIT  = 1 << 2
ENERGY_BIT    = 1 << 28


def weight_terms(amplitude, theta):
    """Weight basis of each reference sample and its term of Ew."""
    b_i, b_q = arith.rotate_array(np.asarray(amplitude, dtype=np.int64) * 4, np.asarray(theta, dtype=np.int64))
    return b_i, b_q, (b_i * b_i + b_q * b_q) >> 3


def shape_ratio_capture(case, iteration, lag, wanted, energy_low, energy_high):
    """Reference amplitudes and one feedback impulse that set a capture's weight metric and Ew.

    The impulse meets a basis sample through the largest interpolator tap
    only, because the samples under its other taps carry zero amplitude. All
    other correlated samples share two neighbouring amplitudes, split so
    that Ew falls in [energy_low, energy_high). The metric is the first of
    wanted that one amplitude gives.
    """
    start, offset = iteration["S"], iteration["o"]
    shift, taps = arith.lag_taps(iteration["d"] & 7, lag)
    main = max(range(4), key=lambda t: taps[t])
    impulse = RATIO_CENTRE + shift - 1 + main
    quiet = [impulse - shift + 1 - t for t in range(4) if t != main]

    # Impulse that makes the interpolated sample 1, then the amplitude that gives the metric
    level = -(-1024 // taps[main])
    require(taps[main] * level >> 10 == 1, "ratio_edges: impulse level")
    theta = int(case.sc.tdata[start + RATIO_CENTRE]) & 0xFFFF
    amplitudes = np.arange(4096)
    b_i, b_q, _ = weight_terms(amplitudes, np.full(4096, theta))
    metrics = np.array([arith.metric((int(real), int(imag))) for real, imag in zip(b_i >> 2, -b_q >> 2)])
    given = [metric for metric in wanted if (metrics == metric).any()]
    require(given, "ratio_edges: no amplitude gives a metric in %s" % list(wanted))
    centre_amplitude = int(np.flatnonzero(metrics == given[0])[0])

    # Ew from two neighbouring amplitudes
    window = np.arange(CAPTURE_FIRST, CAPTURE_LAST + 1)
    bulk = np.array([n for n in window if n != RATIO_CENTRE and n not in quiet])
    thetas = case.sc.tdata[start + bulk] & 0xFFFF
    fixed = int(weight_terms([centre_amplitude], [theta])[2][0])

    def total(level_amplitude, raised):
        amplitude = np.full(bulk.size, level_amplitude)
        amplitude[:raised] += 1
        return fixed + int(weight_terms(amplitude, thetas)[2].sum())

    low, high = 0, 4094
    while low < high:
        middle = (low + high + 1) // 2
        if total(middle, 0) < energy_low:
            low = middle
        else:
            high = middle - 1
    base = low
    raised = 0
    step = max(1, bulk.size // 64)
    while total(base, raised + step) < energy_low and raised + step <= bulk.size:
        raised += step
    while total(base, raised) < energy_low:
        raised += 1
    require(total(base, raised) < energy_high, "ratio_edges: Ew cannot be placed")

    amplitude = np.full(2048, base)
    amplitude[bulk[:raised]] += 1
    amplitude[RATIO_CENTRE] = centre_amplitude
    amplitude[quiet] = 0
    cycles = slice(start, start + 2048)
    case.sc.tdata[cycles] = (case.sc.tdata[cycles] & ~0x0FFF0000) | (amplitude << 16)
    case.sc.fb_i[start + offset + impulse] = level


def ratio_keys(iteration, lag):
    require(iteration["lags"] == (lag,), "ratio_edges: capture %d is not at lag %d" % (iteration["c"], lag))
    return iteration["mw"], iteration["ew"]


@case_run
def ratio_edges():
    case = Case(RATIO_CYCLES + offset_cycles())
    loop = SwitchedLoop(DrivenFeedback(case.sc), offset_environment())
    case.sc.environment = case.environment = loop

    # First segment on driven feedback, second on the offset reference after a core reset
    case.stream(0, RATIO_CYCLES, seed=71)
    case.send([write(ADDR_DELAY_THRESH, 0), write(ADDR_DELAY_INIT, RATIO_DELAY), write(ADDR_CTRL, 1)])
    fall, rise = offset_segment(case, loop, RATIO_CYCLES)
    first = case.simulate()
    iterations = segment(first, 0, fall)
    require(len(iterations) >= 2, "ratio_edges: two captures")

    # Early side: a metric just above 32 over Ew just below 2^29. Late side:
    # one just below 16 over Ew just above 2^28. Early wins on an exponent
    # difference of two against a mantissa product under half the late one.
    # Only the early exponent (5) has bit 2 set, so a normalizer that loses
    # that bit reverses the decision. The shaping needs one lag, where
    # captures 0 and 1 each hold one ratio at lags -1 and 1.
    if N_LAG == 1:
        shape_ratio_capture(case, iterations[0], -1, range(32, 48), (1 << 29) - (1 << 24), 1 << 29)
        shape_ratio_capture(case, iterations[1], 1, range(15, 11, -1), 1 << 28, (1 << 28) + (1 << 23))
    reads = read_after_snapshots(case, first, reads=[read(ADDR_DELAY), read(ADDR_ITER)], before=fall)
    offset_reads = read_after_snapshots(case, first, after=fall)
    require(case.ring < case.sc.n_ring - 4, "ratio_edges: traffic does not fit")

    result = case.simulate("ratio_edges")

    # Intent of the first segment
    done = segment(result, 0, fall)
    if N_LAG == 1:
        early, early_energy = ratio_keys(done[0], -1)
        late, late_energy = ratio_keys(done[1], 1)
        require([it["c"] for it in done[:2]] == [0, 1] and done[0]["k"] == 3 and done[1]["k"] == 5,
                "ratio_edges: captures 0 and 1 pair across the harmonics")
        require(32 <= early < 48 and 12 <= late < 16, "ratio_edges: metrics %d and %d" % (early, late))
        require(arith.leading_one(early) & EXPONENT_BIT and not arith.leading_one(late) & EXPONENT_BIT,
                "ratio_edges: bit 2 must be set in the early metric's exponent only")
        require(late_energy & ENERGY_BIT and late_energy < ENERGY_BIT + (1 << 24) and early_energy & ENERGY_BIT,
                "ratio_edges: Ew of both captures must carry bit 28")
        exponent_difference = (arith.leading_one(early) + arith.leading_one(late_energy)) - \
                              (arith.leading_one(late) + arith.leading_one(early_energy))
        early_product = arith.mantissa(early) * arith.mantissa(late_energy)
        late_product = arith.mantissa(late) * arith.mantissa(early_energy)
        require(exponent_difference == 2 and 2 * early_product <= late_product,
                "ratio_edges: the decision must rest on the exponents alone")
        require(done[0]["d_next"] == RATIO_DELAY and done[1]["d_next"] == RATIO_DELAY - 1,
                "ratio_edges: the early side must win")
    require(len(reads) == 2, "ratio_edges: every snapshot read")
    for snapshot, start in zip(result.snapshots, reads):
        require([read_value(result, start), read_value(result, start + PACKET_CYCLES)] ==
                [snapshot["data"]["d"], snapshot["data"]["iter"]], "ratio_edges: snapshot reads")

    # Intent of the second segment
    require_offset_tracking(result, fall, rise, offset_reads)
    return result


# ----------------------------------------------------------------------------
# Coefficient switch ownership
# ----------------------------------------------------------------------------

def last_slot(cycle):
    """Latest core cycle at or before cycle in which a ring write can be applied."""
    return cycle - (cycle - 2) % 4


OWNERSHIP_DELAY = 220


def changing_commits(done):
    """Indices of the completed iterations whose commits may change g, phi or the trims."""
    return [index for index, iteration in enumerate(done) if not freezes(iteration)]


@case_run
def switch_ownership():
    case = loop_case(17700)
    first_weights = NOMINAL_WEIGHTS
    second_weights = [value - 0x0300 for value in NOMINAL_WEIGHTS]
    third_weights = [value + 0x00C0 for value in NOMINAL_WEIGHTS]

    # Small steps expose bits 16 and up of Re C and the low bits of Im C in the snapshots
    start_coefficients = [0x8000, 0, 0x8000, 0]
    case.send([write(ADDR_STEP_G, 16), write(ADDR_STEP_PHI, 0), write(ADDR_TARGET_SHIFT, 5)] +
              coefficient_writes(*start_coefficients))

    # Offset 25 puts the first commit in a cycle that a ring write can reach,
    # and offset 27 from the first commit on keeps the later ones there. A
    # tracker step from d = 220 leaves the offset at 27.
    case.send(adaptation_setup(first_weights, delay_init=207))
    first = case.simulate()
    iteration = completed(first)[0]
    case.send([write(ADDR_DELAY_INIT, OWNERSHIP_DELAY)], at=start_for_apply(last_slot(iteration["S"] + 1000)))
    first = case.simulate()

    # Weight load across the first LMS launch that changes the codes, switched only afterwards
    changing = changing_commits(completed(first))[0]
    launch = completed(first)[changing]["launch_cycle"]
    load = [write(ADDR_WEIGHT0 + p, value) for p, value in enumerate(second_weights)]
    load_start = start_for_apply(last_slot(launch - 1)) - 3 * PACKET_CYCLES
    load_starts = case.send_each(load + [write(ADDR_SWITCH, 0)], at=load_start)
    load_switch = apply_cycle(load_starts[-1]) + 1
    second = case.simulate()

    # Switch command applied in the next commit cycle, so that its token
    # and the LMS token leave together
    commit = completed(second)[changing + 1]["commit_cycle"]
    update_switch = last_slot(commit)
    case.send(weight_writes(third_weights), at=start_for_apply(update_switch) - 9 * PACKET_CYCLES)
    case.send([write(ADDR_SWITCH, 0)], at=start_for_apply(update_switch))
    third = case.simulate()

    # Adaptation cleared in the following commit cycle itself, then ring trims stand
    commit = completed(third)[changing + 2]["commit_cycle"]
    stop = last_slot(commit)
    case.send([write(ADDR_CTRL, 0)], at=start_for_apply(stop))
    ring_trims = [5, -5, 100, -100, 511, -512, 0, 37]
    trim_starts = case.send_each(trim_writes(ring_trims) + [write(ADDR_G3, 0x4000), write(ADDR_SWITCH, 0)])
    trim_switch = apply_cycle(trim_starts[-1]) + 1
    reads = read_after_snapshots(case, third)
    require(case.ring < case.sc.n_ring - 4, "switch_ownership: traffic does not fit")

    result = case.simulate("switch_ownership")

    # Intent
    done = completed(result)
    require(len(done) == changing + 2 and all(it["committed"] for it in done),
            "switch_ownership: %d commits" % (changing + 2))
    require(done[0]["o"] == 25 and all(it["o"] == 27 for it in done[1:]) and
            result.delay_loads[-1] == (done[0]["commit_cycle"], OWNERSHIP_DELAY, 0),
            "switch_ownership: delay write not applied at the first commit")
    state = (first_weights, [0] * 8, start_coefficients)
    for iteration in done[:changing]:
        require_frozen(iteration, state, "switch_ownership")
    first_launch, second_commit = done[changing]["launch_cycle"], done[changing + 1]["commit_cycle"]
    second_launch = done[changing + 1]["launch_cycle"]
    require(load_switch > first_launch > apply_cycle(load_starts[0]), "switch_ownership: load spans the launch")
    after_first = after_commit(done[changing], state)
    require_switch_at(case, result, first_launch, state, after_first, "LMS launch during a weight load")
    loaded = (second_weights,) + after_first[1:]
    require_switch_at(case, result, load_switch, after_first, loaded, "weights after the load")
    require(second_commit - 20 <= update_switch <= second_commit, "switch_ownership: switch inside the update")
    switched = (third_weights,) + loaded[1:]
    after_second = after_commit(done[changing + 1], switched)
    require(update_switch == second_commit and not freezes(done[changing + 1]),
            "switch_ownership: switch in a commit cycle that changes the codes")
    require_switch_at(case, result, second_launch, loaded, after_second, "switch and LMS launch in one token")
    cancelled = [it for it in result.iterations if it["cancelled"]]
    require(cancelled and cancelled[0]["cancel_cycle"] == stop == cancelled[0]["commit_cycle"],
            "switch_ownership: clearing adapt_enable cancels the commit")
    coefficients = list(after_second[2])
    coefficients[0] = 0x4000
    require_switch_at(case, result, trim_switch, after_second, (third_weights, ring_trims, coefficients),
                      "ring trims after the cancelled commit")
    require(all(0 < it["g"] < 65535 for it in done), "switch_ownership: gain steps clamp")
    require(len(reads) == len(done), "switch_ownership: every snapshot read")
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "switch_ownership")
    return result


# ----------------------------------------------------------------------------
# Delay tracking on a reference that does not repeat, then the tracker's
# hold, rerun, delay write and correlation range
# ----------------------------------------------------------------------------

class PinnedFeedback(Environment):
    """Closed loop whose feedback is replaced by fixed values in chosen cycles."""

    def __init__(self, **settings):
        super().__init__(**settings)
        self.pinned = {}

    def feedback(self, cycle):
        if cycle in self.pinned:
            return self.pinned[cycle]
        return super().feedback(cycle)


class SwitchedLoop:
    """Feedback of one closed loop before a boundary cycle and of another from it on."""

    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.boundary = None

    def reset(self, n):
        self.first.reset(n)
        self.second.reset(n)

    def push(self, *sample):
        self.first.push(*sample)
        self.second.push(*sample)

    def feedback(self, cycle):
        if self.boundary is None or cycle < self.boundary:
            return self.first.feedback(cycle)
        return self.second.feedback(cycle)


# Full-scale values just outside every capture window
OUTSIDE_OFFSETS = (-3, -2, -1, 2047, 2048, 2049, 2050)
EXTREMES = ((2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048))


def pin_outside(environment, iterations, inward=0):
    environment.pinned = {}
    for iteration in iterations:
        first = iteration["S"] + iteration["o"]
        for index, offset in enumerate(OUTSIDE_OFFSETS):
            shift = inward if offset < 0 else -inward
            environment.pinned[first + offset + shift] = EXTREMES[index % len(EXTREMES)]


def compares(capture):
    """The tracker of capture c compares two metrics."""
    if N_LAG == 1:
        return capture % 3 == 1
    if N_LAG == 2:
        return capture % 2 == 1
    return True


def comparison_captures(count):
    return [capture for capture in range(64) if compares(capture)][:count]


def planned_lags(capture):
    """Lags of capture c as the lag table gives them."""
    if N_LAG == 1:
        return ((-1,), (1,), (0,))[capture % 3]
    if N_LAG == 2:
        return ((-1, 0), (0, 1))[capture % 2]
    if N_LAG == 4:
        return ((-2, -1, 0, 1), (-1, 0, 1, 2))[(capture >> 1) % 2]
    return tuple(range(-(N_LAG // 2), N_LAG // 2 + 1))


def stored_ratio(iteration):
    """The ratio that a storing capture keeps for the next one (one and two lags)."""
    if N_LAG == 1:
        return iteration["mw"], iteration["ew"]
    return iteration["metrics"][-1], iteration["mw"]


def late_ratio(iteration):
    if N_LAG == 1:
        return iteration["mw"], iteration["ew"]
    return iteration["metrics"][1], iteration["mw"]


def compared_numerators(done, index):
    """The early and late numerators that capture done[index] holds against DELAY_THRESH.

    With one and two lags the partner is the capture before, of the other harmonic.
    """
    iteration = done[index]
    require(compares(iteration["c"]), "tracker: capture %d does not compare" % iteration["c"])
    if N_LAG > 2:
        return iteration["metrics"][-1], iteration["metrics"][1]
    partner = done[index - 1]
    require(index >= 1 and partner["c"] == iteration["c"] - 1 and partner["k"] != iteration["k"] and
            planned_lags(partner["c"])[0] == -1, "tracker: partner of capture %d" % iteration["c"])
    return stored_ratio(partner)[0], late_ratio(iteration)[0]


def segment(result, first, last=None):
    """Completed iterations that start between two cycles."""
    return [it for it in completed(result) if it["S"] > first and (last is None or it["S"] < last)]


# Non-repeating reference: the loop delay and the first estimate, in eighths
STREAM_DELAY  = 196
STREAM_START  = 184
STREAM_SEED   = 11
STREAM_ROUNDS = 4

# Lower amplitude keeps the weight metrics of the second segment within reach of DELAY_THRESH
TRACKER_AMPLITUDE = (0.45, 0.20)
TRACKER_DELAY     = 192
WRITTEN_DELAY     = 207


def tracker_plan():
    """Captures of the second segment: hold, rerun, the delay write and the last one."""
    hold, rerun, third = comparison_captures(3)
    delay_write = max(rerun + 1, third - 1)
    return hold, rerun, delay_write, delay_write + 1


def tracker_case(state, hold_threshold, rerun_threshold):
    hold, rerun, delay_write, last = tracker_plan()
    stream_captures = comparison_captures(STREAM_ROUNDS)[-1] + 1
    stream_loop = Environment(reference="autoregressive", stream_seed=STREAM_SEED, delay_eighths=STREAM_DELAY)
    pinned_loop = PinnedFeedback(amplitude_mean=TRACKER_AMPLITUDE[0], amplitude_swing=TRACKER_AMPLITUDE[1])
    loop = SwitchedLoop(stream_loop, pinned_loop)
    cycles = 3600 + stream_captures * ((STREAM_DELAY >> 3) + 4161) + (last + 1) * ((WRITTEN_DELAY >> 3) + 4161)
    case = Case(cycles, environment=loop)
    amplitude, theta = stream_loop.stream(cycles)
    case.sc.tdata[:] = pack_tdata(amplitude, theta)
    case.sc.tvalid[:] = 1

    # First segment: the reference does not repeat, the replica loops start
    # from zero and the estimate 12 eighths from the loop delay
    case.send([write(ADDR_STEP_G, 40), write(ADDR_STEP_PHI, 40), write(ADDR_STEP_TRIM, 50),
               write(ADDR_DELAY_THRESH, 1)] + adaptation_setup(LOOP_WEIGHTS, settle=0, delay_init=STREAM_START))
    first = case.simulate()

    # Adaptation cleared after the last comparison, then a core reset that
    # clears the capture number and the stored ratios
    stream_last = completed(first)[stream_captures - 1]
    stop = last_slot(stream_last["commit_cycle"] + 600)
    case.send([write(ADDR_CTRL, 0)], at=start_for_apply(stop))
    fall = stop + 200
    rise = fall + CORE_RESET
    case.core_reset(fall)
    loop.boundary = fall
    amplitude, theta = pinned_loop.stream(cycles - fall, fall)
    case.sc.tdata[fall:] = pack_tdata(amplitude, theta)

    # Second segment: converged coefficients on the periodic reference, with
    # the delay estimate at a whole sample
    case.ring = first_ring_edge_after(rise) + 4
    case.send(LOOP_STEPS[:3] + [write(ADDR_DELAY_THRESH, hold_threshold)] + weight_writes(LOOP_WEIGHTS) +
              trim_writes(state["trims"]) + coefficient_writes(state["g3"], state["phi3"], state["g5"], state["phi5"]) +
              [write(ADDR_SWITCH, 0), write(ADDR_SETTLE, 0), write(ADDR_DELAY_INIT, TRACKER_DELAY),
               write(ADDR_CTRL, 1)])
    second = case.simulate()

    # Second comparison cancelled and rerun with its own threshold
    rerun_from = segment(second, rise)[rerun]["S"] + 500
    case.send([write(ADDR_CTRL, 0), write(ADDR_DELAY_THRESH, rerun_threshold), write(ADDR_CTRL, 1)],
              at=start_for_apply(last_slot(rerun_from)))
    third = case.simulate()

    # A later capture cancelled and rerun with the least threshold, and a
    # delay write during the rerun at seven eighths of a sample. With one and
    # two lags that capture stores a ratio, which the write clears.
    clear_from = segment(third, rise)[delay_write]["S"] + 500
    case.send([write(ADDR_CTRL, 0), write(ADDR_DELAY_THRESH, 1), write(ADDR_CTRL, 1)],
              at=start_for_apply(last_slot(clear_from)))
    fourth = case.simulate()
    iteration = segment(fourth, rise)[delay_write]
    case.send([write(ADDR_DELAY_INIT, WRITTEN_DELAY)], at=start_for_apply(last_slot(iteration["S"] + 1000)))
    fifth = case.simulate()
    reads = read_after_snapshots(case, fifth)

    # The same values one sample inside the windows must change the correlations
    pin_outside(pinned_loop, segment(fifth, rise), inward=1)
    inside = case.simulate()
    pin_outside(pinned_loop, segment(fifth, rise))
    require(case.ring < case.sc.n_ring - 4, "tracker: traffic does not fit")
    return case, (fall, rise, stop, rerun_from, clear_from), reads, inside


def require_stream_tracking(result, fall, stop):
    """Every comparison on the non-repeating reference steps toward the loop delay."""
    done = segment(result, 0, fall)
    require([it["c"] for it in done] == list(range(len(done))), "tracker: stream captures are not numbered in order")
    comparisons = [it for it in done if compares(it["c"])]
    require(len(comparisons) >= STREAM_ROUNDS, "tracker: %d comparisons on the stream" % len(comparisons))
    for it in comparisons:
        error, after = it["d"] - STREAM_DELAY, it["d_next"] - STREAM_DELAY
        require(abs(error) <= 1 or abs(after) < abs(error) and after * error >= 0,
                "tracker: stream capture %d steps from %d to %d against the loop delay %d" % (
                    it["c"], it["d"], it["d_next"], STREAM_DELAY))
    steps = [it["c"] for it in done if it["d_next"] != it["d"]]
    require(steps == [it["c"] for it in comparisons[:len(steps)]] and len(steps) >= STREAM_ROUNDS,
            "tracker: stream steps in captures %s" % steps)
    cancelled = [it for it in result.iterations if it["cancelled"] and it["S"] < fall]
    require(len(cancelled) == 1 and cancelled[0]["cancel_cycle"] == stop,
            "tracker: clearing adapt_enable does not end the stream segment")


@case_run
def tracker():
    converged = RESULTS["workload"] if "workload" in RESULTS else workload()
    state = converged.snapshots[-1]["data"]
    hold, rerun, delay_write, last = tracker_plan()

    # Thresholds one above the hold capture's larger numerator and exactly at the rerun's
    case, (_, rise, _, _, _), _, _ = tracker_case(state, 0xFFFF, 0)
    trial = segment(case.simulate(), rise)
    hold_threshold = (max(compared_numerators(trial, hold)) >> 16) + 1
    rerun_threshold = max(compared_numerators(trial, rerun)) >> 16
    require(hold_threshold <= 0xFFFF and rerun_threshold >= 1, "tracker: numerators out of the threshold's range")
    case, (fall, rise, stop, rerun_from, clear_from), reads, inside = tracker_case(state, hold_threshold,
                                                                                 rerun_threshold)

    result = case.simulate("tracker")

    # Intent of the first segment
    require_stream_tracking(result, fall, stop)

    # Intent of the second segment
    done = segment(result, rise)
    require(len(done) > last and [it["c"] for it in done] == list(range(len(done))),
            "tracker: captures are not numbered in order after the core reset")
    require([it["lags"] for it in done] == [planned_lags(it["c"]) for it in done],
            "tracker: captures are not at the planned lags")
    require(compared_numerators(done, hold) == compared_numerators(trial, hold) and
            compared_numerators(done, rerun) == compared_numerators(trial, rerun),
            "tracker: numerators depend on the threshold")
    require(done[hold]["d"] == done[hold]["d_next"] == TRACKER_DELAY and
            max(compared_numerators(done, hold)) < hold_threshold << 16,
            "tracker: numerators one below the threshold must hold the estimate")
    cancelled = [it for it in result.iterations if it["cancelled"] and it["S"] > rise]
    require(len(cancelled) == 2 and cancelled[0]["S"] < rerun_from < done[rerun]["S"] and
            cancelled[0]["S"] == done[rerun - 1]["commit_cycle"] + 1 and
            max(compared_numerators(done, rerun)) >> 16 == rerun_threshold and
            done[rerun]["d_next"] != done[rerun]["d"],
            "tracker: rerun capture whose numerator reaches the threshold takes no step")
    require(cancelled[1]["S"] < clear_from < done[delay_write]["S"] and
            cancelled[1]["S"] == done[delay_write - 1]["commit_cycle"] + 1,
            "tracker: capture %d not cancelled and rerun" % delay_write)
    written = [snapshot for snapshot in result.snapshots
               if snapshot["load_cycle"] == done[delay_write]["commit_cycle"] + 2]
    require(written and written[0]["data"]["d"] == WRITTEN_DELAY and done[last]["d"] == WRITTEN_DELAY and
            done[delay_write]["d_next"] != WRITTEN_DELAY,
            "tracker: delay write not applied at the commit")
    if N_LAG <= 2:
        # The write cleared the ratio its capture stored, so the next comparison has no partner
        early, late = stored_ratio(done[delay_write]), late_ratio(done[last])
        decision = arith.compare_ratios(early[0], early[1], late[0], late[1])
        require(compares(done[last]["c"]) and max(early[0], late[0]) >= 1 << 16 and
                decision not in (None, 0) and done[last]["d_next"] == WRITTEN_DELAY,
                "tracker: the comparison after the delay write must find no stored ratio")
    else:
        require(done[last]["d_next"] != WRITTEN_DELAY, "tracker: capture %d after the delay write holds" % last)
    for index in (0, 2):
        require(segment(inside, rise)[index]["corr"] != done[index]["corr"],
                "tracker: window edge of capture %d not tight" % index)
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "tracker")
    require(len(reads) == len(result.snapshots), "tracker: snapshots not all read")
    return result


# ----------------------------------------------------------------------------
# Delay tracking on a reference moved off zero frequency, the second segment
# of ratio_edges
# ----------------------------------------------------------------------------

# The carrier turns the phase of C by 2 pi f0 / 8 an eighth of lag. At this
# PA phase the early and late correlations sit where abs(Re C) + abs(Im C)
# gains more from that turn than abs(C) loses, so a metric that depends on
# the phase of C steps away from the loop delay.
OFFSET_DELAY     = 181
OFFSET_START     = 169
OFFSET_SEED      = 11
OFFSET_CARRIER   = 1.0 / 16
OFFSET_ROTATION  = 0.40
OFFSET_THRESHOLD = 0x0C00
OFFSET_ROUNDS    = 3
OFFSET_LEAD      = 545


class DrivenFeedback:
    """Feedback as the case drives it in fb_i and fb_q, with no loop behind it."""

    def __init__(self, scenario):
        self.scenario = scenario

    def reset(self, n):
        pass

    def push(self, *sample):
        pass

    def feedback(self, cycle):
        return int(self.scenario.fb_i[cycle]), int(self.scenario.fb_q[cycle])


def offset_environment():
    return Environment(reference="autoregressive", stream_seed=OFFSET_SEED, seed=OFFSET_SEED + 500,
                       delay_eighths=OFFSET_DELAY, rotation=OFFSET_ROTATION, carrier=OFFSET_CARRIER)


def offset_captures():
    return comparison_captures(OFFSET_ROUNDS)[-1] + 1


def offset_cycles():
    return 1200 + offset_captures() * ((max(OFFSET_DELAY, OFFSET_START) >> 3) + 4162)


def turns(angle):
    return int(round(angle / (2.0 * np.pi) * 65536.0)) & 0xFFFF


def sum_metric(correlation):
    real, imag = correlation
    return min(abs(real) + abs(imag), (1 << 40) - 1)


def compared_ratios(done, index, metric):
    """Early and late ratios of the comparison in done[index], under a given metric of C.

    With more than two lags the denominators are 1.
    """
    iteration = done[index]
    if N_LAG == 1:
        partner = done[index - 1]
        return (metric(partner["cw"]), partner["ew"]), (metric(iteration["cw"]), iteration["ew"])
    if N_LAG == 2:
        partner = done[index - 1]
        return ((metric(partner["corr"][-1]), metric(partner["cw"])),
                (metric(iteration["corr"][1]), metric(iteration["cw"])))
    return (metric(iteration["corr"][-1]), 1), (metric(iteration["corr"][1]), 1)


def step_direction(done, index, metric):
    """Sign of the one-eighth step that the compared ratios give, 0 when equal."""
    (early, early_energy), (late, late_energy) = compared_ratios(done, index, metric)
    early_larger = arith.compare_ratios(early, early_energy, late, late_energy)
    if not early_larger:
        return 0
    return -1 if early_larger > 0 else 1


def offset_segment(case, loop, start):
    """Closes loop.second on its own reference after cycle start, behind a core reset."""
    environment = loop.second

    # Adaptation cleared, then a core reset that clears the capture number and the stored ratios
    at = max(case.ring, start // 4)
    case.send([write(ADDR_CTRL, 0)], at=at)
    fall = apply_cycle(at) + 200
    rise = fall + CORE_RESET
    case.core_reset(fall)
    loop.boundary = fall

    # Replica loops held at zero gain and aligned phases, so only the tracker moves
    phi3, phi5 = turns(np.angle(-environment.harmonic3)), turns(np.angle(-environment.harmonic5))
    case.ring = first_ring_edge_after(rise) + 4
    case.send([write(ADDR_STEP_G, 40), write(ADDR_STEP_PHI, 40), write(ADDR_STEP_TRIM, 50),
               write(ADDR_DELAY_THRESH, OFFSET_THRESHOLD)] + coefficient_writes(0, phi3, 0, phi5) +
              adaptation_setup(LOOP_WEIGHTS, settle=0, delay_init=OFFSET_START))

    # Only some stretches of the reference tell the two metrics apart in the
    # first comparison, so the reference starts at the core reset with
    # capture 0 placed at its sample OFFSET_LEAD.
    lead = segment(case.simulate(), rise)[0]["S"] - fall
    require(lead <= OFFSET_LEAD, "ratio_edges: offset capture 0 starts %d cycles after the core reset" % lead)
    amplitude, theta = environment.stream(case.cycles - fall, OFFSET_LEAD - lead)
    case.sc.tdata[fall:] = pack_tdata(amplitude, theta)
    case.sc.tvalid[fall:] = 1
    return fall, rise


def require_offset_tracking(result, fall, rise, reads):
    """Every comparison after the core reset steps toward the loop delay, the first one only under abs(C)."""
    done = segment(result, rise)
    captures = offset_captures()
    require(len(done) >= captures and [it["c"] for it in done] == list(range(len(done))),
            "ratio_edges: %d offset captures, not numbered in order" % len(done))
    require([it["lags"] for it in done] == [planned_lags(it["c"]) for it in done],
            "ratio_edges: offset captures are not at the planned lags")
    comparisons = [index for index, it in enumerate(done) if compares(it["c"])]
    require(len(comparisons) >= OFFSET_ROUNDS, "ratio_edges: %d offset comparisons" % len(comparisons))
    for index in comparisons:
        it = done[index]
        error, after = it["d"] - OFFSET_DELAY, it["d_next"] - OFFSET_DELAY
        require(abs(error) <= 1 or abs(after) < abs(error) and after * error >= 0,
                "ratio_edges: offset capture %d steps from %d to %d against the loop delay %d" % (
                    it["c"], it["d"], it["d_next"], OFFSET_DELAY))
        early, late = compared_ratios(done, index, arith.metric)
        require(min(early[0], late[0]) >= OFFSET_THRESHOLD << 18,
                "ratio_edges: DELAY_THRESH is above a quarter of a metric of offset capture %d" % it["c"])
    steps = [index for index, it in enumerate(done) if it["d_next"] != it["d"]]
    require(steps == comparisons[:len(steps)] and len(steps) >= OFFSET_ROUNDS,
            "ratio_edges: offset steps in captures %s" % [done[index]["c"] for index in steps])

    # The first comparison must tell a phase-invariant metric from abs(Re C) + abs(Im C)
    toward = 1 if OFFSET_DELAY > OFFSET_START else -1
    require(step_direction(done, comparisons[0], arith.metric) == toward and
            step_direction(done, comparisons[0], sum_metric) == -toward,
            "ratio_edges: abs(Re C) + abs(Im C) does not step away from the loop delay in offset capture %d" %
            done[comparisons[0]]["c"])

    snapshots = [snapshot for snapshot in result.snapshots if snapshot["load_cycle"] > fall]
    require(len(reads) == len(snapshots) >= captures, "ratio_edges: offset snapshots not all read")
    for snapshot, start in zip(snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "ratio_edges offset segment")


# ----------------------------------------------------------------------------
# Capture count preset by a bench force
# ----------------------------------------------------------------------------

def residue_mod3(value, stuck_digit=None):
    """The sequencer's mod-3 sum of base-4 digits, optionally with bit 1 of one digit's reduction stuck at 0."""
    residue = 0
    for digit in range(8):
        total = residue + ((value >> (2 * digit)) & 3)
        if total >= 3:
            residue = (total - 3) & (1 if digit == stuck_digit else 3)
        else:
            residue = total
    return residue


# Capture 0xFFFE has a residue of 2 after digit 0 and 3 in every digit
# above, so its reduction gives a total of 5 in every digit from 1 to 7 and a
# reduction bit stuck in any of them changes its lag. The count then wraps.
PRESET_CAPTURE = 0xFFFE


@extra_run
def capture_preset():
    case = loop_case(14200)
    case.send(LOOP_STEPS + weight_writes(LOOP_WEIGHTS) + [write(ADDR_SWITCH, 0), write(ADDR_SETTLE, 0),
                                                          write(ADDR_DELAY_INIT, 192)])
    preset_cycle = 4 * case.ring + 16
    case.sc.capture_preset = (preset_cycle, PRESET_CAPTURE)
    case.send([write(ADDR_CTRL, 1)], at=case.ring + 8)
    first = case.simulate()
    reads = read_after_snapshots(case, first)
    require(case.ring < case.sc.n_ring - 4, "capture_preset: traffic does not fit")

    result = case.simulate("capture_preset")

    # Intent
    done = completed(result)
    require(len(done) == 3 and len(reads) == 3, "capture_preset: three iterations, each read")
    require([it["c"] for it in done] == [PRESET_CAPTURE, PRESET_CAPTURE + 1, 0],
            "capture_preset: capture numbers do not wrap after the preset")
    require(result.iterations[0]["a"] > preset_cycle, "capture_preset: preset after the sequencer left idle")
    require([it["lags"] for it in done] == [planned_lags(it["c"]) for it in done] and
            all(it["committed"] for it in done), "capture_preset: lags or commits")
    for digit in range(1, 8):
        require(residue_mod3(PRESET_CAPTURE, digit) != residue_mod3(PRESET_CAPTURE) == PRESET_CAPTURE % 3,
                "capture_preset: digit %d does not change the lag" % digit)
    require((done[0]["g"], done[0]["phi"]) != (0, 0), "capture_preset: the on-time capture must move g3 or phi3")
    state = after_commit(done[0], (LOOP_WEIGHTS, [0] * 8, [0, 0, 0, 0]))
    for iteration in done[1:]:
        if N_LAG == 1:
            require_frozen(iteration, state, "capture_preset")
        state = after_commit(iteration, state)
    for snapshot, start in zip(result.snapshots, reads):
        require_snapshot_reads(result, start, snapshot, "capture_preset")
    return result


# ----------------------------------------------------------------------------
# Clock-gated idle state
# ----------------------------------------------------------------------------

IDLE_CYCLES = 4400


@activity_run("idle")
def gated_idle():
    converged = RESULTS["workload"] if "workload" in RESULTS else workload()
    state = converged.snapshots[-1]["data"]
    coefficients = [state["g3"], state["phi3"], state["g5"], state["phi5"]]
    case = Case(IDLE_CYCLES)
    case.stream(0, case.cycles, seed=41)

    # The receiver keeps delivering samples while the capture gate is closed
    rng = np.random.default_rng(43)
    case.sc.fb_i[:] = rng.integers(-2048, 2048, case.cycles)
    case.sc.fb_q[:] = rng.integers(-2048, 2048, case.cycles)

    # Converged weights, trims and coefficients, switched in once, with adaptation never enabled
    starts = case.send_each(weight_writes(LOOP_WEIGHTS) + trim_writes(state["trims"]) +
                            coefficient_writes(*coefficients) + [write(ADDR_SWITCH, 0)])
    switch = apply_cycle(starts[-1]) + 1
    require(switch < case.cycles // 4, "idle: configuration takes more than a quarter of the run")

    result = case.simulate("idle")

    # Intent
    require(not result.iterations and not result.snapshots and
            not [launch for launch in result.launches if launch[2] == "lms"],
            "idle: the estimation side must stay idle")
    for start in starts:
        expect_status(result, start, STATUS_EXECUTED, "idle: configuration write")
    old = ([0] * 8, [0] * 8, [0, 0, 0, 0])
    require_switch_at(case, result, switch, old, (LOOP_WEIGHTS, state["trims"], coefficients), "idle switch")
    require(int(case.sc.tvalid.sum()) == case.cycles, "idle: one sample in every cycle")
    return result


# ============================================================================
# Main
# ============================================================================

# Gate-level and mutant runs repeat every case many times
RUN_CYCLES_LIMIT   = 90000
TOTAL_CYCLES_LIMIT = 340000


def main():
    global CASES_DIR, N_LAG
    parser = argparse.ArgumentParser(description="Writes the testbench case folders.")
    parser.add_argument("names", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--n-lag", type=int, default=N_LAG, help="replica lags of the model (default: %d)" % N_LAG)
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case folders (default: tests/cases)")
    arguments = parser.parse_args()
    N_LAG = arguments.n_lag
    CASES_DIR = arguments.out
    names = arguments.names or list(RUNS) + list(ACTIVITY_RUNS)
    runs = dict(RUNS, **EXTRA_RUNS, **ACTIVITY_RUNS)
    for name in names:
        if name not in runs:
            parser.error("unknown run %s (runs: %s)" % (name, ", ".join(runs)))
    total = 0
    for name in names:
        result = runs[name]()
        RESULTS[name] = result
        cycles = result.scenario.n_core
        if name not in ACTIVITY_RUNS:
            total += cycles
        require(cycles <= RUN_CYCLES_LIMIT, "%s: %d core cycles, limit %d" % (name, cycles, RUN_CYCLES_LIMIT))
        print("%-18s %6d core cycles %5d ring cycles" % (name, cycles, result.scenario.n_ring))
    require(total <= TOTAL_CYCLES_LIMIT, "%d core cycles in all, limit %d" % (total, TOTAL_CYCLES_LIMIT))
    print("%-18s %6d core cycles" % ("total", total))


if __name__ == "__main__":
    main()
