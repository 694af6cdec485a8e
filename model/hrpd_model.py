# ============================================================================
# hrpd_model.py  Cycle-exact reference model and case-file writer
# ============================================================================

import os

import numpy as np

from . import hrpd_arith as arith

LATENCY_DEFAULT = 17
CORE_RESET_EDGES = 3
RING_RESET_EDGES = 2
CAPTURE_LENGTH = 2048
COMMIT_OFFSET = 4160

ADDR_CTRL = 0x00
ADDR_STATUS = 0x01
ADDR_STEP_G = 0x02
ADDR_STEP_PHI = 0x03
ADDR_STEP_TRIM = 0x04
ADDR_TARGET_SHIFT = 0x05
ADDR_SETTLE = 0x06
ADDR_DELAY_THRESH = 0x07
ADDR_DELAY_INIT = 0x08
ADDR_SWITCH = 0x09
ADDR_WEIGHT0 = 0x10
ADDR_TRIM0 = 0x18
ADDR_G3 = 0x20
ADDR_PHI3 = 0x21
ADDR_G5 = 0x22
ADDR_PHI5 = 0x23
ADDR_DELAY = 0x28
ADDR_ITER = 0x29

COMMAND_READ = 1
COMMAND_WRITE = 2

# Configuration registers: address, field mask, reset value
CONFIG_REGISTERS = {
    ADDR_CTRL:          (0x0001, 0x0000),
    ADDR_STEP_G:        (0x003F, 0x0014),
    ADDR_STEP_PHI:      (0x003F, 0x0014),
    ADDR_STEP_TRIM:     (0x003F, 0x0018),
    ADDR_TARGET_SHIFT:  (0x003F, 0x0004),
    ADDR_SETTLE:        (0x000F, 0x0002),
    ADDR_DELAY_THRESH:  (0xFFFF, 0x0010),
    ADDR_DELAY_INIT:    (0x07FF, 0x00C0),
}

ITERATION_CONFIG = (ADDR_STEP_G, ADDR_STEP_PHI, ADDR_STEP_TRIM, ADDR_TARGET_SHIFT, ADDR_DELAY_THRESH)

STATUS_EXECUTED = 0x01


def refusal(reason):
    return (reason << 2) | 0x02


def is_weight(address):
    return ADDR_WEIGHT0 <= address <= ADDR_WEIGHT0 + 7


def is_lms_owned(address):
    return ADDR_TRIM0 <= address <= ADDR_PHI5


def is_writable(address):
    return address == ADDR_CTRL or ADDR_STEP_G <= address <= ADDR_SWITCH or ADDR_WEIGHT0 <= address <= ADDR_PHI5


class ScenarioError(Exception):
    pass


# ============================================================================
# Stimulus
# ============================================================================

def pack_tdata(amplitude, theta):
    amplitude = np.asarray(amplitude, dtype=np.int64)
    theta = np.asarray(theta, dtype=np.int64)
    return ((amplitude & 0xFFF) << 16) | (theta & 0xFFFF)


def write(address, data, hop=0):
    return (hop, COMMAND_WRITE, address, data)


def read(address, hop=0):
    return (hop, COMMAND_READ, address, 0)


def ring_packets(packets, gap=1):
    if gap < 1:
        raise ScenarioError("packets need at least one frame-low cycle between them")
    result = []
    for hop, command, address, data in packets:
        header = ((hop & 7) << 4) | ((command & 3) << 2)
        result += [(1, header), (1, address & 0xFF), (1, (data >> 8) & 0xFF), (1, data & 0xFF), (1, 0)]
        result += [(0, 0)] * gap
    return result


class Scenario:
    def __init__(self, n_core, n_lag=3, latency=LATENCY_DEFAULT):
        if not 1 <= n_lag <= 5:
            raise ScenarioError("N_LAG must be 1 to 5")
        self.n_core = n_core
        self.n_ring = n_core // 4
        self.n_lag = n_lag
        self.latency = latency
        self.rst_n = np.ones(n_core, dtype=np.int64)
        self.tvalid = np.zeros(n_core, dtype=np.int64)
        self.tdata = np.zeros(n_core, dtype=np.int64)
        self.fb_i = np.zeros(n_core, dtype=np.int64)
        self.fb_q = np.zeros(n_core, dtype=np.int64)
        self.ring_rst_n = np.ones(self.n_ring, dtype=np.int64)
        self.test_mode = np.zeros(n_core, dtype=np.int64)
        self.ring_frame = np.zeros(self.n_ring, dtype=np.int64)
        self.ring_data = np.zeros(self.n_ring, dtype=np.int64)
        self.environment = None
        self.capture_preset = None

    def put_ring(self, start, byte_list):
        end = start + len(byte_list)
        if end > self.n_ring:
            raise ScenarioError("ring traffic runs past the end of the run")
        for offset, (frame, data) in enumerate(byte_list):
            self.ring_frame[start + offset] = frame
            self.ring_data[start + offset] = data
        return end


# ============================================================================
# Model
# ============================================================================

class Model:
    def __init__(self, scenario):
        self.scenario = scenario
        self.n_lag = scenario.n_lag
        self.latency = scenario.latency
        n = scenario.n_core
        k = scenario.n_ring

        self._check_resets()

        # Resets as their loads see them in each cycle. On clk the registered
        # copies add one edge to the synchronizer's two.
        rst_n = scenario.rst_n.astype(bool)
        ring_rst_n = scenario.ring_rst_n.astype(bool)
        cycles = np.arange(n + 2)
        self.rst = np.ones(n + 2, dtype=bool)
        self.rst[CORE_RESET_EDGES:] = ~rst_n[np.minimum(cycles[CORE_RESET_EDGES:] - CORE_RESET_EDGES, n - 1)]
        self.cfg_rst = np.ones(n + 2, dtype=bool)
        config_cycles = cycles[CORE_RESET_EDGES + 1:] - CORE_RESET_EDGES - 1
        self.cfg_rst[CORE_RESET_EDGES + 1:] = ~ring_rst_n[np.minimum(config_cycles // 4, k - 1)]
        self.ring_rst = np.ones(k + 2, dtype=bool)
        ring_cycles = np.arange(k + 2)
        self.ring_rst[RING_RESET_EDGES:] = ~ring_rst_n[np.minimum(ring_cycles[RING_RESET_EDGES:] - RING_RESET_EDGES, k - 1)]

        # The write apply and cancel terms read a held reset, the synchronizer's
        # last stage ORed with a copy: from the cycle after E2 to the one ending at F3
        self.rst_held = self.rst.copy()
        self.rst_held[:-1] |= self.rst[1:]
        self.cfg_held = self.cfg_rst.copy()
        self.cfg_held[:-1] |= self.cfg_rst[1:]
        self._bypass_resets(cycles)

        # Core side: crossings and coefficient bank
        self.req_sync = [0, 0]
        self.snap_ack_sync = [0, 0]
        self.write_ack = 0
        self.snap_req = 0
        self.snap_data = None
        self.snap_pending_record = None
        self.config = {a: r for a, (m, r) in CONFIG_REGISTERS.items()}
        self.shadow_w = [0] * 8
        self.shadow_t = [0] * 8
        self.shadow_c = [0, 0, 0, 0]
        self.switch_w_pulse = False
        self.switch_c_pulse = False
        self.delay_init_pulse = False
        self.delay_init_idle = False
        self.lms_pending = None

        # Forward path
        self.active_w = (0,) * 8
        self.active_t = (0,) * 8
        self.active_c = (0, 0, 0, 0)
        self.last_launch_w = None
        self.last_launch_c = None
        self.pa_code = np.zeros((n, 8), dtype=np.int64)
        self.pa_phase = np.zeros(n, dtype=np.int64)
        self.pa_valid = np.zeros(n, dtype=np.int64)
        self._forward_cache = {}

        # Estimation side
        self.iteration = None
        self.capture_number = 0
        self.iteration_count = 0
        self.delay = self.config[ADDR_DELAY_INIT]
        self.settle = self.config[ADDR_SETTLE]
        self.history = {}
        self.delay_init_pending = False
        self.snapshot_due = None
        self.counts_before = (self.delay, 0)

        # Ring node
        self.ring_out_frame = np.zeros(k, dtype=np.int64)
        self.ring_out_data = np.zeros(k, dtype=np.int64)
        self.node_synced = False
        self.node_index = 0
        self.node_execute = False
        self.node_command = 0
        self.node_address = 0
        self.node_data_high = 0
        self.node_data_low = 0
        self.node_read_value = 0
        self.node_readable = False

        # Ring register file
        self.ring_config = {a: r for a, (m, r) in CONFIG_REGISTERS.items()}
        self.ring_weight = [0] * 8
        self.read_regs = self._zero_snapshot()
        self.write_request = 0
        self.held_address = 0
        self.held_data = 0
        self.ack_sync = [0, 0]
        self.snap_req_sync = [0, 0]
        self.snap_ack = 0
        self.core_status_sync = [1, 1]

        # Feedback
        self.fb_i = scenario.fb_i.copy()
        self.fb_q = scenario.fb_q.copy()
        self.environment = scenario.environment
        if self.environment is not None:
            self.environment.reset(n)

        # Records
        self.iterations = []
        self.commits = []
        self.launches = []
        self.writes_applied = []
        self.delay_loads = []
        self.snapshots = []
        self.trace = {"cycle": [], "d": [], "g3": [], "phi3": [], "g5": [], "phi5": [], "trims": []}

    # ------------------------------------------------------------------
    def _bypass_resets(self, cycles):
        """Test mode takes each synchronized reset straight from its port.

        The core edge that ends cycle c sees rst_n of cycle c and the ring_rst_n
        of the last ring cycle that began before it, (c - 1) // 4. The ring edge
        that ends ring cycle k sees test_mode of core cycle 4k + 4.
        """
        scenario = self.scenario
        n, k = scenario.n_core, scenario.n_ring
        test_mode = scenario.test_mode.astype(bool)
        if not test_mode.any():
            return
        core_test = test_mode[np.minimum(cycles, n - 1)]
        direct = ~scenario.rst_n[np.minimum(cycles, n - 1)].astype(bool)
        self.rst[core_test] = direct[core_test]
        self.rst_held[core_test] = direct[core_test]
        ring_cycle = (cycles - 1) // 4
        direct = np.where(ring_cycle < 0, True, ~scenario.ring_rst_n[np.clip(ring_cycle, 0, k - 1)].astype(bool))
        self.cfg_rst[core_test] = direct[core_test]
        self.cfg_held[core_test] = direct[core_test]
        ring_cycles = np.arange(k + 2)
        ring_test = test_mode[np.minimum(4 * ring_cycles + 4, n - 1)]
        direct = ~scenario.ring_rst_n[np.minimum(ring_cycles, k - 1)].astype(bool)
        self.ring_rst[ring_test] = direct[ring_test]

    # ------------------------------------------------------------------
    def _check_resets(self):
        scenario = self.scenario
        if scenario.rst_n[0] != 0 or scenario.ring_rst_n[0] != 0:
            raise ScenarioError("rst_n and ring_rst_n must both be low from cycle 0 (power-up)")
        self._check_pulse_lengths(scenario.rst_n, 32, "rst_n", "core")
        self._check_pulse_lengths(scenario.ring_rst_n, 4, "ring_rst_n", "ring")
        first_framed = np.flatnonzero(scenario.ring_frame)
        release = np.flatnonzero(scenario.ring_rst_n)
        core_release = np.flatnonzero(scenario.rst_n)
        if first_framed.size:
            if not release.size or not core_release.size:
                raise ScenarioError("framed ring byte while a power-up reset is still asserted")
            start = max(release[0], (core_release[0] + 3) // 4) + 4
            if first_framed[0] < start:
                raise ScenarioError("first framed ring byte at ring cycle %d, allowed from %d" % (first_framed[0], start))

    @staticmethod
    def _check_pulse_lengths(levels, minimum, name, clock):
        low = levels == 0
        edges = np.flatnonzero(np.diff(np.concatenate(([0], low.astype(np.int64), [0]))))
        for start, end in zip(edges[0::2], edges[1::2]):
            if end - start < minimum and end < levels.size:
                raise ScenarioError("%s low for %d %s cycles from %d, minimum %d" % (name, end - start, clock, start, minimum))

    @staticmethod
    def _zero_snapshot():
        return {"g3": 0, "phi3": 0, "g5": 0, "phi5": 0, "trims": [0] * 8, "d": 0, "iter": 0}

    # ==================================================================
    # Core edge: register updates at the end of cycle c
    # ==================================================================
    def core_edge(self, c):
        rst = bool(self.rst[c])
        cfg = bool(self.cfg_rst[c])
        latency = self.latency
        req_sync = self.req_sync[1]
        snap_ack_sync = self.snap_ack_sync[1]
        busy_w = self.last_launch_w is not None and self.last_launch_w >= c - latency
        busy_c = self.last_launch_c is not None and self.last_launch_c >= c - latency
        adapt_enable = self.config[ADDR_CTRL] & 1

        # Write crossing: apply decision
        apply = False
        address = self.held_address
        data = self.held_data
        if req_sync and not self.write_ack and not self.rst_held[c] and not self.cfg_held[c]:
            held = (is_weight(address) and busy_w) or (is_lms_owned(address) and busy_c)
            apply = not held
        adapt_stop = bool(self.cfg_held[c]) or (apply and address == ADDR_CTRL and (data & 1) == 0)

        # Feedback of this cycle
        if self.environment is not None:
            self.fb_i[c], self.fb_q[c] = self.environment.feedback(c)

        # Stage-0 contents of sample c
        if rst or not self.scenario.tvalid[c]:
            amplitude = theta = 0
        else:
            amplitude = int(self.scenario.tdata[c] >> 16) & 0xFFF
            theta = int(self.scenario.tdata[c]) & 0xFFFF

        # Snapshot data: shadows as they stand in cycle c, d and the count as in cycle c - 1
        snapshot_view = None
        if self.snapshot_due == c:
            delay, count = self.counts_before
            snapshot_view = {
                "g3": self.shadow_c[0], "phi3": self.shadow_c[1], "g5": self.shadow_c[2], "phi5": self.shadow_c[3],
                "trims": list(self.shadow_t), "d": delay, "iter": count,
            }
        self.counts_before = (self.delay, self.iteration_count)

        # Estimation side. The shadows take an update in the cycle after its commit.
        lms_values = None if rst else self.lms_pending
        lms_write = lms_values is not None
        idle = self.iteration is None
        committed, commit_values, snapshot_load = self.estimation_cycle(
            c, rst, adapt_stop, self.delay_init_pulse, self.delay_init_idle, amplitude, theta)
        self.lms_pending = commit_values if committed else None
        self._preset_count(c, rst)

        # Write acknowledge
        if not req_sync:
            self.write_ack = 0
        elif apply:
            self.write_ack = 1

        # Configuration copies
        if cfg:
            self.config = {a: r for a, (m, r) in CONFIG_REGISTERS.items()}
        elif apply and address in CONFIG_REGISTERS:
            self.config[address] = data & CONFIG_REGISTERS[address][0]

        # Shadows
        if rst:
            self.shadow_w = [0] * 8
            self.shadow_t = [0] * 8
            self.shadow_c = [0, 0, 0, 0]
        else:
            if lms_write:
                trims, coefficients = lms_values
                self.shadow_t = list(trims)
                self.shadow_c = list(coefficients)
            if apply and is_weight(address):
                self.shadow_w[address - ADDR_WEIGHT0] = data & 0xFFF
            elif apply and ADDR_TRIM0 <= address < ADDR_G3 and not lms_write:
                self.shadow_t[address - ADDR_TRIM0] = arith.wrap_signed(data & 0x3FF, 10)
            elif apply and ADDR_G3 <= address <= ADDR_PHI5 and not lms_write:
                self.shadow_c[address - ADDR_G3] = data & 0xFFFF
        if apply:
            self.writes_applied.append((c, address, data))

        # Snapshot request
        if snapshot_load and not rst:
            record = {"load_cycle": c, "taken": False, "data": snapshot_view, "ring_cycle": None}
            self.snapshots.append(record)
        # A core reset alone keeps an outstanding request until the ring acknowledges it
        if snap_ack_sync:
            self.snap_req = 0
        elif rst and cfg:
            self.snap_req = 0
        elif snapshot_load and not self.snap_req:
            self.snap_req = 1
            self.snap_data = snapshot_view
            self.snap_pending_record = record
            record["taken"] = True

        # Token launches
        launch_w = self.switch_w_pulse
        launch_c = self.switch_c_pulse or lms_write
        self.switch_w_pulse = apply and address == ADDR_SWITCH
        self.switch_c_pulse = apply and address == ADDR_SWITCH and not adapt_enable
        self.delay_init_pulse = apply and address == ADDR_DELAY_INIT
        self.delay_init_idle = idle
        if rst:
            self.active_w = (0,) * 8
            self.active_t = (0,) * 8
            self.active_c = (0, 0, 0, 0)
            self.last_launch_w = None
            self.last_launch_c = None
        else:
            if launch_w:
                self.active_w = tuple(self.shadow_w)
                self.last_launch_w = c
                self.launches.append((c, "w", "switch"))
            if launch_c:
                self.active_t = tuple(self.shadow_t)
                self.active_c = tuple(self.shadow_c)
                self.last_launch_c = c
                self.launches.append((c, "c", "lms" if lms_write else "switch"))

        # Forward path of sample c
        self.forward(c, amplitude, theta)

        # Synchronizers
        self.req_sync = [self.write_request, self.req_sync[0]]
        self.snap_ack_sync = [self.snap_ack, self.snap_ack_sync[0]]

    def _preset_count(self, c, rst):
        """Capture number and iteration count loaded by a bench force at the end of cycle c."""
        preset = self.scenario.capture_preset
        if preset is None or preset[0] != c:
            return
        if rst or self.iteration is not None:
            raise ScenarioError("the capture count is preset only while the sequencer is idle, not in cycle %d" % c)
        self.capture_number = self.iteration_count = preset[1] & 0xFFFF

    # ------------------------------------------------------------------
    def forward(self, c, amplitude, theta):
        n = self.scenario.n_core
        out = c + 1 + self.latency
        zeroed = out >= n + 1 or self.rst[min(c + self.latency, n + 1)]
        if amplitude == 0 or zeroed:
            codes, z3, z5 = (0,) * 8, (0, 0), (0, 0)
            phase = 0 if zeroed else theta
            valid = 0 if zeroed else int(bool(self.scenario.tvalid[c]) and not self.rst[c])
        else:
            key = (amplitude, theta, self.active_w, self.active_t, self.active_c)
            result = self._forward_cache.get(key)
            if result is None:
                g3, phi3, g5, phi5 = self.active_c
                result = arith.forward_sample(amplitude, theta, self.active_w, self.active_t, g3, phi3, g5, phi5)
                if len(self._forward_cache) > 200000:
                    self._forward_cache.clear()
                self._forward_cache[key] = result
            codes, z3, z5 = result
            phase = theta
            valid = 1
        if out < n:
            self.pa_code[out] = codes
            self.pa_phase[out] = phase
            self.pa_valid[out] = valid
        if self.environment is not None:
            self.environment.push(c, amplitude if not zeroed else 0, phase, codes, z3, z5)

    # ==================================================================
    # Estimation side, cycle c
    # ==================================================================
    def estimation_cycle(self, c, rst, adapt_stop, delay_init_write, delay_init_idle, amplitude, theta):
        if rst:
            if self.iteration is not None:
                self.iteration["cancelled"] = True
                self.iteration["cancel_cycle"] = c
                self.iteration = None
            self.capture_number = 0
            self.iteration_count = 0
            self.delay = self.config[ADDR_DELAY_INIT]
            self.settle = self.config[ADDR_SETTLE]
            self.history = {}
            self.delay_init_pending = False
            self.snapshot_due = None
            return False, None, False

        snapshot_load = self.snapshot_due == c
        if snapshot_load:
            self.snapshot_due = None

        # The write pulse is registered, so the choice between at once and at
        # the commit rests on the sequencer state of the cycle that applied it
        if delay_init_write and delay_init_idle:
            self._load_delay_init(c)
            delay_init_write = False

        lms_write = False
        lms_values = None
        it = self.iteration

        if it is not None and adapt_stop:
            it["cancelled"] = True
            it["cancel_cycle"] = c
            self.iteration = None
            if delay_init_write:
                self.delay_init_pending = True
        elif it is not None:
            if c == it["S"]:
                self._begin_capture(it)
            if delay_init_write:
                self.delay_init_pending = True
            if c >= it["S"]:
                n = c - it["S"]
                if n < CAPTURE_LENGTH:
                    it["ref_amplitude"][n] = amplitude
                    it["ref_theta"][n] = theta
                m = n - it["o"]
                if 0 <= m < CAPTURE_LENGTH:
                    it["fb_i"][m] = self.fb_i[c]
                    it["fb_q"][m] = self.fb_q[c]
                if c == it["commit_cycle"]:
                    lms_write, lms_values = self._commit(c, it)
                    self.snapshot_due = c + 2
                    self.iteration = self._new_iteration(c + 1)
        else:
            if delay_init_write or self.delay_init_pending:
                self._load_delay_init(c)
            if not adapt_stop and self.config[ADDR_CTRL] & 1:
                self.iteration = self._new_iteration(c + 2)
                self.iteration["a"] = c

        return lms_write, lms_values, snapshot_load

    def _load_delay_init(self, c):
        self.delay = self.config[ADDR_DELAY_INIT]
        self.settle = self.config[ADDR_SETTLE]
        self.history = {}
        self.delay_init_pending = False
        self.delay_loads.append((c, self.delay, self.settle))

    def _new_iteration(self, start):
        it = {"S": start, "a": None, "cancelled": False, "cancel_cycle": None, "o": None,
              "commit_cycle": None}
        self.iterations.append(it)
        return it

    def _begin_capture(self, it):
        it["d"] = self.delay
        it["o"] = self.delay >> 3
        it["c"] = self.capture_number
        it["k"] = 3 if self.capture_number & 1 == 0 else 5
        it["lags"], it["nearest"] = arith.capture_lags(self.n_lag, self.capture_number)
        it["commit_cycle"] = it["S"] + it["o"] + COMMIT_OFFSET
        it["launch_cycle"] = it["commit_cycle"] + 1
        it["iteration_cycles"] = it["o"] + COMMIT_OFFSET + 1
        it["phi_basis"] = self.shadow_c[1] if it["k"] == 3 else self.shadow_c[3]
        it["config"] = tuple(self.config[a] for a in ITERATION_CONFIG)
        it["ref_amplitude"] = np.zeros(CAPTURE_LENGTH, dtype=np.int64)
        it["ref_theta"] = np.zeros(CAPTURE_LENGTH, dtype=np.int64)
        it["fb_i"] = np.zeros(CAPTURE_LENGTH, dtype=np.int64)
        it["fb_q"] = np.zeros(CAPTURE_LENGTH, dtype=np.int64)

    # ------------------------------------------------------------------
    def _commit(self, c, it):
        config = tuple(self.config[a] for a in ITERATION_CONFIG)
        if config != it["config"]:
            raise ScenarioError("configuration changed during the iteration starting at cycle %d" % it["S"])
        step_g, step_phi, step_trim, target_shift, threshold = config

        readout = self.readout(it)
        metrics = readout["metrics"]
        delay_next, store = arith.track_delay(self.n_lag, it["c"], metrics, readout["mw"], readout["ew"], it["d"],
                                              threshold, self.history)

        harmonic = 0 if it["k"] == 3 else 1
        gain = self.shadow_c[2 * harmonic]
        phase = self.shadow_c[2 * harmonic + 1]
        update_coefficient = not (self.n_lag == 1 and it["nearest"] == -1)
        gain, phase, trims = arith.lms_update(
            gain, phase, self.shadow_t, readout["corr"][it["nearest"]], readout["cw"], readout["ew"],
            step_g, step_phi, step_trim, target_shift, update_coefficient)

        it.update(readout)
        it["settle"] = self.settle
        it["d_next"] = delay_next
        it["g"], it["phi"], it["trims"] = gain, phase, trims
        it["committed"] = self.settle == 0
        for key in ("ref_amplitude", "ref_theta", "fb_i", "fb_q"):
            it[key] = None

        lms_values = None
        if self.settle != 0:
            self.settle -= 1
        else:
            coefficients = list(self.shadow_c)
            coefficients[2 * harmonic] = gain
            coefficients[2 * harmonic + 1] = phase
            lms_values = (trims, coefficients)
            self.commits.append(c)

        if self.delay_init_pending:
            self._load_delay_init(c)
        else:
            self.delay = delay_next
            if store is not None:
                self.history[harmonic] = store
        self.capture_number = (self.capture_number + 1) & 0xFFFF
        self.iteration_count = (self.iteration_count + 1) & 0xFFFF

        shadows_t = lms_values[0] if lms_values else self.shadow_t
        shadows_c = lms_values[1] if lms_values else self.shadow_c
        self.trace["cycle"].append(c)
        self.trace["d"].append(self.delay)
        self.trace["g3"].append(shadows_c[0])
        self.trace["phi3"].append(shadows_c[1])
        self.trace["g5"].append(shadows_c[2])
        self.trace["phi5"].append(shadows_c[3])
        self.trace["trims"].append(list(shadows_t))
        return lms_values is not None, lms_values

    def readout(self, it):
        first, last = 2, CAPTURE_LENGTH - 4
        amplitude = it["ref_amplitude"][first:last + 1]
        theta = it["ref_theta"][first:last + 1]
        bw_i, bw_q = arith.rotate_array(amplitude * 4, theta)
        _, a3, _, a5 = arith.power_chain(amplitude)
        if it["k"] == 3:
            power, ktheta = a3, (theta + 2 * theta) & arith.MASK16
        else:
            power, ktheta = a5, (theta + 4 * theta) & arith.MASK16
        bk_i, bk_q = arith.rotate_array(power >> 2, (ktheta + it["phi_basis"]) & arith.MASK16)

        fraction = it["d"] & 7
        corr = {}
        interpolated = {}
        for lag in it["lags"]:
            y_i = arith.interpolate(it["fb_i"], fraction, lag, first, last)
            y_q = arith.interpolate(it["fb_q"], fraction, lag, first, last)
            interpolated[lag] = (y_i, y_q)
            # The on-time lag serves the LMS unit, every other lag the tracker
            if lag == it["nearest"]:
                corr[lag] = arith.correlate(y_i, y_q, bk_i, bk_q)
            else:
                corr[lag] = arith.correlate(y_i, y_q, bw_i, bw_q)
        y_i, y_q = interpolated[it["nearest"]]
        weight_corr = arith.correlate(y_i, y_q, bw_i, bw_q)
        return {
            "corr": corr,
            "metrics": {lag: arith.metric(value) for lag, value in corr.items()},
            "cw": weight_corr,
            "mw": arith.metric(weight_corr),
            "ew": arith.energy(bw_i, bw_q),
        }

    # ==================================================================
    # Ring edge k: register updates at the end of ring cycle k - 1
    # ==================================================================
    def ring_edge(self, k):
        scenario = self.scenario
        reset = bool(self.ring_rst[k - 1]) if k >= 1 else True
        if k >= 1:
            frame = int(scenario.ring_frame[k - 1])
            byte = int(scenario.ring_data[k - 1])
        else:
            frame = byte = 0
        core_in_reset = self.core_status_sync[1]
        busy = self.write_request or self.ack_sync[1]
        accepted = False

        if reset:
            out_frame, out_data = 0, 0
            self.node_synced = False
            self.node_index = 0
        elif not self.node_synced:
            out_frame, out_data = 0, 0
            if frame == 0:
                self.node_synced = True
                self.node_index = 0
        elif frame == 0:
            out_frame, out_data = 0, 0
            self.node_index = 0
        else:
            out_frame = 1
            index = self.node_index
            out_data = byte
            if index == 0:
                done = byte >> 7
                hop = (byte >> 4) & 7
                self.node_execute = not done and hop == 0
                self.node_command = (byte >> 2) & 3
                if self.node_execute:
                    out_data = byte | 0x80
                elif not done:
                    out_data = (((hop - 1) & 7) << 4) | (byte & 0x0F)
            elif index == 1:
                self.node_address = byte
                if self.node_execute and self.node_command == COMMAND_READ:
                    value = self.read_register(byte, core_in_reset, busy)
                    self.node_readable = value is not None
                    self.node_read_value = value or 0
            elif index == 2:
                self.node_data_high = byte
                if self.node_execute and self.node_command == COMMAND_READ:
                    out_data = self.node_read_value >> 8
            elif index == 3:
                if self.node_execute and self.node_command == COMMAND_READ:
                    out_data = self.node_read_value & 0xFF
                self.node_data_low = byte
            elif index == 4 and self.node_execute:
                command = self.node_command
                address = self.node_address
                if command == COMMAND_READ:
                    out_data = STATUS_EXECUTED if self.node_readable else refusal(3)
                elif command == COMMAND_WRITE:
                    if core_in_reset:
                        out_data = refusal(0)
                    elif busy:
                        out_data = refusal(1)
                    elif is_lms_owned(address) and self.ring_config[ADDR_CTRL] & 1:
                        out_data = refusal(2)
                    elif not is_writable(address):
                        out_data = refusal(3)
                    else:
                        out_data = STATUS_EXECUTED
                        accepted = True
                else:
                    out_data = refusal(3)
            self.node_index = min(index + 1, 5)

        # Write request and ring copies
        if self.ack_sync[1]:
            self.write_request = 0
        elif reset:
            self.write_request = 0
        elif accepted:
            self.write_request = 1
            self.held_address = self.node_address
            self.held_data = (self.node_data_high << 8) | self.node_data_low
        if reset:
            self.ring_config = {a: r for a, (m, r) in CONFIG_REGISTERS.items()}
            self.ring_weight = [0] * 8
            self.read_regs = self._zero_snapshot()
        elif accepted:
            address = self.held_address
            if address in CONFIG_REGISTERS:
                self.ring_config[address] = self.held_data & CONFIG_REGISTERS[address][0]
            elif is_weight(address):
                self.ring_weight[address - ADDR_WEIGHT0] = self.held_data & 0xFFF

        # Snapshot acknowledge
        if not self.snap_req_sync[1]:
            self.snap_ack = 0
        elif not self.snap_ack and not reset:
            self.snap_ack = 1
            self.read_regs = dict(self.snap_data, trims=list(self.snap_data["trims"]))
            if self.snap_pending_record is not None:
                self.snap_pending_record["ring_cycle"] = k
                self.snap_pending_record = None

        # Synchronizers
        self.ack_sync = [self.write_ack, self.ack_sync[0]]
        self.snap_req_sync = [self.snap_req, self.snap_req_sync[0]]
        self.core_status_sync = [int(not scenario.rst_n[min(4 * k, scenario.n_core - 1)]), self.core_status_sync[0]]

        if k < scenario.n_ring:
            self.ring_out_frame[k] = out_frame
            self.ring_out_data[k] = out_data

    def read_register(self, address, core_in_reset, busy):
        snapshot = self.read_regs
        if address == ADDR_STATUS:
            return (int(bool(busy)) << 1) | int(bool(core_in_reset))
        if address in CONFIG_REGISTERS:
            return self.ring_config[address]
        if is_weight(address):
            return self.ring_weight[address - ADDR_WEIGHT0]
        if ADDR_TRIM0 <= address < ADDR_G3:
            return snapshot["trims"][address - ADDR_TRIM0] & 0x3FF
        names = {ADDR_G3: "g3", ADDR_PHI3: "phi3", ADDR_G5: "g5", ADDR_PHI5: "phi5", ADDR_ITER: "iter"}
        if address in names:
            return snapshot[names[address]]
        if address == ADDR_DELAY:
            return snapshot["d"] & 0x7FF
        return None

    # ==================================================================
    def simulate(self):
        n = self.scenario.n_core
        self.ring_edge(0)
        for edge in range(1, n):
            self.core_edge(edge - 1)
            if edge % 4 == 0:
                self.ring_edge(edge // 4)
        return Result(self)


# ============================================================================
# Result and case files
# ============================================================================

class Result:
    def __init__(self, model):
        scenario = model.scenario
        self.scenario = scenario
        self.iterations = [it for it in model.iterations if it["o"] is not None or it["cancelled"]]
        self.commits = model.commits
        self.launches = model.launches
        self.writes_applied = model.writes_applied
        self.delay_loads = model.delay_loads
        self.snapshots = model.snapshots
        self.pa_code = model.pa_code
        self.pa_phase = model.pa_phase
        self.pa_valid = model.pa_valid
        self.fb_i = model.fb_i
        self.fb_q = model.fb_q
        self.ring_out_frame = model.ring_out_frame
        self.ring_out_data = model.ring_out_data
        self.state_trace = model.trace

        # Outputs are known from E4 of clk and E3 of ring_clk after power-up
        self.check_core = np.zeros(scenario.n_core, dtype=np.int64)
        self.check_core[CORE_RESET_EDGES + 1:] = 1
        self.check_ring = np.zeros(scenario.n_ring, dtype=np.int64)
        self.check_ring[RING_RESET_EDGES + 1:] = 1

        self.packets = self._parse_packets()
        self.status_bytes = [p["status"] for p in self.packets if p["status"] is not None]

    def _parse_packets(self):
        packets = []
        current = None
        for k in range(self.scenario.n_ring):
            if self.ring_out_frame[k]:
                if current is None:
                    current = {"start": k, "bytes": []}
                    packets.append(current)
                current["bytes"].append(int(self.ring_out_data[k]))
            else:
                current = None
        for packet in packets:
            data = packet["bytes"]
            packet["status"] = data[4] if len(data) > 4 else None
            packet["read_data"] = (data[2] << 8) | data[3] if len(data) > 3 else None
        return packets

    def iteration_figure(self):
        for it in self.iterations:
            if not it["cancelled"] and it.get("o") == 255 and "d_next" in it:
                return it["iteration_cycles"]
        raise ScenarioError("no completed iteration at offset 255")

    def write(self, case_dir, iteration_cycles=0):
        scenario = self.scenario
        if iteration_cycles == "auto":
            iteration_cycles = self.iteration_figure()
        os.makedirs(case_dir, exist_ok=True)
        n, k = scenario.n_core, scenario.n_ring

        with open(os.path.join(case_dir, "length.hex"), "w") as f:
            f.write("%08x\n%08x\n%08x\n" % (n, k, iteration_cycles))

        if scenario.capture_preset is not None:
            with open(os.path.join(case_dir, "preset.hex"), "w") as f:
                f.write("%08x\n%08x\n" % tuple(scenario.capture_preset))

        with open(os.path.join(case_dir, "stim_core.hex"), "w") as f:
            for c in range(n):
                word = ((int(scenario.rst_n[c]) & 1) << 63) | ((int(scenario.tvalid[c]) & 1) << 62)
                word |= (int(scenario.tdata[c]) & 0xFFFFFFFF) << 30
                word |= (int(self.fb_i[c]) & 0xFFF) << 18
                word |= (int(self.fb_q[c]) & 0xFFF) << 6
                word |= (int(scenario.test_mode[c]) & 1) << 5
                f.write("%016x\n" % word)

        with open(os.path.join(case_dir, "stim_ring.hex"), "w") as f:
            for r in range(k):
                word = ((int(scenario.ring_rst_n[r]) & 1) << 15) | ((int(scenario.ring_frame[r]) & 1) << 14)
                word |= (int(scenario.ring_data[r]) & 0xFF) << 6
                f.write("%04x\n" % word)

        with open(os.path.join(case_dir, "expect_core.hex"), "w") as f:
            for c in range(n):
                word = 0
                if self.check_core[c]:
                    code = 0
                    for p in range(8):
                        code |= int(self.pa_code[c, p]) << (10 * p)
                    word = (1 << 99) | (int(self.pa_valid[c]) << 98) | (int(self.pa_phase[c]) << 82) | (code << 2)
                f.write("%025x\n" % word)

        with open(os.path.join(case_dir, "expect_ring.hex"), "w") as f:
            for r in range(k):
                word = 0
                if self.check_ring[r]:
                    word = (1 << 11) | (int(self.ring_out_frame[r]) << 10) | (int(self.ring_out_data[r]) << 2)
                f.write("%03x\n" % word)


def run(scenario, name=None, cases_dir="tests/cases", iteration_cycles=0):
    result = Model(scenario).simulate()
    if name is not None:
        result.write(os.path.join(cases_dir, name), iteration_cycles)
    return result
