# ============================================================================
# test_model.py  Unit tests of the reference model arithmetic and runner
# ============================================================================

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import hrpd_arith as arith  # noqa: E402
from model import hrpd_model as hm  # noqa: E402
from model.hrpd_env import Environment  # noqa: E402

CORDIC_GAIN = 1.6467602581


# ============================================================================
# Independent references
# ============================================================================

def reference_rotate(magnitude, alpha):
    signed = alpha - 65536 if alpha >= 32768 else alpha
    quadrant = ((signed + 8192) // 16384) % 4
    residue = signed - 16384 * ((signed + 8192) // 16384)
    start = [(magnitude, 0), (0, magnitude), (-magnitude, 0), (0, -magnitude)][quadrant]
    x, y = start
    z = residue
    for i, atan in enumerate(arith.CORDIC_ATAN):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * math.floor(y / 2 ** i), y + d * math.floor(x / 2 ** i), z - d * atan
    return x, y


def first_codes(amplitude, theta, weights, trims, g3=0, phi3=0, g5=0, phi5=0):
    return arith.forward_sample(amplitude, theta, weights, trims, g3, phi3, g5, phi5)[0]


# ============================================================================
# Power chain and replica gain
# ============================================================================

def test_power_chain_full_scale():
    assert arith.power_chain(4095) == (65504, 65488, 65472, 65456)


def test_power_chain_truncates():
    assert arith.power_chain(16) == (1, 0, 0, 0)
    assert arith.power_chain(2048) == (16384, 8192, 4096, 2048)


def test_replica_magnitude_below_rotator_limit():
    assert arith.replica_magnitude(65535, 65487) == 16371
    assert arith.replica_magnitude(65535, 65487) < 1 << 14


# ============================================================================
# Rotator
# ============================================================================

def test_rotator_matches_reference():
    generator = random.Random(7)
    for _ in range(3000):
        magnitude = generator.randrange(1 << 14)
        alpha = generator.randrange(1 << 16)
        assert arith.rotate(magnitude, alpha) == reference_rotate(magnitude, alpha)


def test_rotator_quadrant_edges():
    for alpha in (0, 8191, 8192, 24575, 24576, 40959, 40960, 57343, 57344, 65535):
        assert arith.rotate(12000, alpha) == reference_rotate(12000, alpha)


def test_rotator_gain_and_angle():
    for alpha in range(0, 65536, 997):
        x, y = arith.rotate(10000, alpha)
        angle = 2 * math.pi * alpha / 65536
        assert abs(x - CORDIC_GAIN * 10000 * math.cos(angle)) < 12
        assert abs(y - CORDIC_GAIN * 10000 * math.sin(angle)) < 12


def test_rotator_array_matches_scalar():
    generator = np.random.default_rng(3)
    magnitude = generator.integers(0, 1 << 14, 2000)
    alpha = generator.integers(0, 1 << 16, 2000)
    x, y = arith.rotate_array(magnitude, alpha)
    for m, a, xv, yv in zip(magnitude, alpha, x, y):
        assert (int(xv), int(yv)) == arith.rotate(int(m), int(a))


def test_rotator_stays_in_16_bits():
    for alpha in range(0, 65536, 61):
        x, y = arith.rotate((1 << 14) - 1, alpha)
        assert -32768 <= x < 32768 and -32768 <= y < 32768


# ============================================================================
# Projection, rounding and saturation
# ============================================================================

def test_inverse_root2_shift_and_add():
    assert arith.inverse_root2(1024) == 512 + 128 + 64 + 16 + 4
    assert arith.inverse_root2(-1) == -5
    assert arith.inverse_root2(0) == 0


def test_projection_table():
    x, y = 300, -200
    u = arith.inverse_root2(x + y)
    v = arith.inverse_root2(y - x)
    assert arith.project(x, y) == (x, u, y, v, -x, -u, -y, -v)


def test_code_rounds_half_up():
    weights = [8] + [7] + [0] * 6
    codes = first_codes(1024, 0, weights, [0] * 8)
    assert codes[0] == 1
    assert codes[1] == 0


def test_code_saturates_both_ends():
    codes = first_codes(4095, 0, [4095] * 4 + [0] * 4, [511] * 4 + [-512] * 4)
    assert codes[:4] == [1023] * 4
    assert codes[4:] == [0] * 4


def test_negative_product_truncates_down():
    codes = first_codes(1, 0, [0] * 8, [-1] + [0] * 7)
    assert codes[0] == 0
    assert ((1 * -1) >> 10) == -1


def test_bubble_gives_zero_codes():
    codes, z3, z5 = arith.forward_sample(0, 12345, [4095] * 8, [511] * 8, 65535, 100, 65535, 200)
    assert codes == [0] * 8 and z3 == (0, 0) and z5 == (0, 0)


def test_replica_adds_projection():
    codes, z3, _ = arith.forward_sample(3000, 1000, [2000] * 8, [0] * 8, 40000, 0, 0, 0)
    base = (3000 * 2000) >> 10
    proj = arith.project(*z3)
    for p in range(8):
        assert codes[p] == arith.clamp((base + proj[p] + 8) >> 4, 0, 1023)


# ============================================================================
# Interpolation and correlation
# ============================================================================

def test_catmull_rom_rows():
    for j, taps in enumerate(arith.CATMULL_ROM_TAPS):
        assert sum(taps) == 1024
        assert taps == tuple(reversed(arith.CATMULL_ROM_TAPS[(8 - j) % 8])) or j == 0


@pytest.mark.parametrize("fraction", range(8))
@pytest.mark.parametrize("lag", [-2, -1, 0, 1, 2])
def test_interpolator_reproduces_ramp(fraction, lag):
    feedback = 64 * np.arange(2048, dtype=np.int64) - 60000
    y = arith.interpolate(feedback, fraction, lag)
    n = np.arange(2, 2045)
    assert np.array_equal(y, 64 * n - 60000 + 8 * (fraction + lag))


def test_interpolator_window_stays_inside_capture():
    feedback = np.zeros(2048, dtype=np.int64)
    for fraction in range(8):
        for lag in (-2, 2):
            shift, _ = arith.lag_taps(fraction, lag)
            assert 2 + shift - 1 >= 0 and 2044 + shift + 2 <= 2047
            arith.interpolate(feedback, fraction, lag)


def test_correlation_shifts_each_term():
    y_i = np.array([1, 1], dtype=np.int64)
    y_q = np.array([0, 0], dtype=np.int64)
    b_i = np.array([3, 3], dtype=np.int64)
    b_q = np.array([-1, -1], dtype=np.int64)
    assert arith.correlate(y_i, y_q, b_i, b_q) == (0, 0)
    assert arith.energy(b_i, b_q) == 2


def test_metric_saturates():
    assert arith.metric((-(1 << 39), -(1 << 39))) == (1 << 40) - 1
    assert arith.metric((-5, 7)) == 12


# ============================================================================
# Ratio comparison
# ============================================================================

def test_ratio_undecided_and_zero():
    assert arith.compare_ratios(5, 0, 5, 1) is None
    assert arith.compare_ratios(0, 3, 0, 7) == 0
    assert arith.compare_ratios(0, 3, 1, 7) == -1
    assert arith.compare_ratios(1, 3, 0, 7) == 1


def test_ratio_ordering():
    assert arith.compare_ratios(3, 2, 1, 1) == 1
    assert arith.compare_ratios(1, 1, 3, 2) == -1
    assert arith.compare_ratios(6, 4, 3, 2) == 0
    assert arith.compare_ratios(1 << 30, 1, 1, 1 << 10) == 1


def test_ratio_mantissa_truncation():
    assert arith.compare_ratios((1 << 20) + 1, 1 << 20, 1, 1) == 0
    assert arith.compare_ratios((1 << 20) + (1 << 5), 1 << 20, 1, 1) == 1


def test_ratio_adjacent_exponents():
    assert arith.compare_ratios(3, 1, 5, 2) == 1
    assert arith.compare_ratios(5, 2, 3, 1) == -1
    assert arith.compare_ratios(2, 1, 4, 2) == 0


# ============================================================================
# Lag schedules and delay tracking
# ============================================================================

def test_lag_schedule_one_lag():
    lags = [arith.capture_lags(1, c)[0] for c in range(12)]
    assert lags == [(-1,), (-1,), (1,), (1,), (0,), (0,)] * 2


def test_lag_schedule_two_to_five():
    assert arith.capture_lags(2, 0) == ((-1, 0), 0)
    assert arith.capture_lags(2, 2) == ((0, 1), 0)
    assert arith.capture_lags(3, 9) == ((-1, 0, 1), 0)
    assert arith.capture_lags(4, 1) == ((-2, -1, 0, 1), 0)
    assert arith.capture_lags(4, 3) == ((-1, 0, 1, 2), 0)
    assert arith.capture_lags(5, 0) == ((-2, -1, 0, 1, 2), 0)


def test_tracker_three_lags():
    big = 20 << 16
    metrics = {-1: big + 1, 0: big, 1: big}
    assert arith.track_delay(3, 0, metrics, 0, 100, 16, {})[0] == 99
    metrics = {-1: big, 0: big, 1: big + 1}
    assert arith.track_delay(3, 0, metrics, 0, 100, 16, {})[0] == 101
    metrics = {-1: 5, 0: 5, 1: 9}
    assert arith.track_delay(3, 0, metrics, 0, 100, 16, {})[0] == 100
    assert arith.track_delay(3, 0, {-1: big + 1, 0: 0, 1: big}, 0, 0, 16, {})[0] == 0
    assert arith.track_delay(3, 0, {-1: big, 0: 0, 1: big + 1}, 0, 2047, 16, {})[0] == 2047


def test_tracker_outer_lags():
    big = 20 << 16
    metrics = {-2: big * 3, -1: big, 0: big * 2, 1: big + 5, 2: big}
    assert arith.track_delay(5, 0, metrics, 0, 100, 16, {})[0] == 98
    metrics = {-2: big, -1: big, 0: big * 2, 1: big + 5, 2: big}
    assert arith.track_delay(5, 0, metrics, 0, 100, 16, {})[0] == 101
    metrics = {-1: big, 0: big, 1: big, 2: big + 1}
    assert arith.track_delay(4, 2, metrics, 0, 100, 16, {})[0] == 102


def test_tracker_one_lag_partner():
    history = {}
    _, store = arith.track_delay(1, 0, {-1: 100 << 16}, 1000, 50, 16, history)
    assert store == (100 << 16, 1000)
    history[0] = store
    delay, store = arith.track_delay(1, 2, {1: 200 << 16}, 1000, 50, 16, history)
    assert delay == 51 and store is None
    delay, _ = arith.track_delay(1, 2, {1: 200 << 16}, 1000, 50, 16, {})
    assert delay == 50


def test_tracker_two_lag_partner():
    history = {0: (300, 100)}
    delay, store = arith.track_delay(2, 2, {0: 100, 1: 200 << 16}, 0, 50, 16, history)
    assert delay == 51 and store == (200 << 16, 100)


# ============================================================================
# LMS update
# ============================================================================

def test_lms_clamps_and_wraps():
    gain, phase, trims = arith.lms_update(10, 5, [510, -511] + [0] * 6, (1 << 20, 10 << 10), (1 << 30, 0), 0, 16, 10, 20, 4)
    assert gain == 0
    assert phase == 65531
    assert trims == [-512, -512, 0, 511, 511, 511, 0, -512]


def test_lms_keeps_coefficient_on_early_capture():
    gain, phase, _ = arith.lms_update(1000, 77, [0] * 8, (1 << 30, 1 << 30), (0, 0), 0, 4, 4, 4, 4, False)
    assert (gain, phase) == (1000, 77)


# ============================================================================
# Cycle model
# ============================================================================

def small_scenario(n=400):
    scenario = hm.Scenario(n)
    scenario.rst_n[:40] = 0
    scenario.ring_rst_n[:6] = 0
    return scenario


def test_reset_rule_and_latency():
    scenario = small_scenario()
    scenario.tvalid[100:300] = 1
    scenario.tdata[100:300] = hm.pack_tdata(2000, 1234)
    scenario.rst_n[200:240] = 0
    result = hm.run(scenario)
    assert not result.pa_valid[117] and result.pa_phase[118] == 1234
    assert result.pa_valid[118:204].all()
    assert not result.pa_valid[204:261].any() and not result.pa_phase[204:261].any()
    assert result.pa_valid[261:318].all()


def test_test_mode_bypasses_reset_synchronizers():
    scenario = small_scenario()
    scenario.tvalid[100:300] = 1
    scenario.tdata[100:300] = hm.pack_tdata(2000, 1234)
    scenario.rst_n[200:240] = 0
    scenario.test_mode[150:250] = 1
    scenario.put_ring(20, [(1, 0x80)] + [(1, 0x11)] * 11)
    scenario.ring_rst_n[25:29] = 0
    scenario.test_mode[4 * 20:4 * 32] = 1
    result = hm.run(scenario)
    assert result.pa_valid[118:201].all() and not result.pa_valid[201:258].any()
    assert result.pa_valid[258:318].all()
    assert result.ring_out_frame[21:26].all() and not result.ring_out_frame[26:40].any()


def test_config_reset_cancels_after_second_edge():
    scenario = small_scenario(4000)
    scenario.put_ring(20, hm.ring_packets([hm.write(hm.ADDR_CTRL, 1)], gap=2))
    scenario.ring_rst_n[300:304] = 0
    model = hm.Model(scenario)
    assert not model.cfg_rst[1203] and model.cfg_rst[1204:1220].all() and not model.cfg_rst[1220]
    assert not model.cfg_held[1202] and model.cfg_held[1203:1220].all() and not model.cfg_held[1220]
    result = model.simulate()
    cancelled = [it for it in result.iterations if it["cancelled"]]
    assert len(cancelled) == 1 and cancelled[0]["cancel_cycle"] == 1203


def test_held_write_applied_at_fourth_edge():
    scenario = small_scenario(800)
    start = 40
    scenario.put_ring(start, hm.ring_packets([hm.write(hm.ADDR_WEIGHT0, 0x0123)], gap=1))
    fall = 4 * (start + 5) - 4
    scenario.rst_n[fall:fall + 32] = 0
    result = hm.run(scenario)
    assert result.status_bytes == [0x01]
    assert result.writes_applied == [(fall + 32 + 3, hm.ADDR_WEIGHT0, 0x0123)]


def test_ring_read_and_refusals():
    scenario = small_scenario(800)
    packets = [hm.read(hm.ADDR_DELAY_INIT), hm.write(hm.ADDR_STATUS, 1), hm.read(0x30), hm.write(0x44, 1)]
    scenario.put_ring(20, hm.ring_packets(packets, gap=2))
    result = hm.run(scenario)
    assert result.status_bytes == [0x01, 0x0E, 0x0E, 0x0E]
    assert result.packets[0]["read_data"] == 0x00C0
    assert result.packets[0]["bytes"][0] == 0x84


def test_power_up_rule_is_enforced():
    scenario = hm.Scenario(200)
    with pytest.raises(hm.ScenarioError):
        hm.run(scenario)
    scenario = small_scenario(200)
    scenario.rst_n[100:110] = 0
    with pytest.raises(hm.ScenarioError):
        hm.run(scenario)


def test_case_files(tmp_path):
    scenario = small_scenario(64)
    result = hm.run(scenario, name="tiny", cases_dir=str(tmp_path))
    folder = tmp_path / "tiny"
    widths = {"stim_core.hex": 16, "expect_core.hex": 25, "stim_ring.hex": 4, "expect_ring.hex": 3}
    for name, width in widths.items():
        lines = (folder / name).read_text().split()
        assert len(lines) == (64 if "core" in name else 16)
        assert all(len(line) == width for line in lines)
    assert (folder / "length.hex").read_text().split() == ["00000040", "00000010", "00000000"]
    assert result.check_core[3] == 0 and result.check_core[4] == 1
    assert result.check_ring[2] == 0 and result.check_ring[3] == 1


def closed_loop_run(n_core=45000):
    environment = Environment()
    scenario = hm.Scenario(n_core)
    scenario.rst_n[:40] = 0
    scenario.ring_rst_n[:6] = 0
    amplitude, theta = environment.stream(n_core)
    scenario.tdata[:] = hm.pack_tdata(amplitude, theta)
    scenario.tvalid[:] = 1
    scenario.environment = environment
    weights = [round(400 + 1300 * (1 + math.cos(p * math.pi / 4))) for p in range(8)]
    packets = [hm.write(hm.ADDR_WEIGHT0 + p, w) for p, w in enumerate(weights)]
    packets += [hm.write(hm.ADDR_STEP_G, 17), hm.write(hm.ADDR_STEP_PHI, 15), hm.write(hm.ADDR_STEP_TRIM, 22),
                hm.write(hm.ADDR_SETTLE, 1), hm.write(hm.ADDR_DELAY_THRESH, 0x20), hm.write(hm.ADDR_DELAY_INIT, 0xC0),
                hm.write(hm.ADDR_SWITCH, 0), hm.write(hm.ADDR_CTRL, 1)]
    scenario.put_ring(20, hm.ring_packets(packets, gap=6))
    return hm.run(scenario)


def test_closed_loop_settles():
    result = closed_loop_run()
    trace = result.state_trace
    assert len(trace["d"]) == 10
    assert trace["d"][-2:] == [195, 195]
    for key in ("g3", "g5"):
        assert abs(trace[key][-1] - 2600) < 80
        assert abs(trace[key][-1] - trace[key][-3]) <= 10
    assert max(abs(a - b) for a, b in zip(trace["trims"][-1], trace["trims"][-3])) <= 2


def test_lms_shadow_write_follows_commit():
    environment = Environment()
    scenario = hm.Scenario(4600)
    scenario.rst_n[:40] = 0
    scenario.ring_rst_n[:6] = 0
    amplitude, theta = environment.stream(scenario.n_core)
    scenario.tdata[:] = hm.pack_tdata(amplitude, theta)
    scenario.tvalid[:] = 1
    scenario.environment = environment
    packets = [hm.write(hm.ADDR_WEIGHT0 + p, 2000) for p in range(8)]
    packets += [hm.write(hm.ADDR_SWITCH, 0), hm.write(hm.ADDR_SETTLE, 0), hm.write(hm.ADDR_DELAY_INIT, 0),
                hm.write(hm.ADDR_CTRL, 1)]
    scenario.put_ring(20, hm.ring_packets(packets, gap=2))
    result = hm.run(scenario)
    iteration = [it for it in result.iterations if it.get("d_next") is not None][0]
    commit = iteration["commit_cycle"]
    assert iteration["committed"] and iteration["o"] == 0
    assert result.commits == [commit]
    assert (commit + 1, "c", "lms") in result.launches
    assert not [cycle for cycle, kind, _ in result.launches if kind == "c" and cycle == commit]
    snapshot = result.snapshots[0]
    assert snapshot["load_cycle"] == commit + 2
    assert snapshot["data"]["trims"] == list(iteration["trims"]) and snapshot["data"]["iter"] == 1
    assert any(iteration["trims"])
    weights = [2000] * 8
    for sample, trims in ((commit, [0] * 8), (commit + 1, iteration["trims"])):
        g3 = iteration["g"] if sample > commit else 0
        phi3 = iteration["phi"] if sample > commit else 0
        codes = arith.forward_sample(amplitude[sample], theta[sample], weights, trims, g3, phi3, 0, 0)[0]
        assert list(result.pa_code[sample + 18]) == list(codes)


def test_capture_preset_only_while_idle():
    scenario = small_scenario(600)
    scenario.capture_preset = (300, 32764)
    scenario.put_ring(20, hm.ring_packets([hm.write(hm.ADDR_CTRL, 1)], gap=2))
    with pytest.raises(hm.ScenarioError):
        hm.run(scenario)
    scenario.capture_preset = (60, 32764)
    result = hm.run(scenario)
    assert result.iterations[0]["a"] > 60


# ============================================================================
# Checks seen to fail on a wrong input
# ============================================================================

@pytest.mark.xfail(strict=True, reason="a wrong expected code must be caught")
def test_wrong_expected_code_is_caught():
    codes = first_codes(1024, 0, [8] + [0] * 7, [0] * 8)
    assert codes[0] == 0


@pytest.mark.xfail(strict=True, reason="a wrong tap table must be caught")
def test_wrong_taps_are_caught(monkeypatch):
    wrong = list(arith.CATMULL_ROM_TAPS)
    wrong[3] = (-75, 745, 399, -44)
    monkeypatch.setattr(arith, "CATMULL_ROM_TAPS", tuple(wrong))
    test_interpolator_reproduces_ramp(3, 0)
