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


def test_metric_magnitude():
    # x, y = 4194304, 3145728 -> (5767168, 1048576) -> (6029312, -393216)
    # -> (6078464, 360448) -> (6100992, -19456), and 6100992 - 762624 - 95328
    x, y = 4194304, 3145728
    for shift in (1, 2, 3, 4):
        x, y = (x + (y >> shift), y - (x >> shift)) if y >= 0 else (x - (y >> shift), y + (x >> shift))
    assert (x, y) == (6100992, -19456)
    assert arith.metric((3 << 20, 4 << 20)) == 6100992 - 762624 - 95328 == 5243040
    # A negative part is inverted, so -(2^22 + 1) counts as 2^22
    assert arith.metric((-(4 << 20) - 1, 3 << 20)) == 5243040
    assert arith.metric((-1, -1)) == 0
    assert arith.metric((0, 0)) == 0
    assert arith.metric((-5, 7)) == 9
    # The largest correlation stays below 2^40 without a clamp
    assert arith.metric((-(1 << 39), -(1 << 39))) == 777414246400 < 1 << 40


def test_metric_is_phase_invariant():
    radius = 1 << 36
    ratios = []
    for step in range(4096):
        angle = 2.0 * np.pi * step / 4096
        real, imag = int(round(radius * np.cos(angle))), int(round(radius * np.sin(angle)))
        ratios.append(arith.metric((real, imag)) / float(np.hypot(real, imag)))
    assert 0.998 <= min(ratios) and max(ratios) <= 1.0001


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

BIG = 20 << 16
LIMIT = 16 << 16


def test_lag_schedule_one_lag():
    assert [arith.capture_lags(1, c) for c in range(9)] == [((-1,), -1), ((1,), 1), ((0,), 0)] * 3
    wrap = [arith.capture_lags(1, c)[0] for c in (0xFFFD, 0xFFFE, 0xFFFF, 0, 1)]
    assert wrap == [(1,), (0,), (-1,), (-1,), (1,)]


def test_lag_schedule_two_to_five():
    assert [arith.capture_lags(2, c) for c in range(4)] == [((-1, 0), 0), ((0, 1), 0)] * 2
    assert arith.capture_lags(3, 9) == ((-1, 0, 1), 0)
    assert [arith.capture_lags(4, c)[0] for c in range(8)] == [(-2, -1, 0, 1)] * 2 + [(-1, 0, 1, 2)] * 2 + \
        [(-2, -1, 0, 1)] * 2 + [(-1, 0, 1, 2)] * 2
    assert arith.capture_lags(4, 3)[1] == 0
    assert arith.capture_lags(5, 0) == ((-2, -1, 0, 1, 2), 0)


def test_lag_sets():
    # Across the 16-bit wrap σ of two lags keeps alternating and one lag sees lag -1 twice
    wrap = (0xFFFE, 0xFFFF, 0, 1)
    assert [arith.capture_lags(2, c)[0] for c in wrap] == [(-1, 0), (0, 1), (-1, 0), (0, 1)]
    assert [arith.capture_lags(1, c)[0] for c in wrap] == [(0,), (-1,), (-1,), (1,)]
    assert [arith.capture_lags(4, c)[0] for c in wrap] == [(-1, 0, 1, 2)] * 2 + [(-2, -1, 0, 1)] * 2
    for n_lag in range(1, 6):
        for c in range(12):
            lags, nearest = arith.capture_lags(n_lag, c)
            assert len(lags) == n_lag and list(lags) == sorted(lags)
            assert nearest == min(lags, key=abs)


@pytest.mark.parametrize("n_lag", [3, 4, 5])
def test_tracker_steps_every_capture(n_lag):
    for capture in range(12):
        lags = arith.capture_lags(n_lag, capture)[0]
        metrics = {lag: BIG for lag in lags}
        metrics[-1], metrics[0] = BIG + 1, 1 << 39
        assert arith.track_delay(n_lag, capture, metrics, 1, 0, 100, 16, {}) == (99, None)
        metrics[-1], metrics[1] = BIG, BIG + 1
        assert arith.track_delay(n_lag, capture, metrics, 1, 0, 100, 16, {}) == (101, None)


def test_tracker_three_lags():
    assert arith.track_delay(3, 0, {-1: BIG, 0: 1 << 39, 1: BIG}, BIG, 0, 100, 16, {})[0] == 100
    assert arith.track_delay(3, 0, {-1: LIMIT - 1, 0: 0, 1: 5}, 0, 0, 100, 16, {})[0] == 100
    assert arith.track_delay(3, 0, {-1: LIMIT, 0: 0, 1: 5}, 0, 0, 100, 16, {})[0] == 99
    assert arith.track_delay(3, 0, {-1: BIG + 1, 0: 0, 1: BIG}, 0, 0, 0, 16, {})[0] == 0
    assert arith.track_delay(3, 0, {-1: BIG, 0: 0, 1: BIG + 1}, 0, 0, 2047, 16, {})[0] == 2047


def test_tracker_outer_lags():
    # The weight metric stands for lag 0, never the replica metric of the on-time lag
    metrics = {-2: BIG * 3, -1: BIG, 0: BIG * 9, 1: BIG + 5, 2: BIG}
    assert arith.track_delay(5, 0, metrics, BIG * 2, 0, 100, 16, {})[0] == 98
    assert arith.track_delay(5, 0, metrics, BIG * 4, 0, 100, 16, {})[0] == 101
    assert arith.track_delay(5, 0, metrics, LIMIT - 1, 0, 100, 16, {})[0] == 101
    assert arith.track_delay(5, 0, {**metrics, 2: BIG * 3}, BIG, 0, 100, 16, {})[0] == 101
    metrics = {-1: BIG, 0: 0, 1: BIG, 2: BIG + 1}
    assert arith.track_delay(4, 2, metrics, BIG, 0, 100, 16, {})[0] == 102
    assert arith.track_delay(4, 3, metrics, BIG, 0, 100, 16, {})[0] == 102
    assert arith.track_delay(4, 2, metrics, BIG + 1, 0, 100, 16, {})[0] == 100
    metrics = {-2: BIG + 1, -1: BIG, 0: 0, 1: BIG}
    assert arith.track_delay(4, 0, metrics, BIG, 0, 100, 16, {})[0] == 98
    assert arith.track_delay(4, 5, metrics, BIG, 0, 100, 16, {})[0] == 98


def test_tracker_one_lag_partner():
    early, late = 100 << 16, 200 << 16
    delay, store = arith.track_delay(1, 0, {-1: 5}, early, 1000, 50, 16, {})
    assert (delay, store) == (50, (early, 1000))

    # Capture 1 compares its Mw/Ew with the ratio that capture 0, of the other harmonic, stored
    assert arith.track_delay(1, 1, {1: 5}, late, 1000, 50, 16, {0: store}) == (51, None)
    assert arith.track_delay(1, 1, {1: 1 << 39}, late, 3000, 50, 16, {0: store}) == (49, None)
    assert arith.track_delay(1, 1, {1: 5}, late, 1000, 50, 16, {1: store}) == (50, None)
    assert arith.track_delay(1, 4, {1: 5}, late, 1000, 50, 16, {0: (300 << 16, 1000), 1: store}) == (51, None)
    assert arith.track_delay(1, 1, {1: 5}, late, 1000, 50, 16, {}) == (50, None)

    # Lag 0 neither compares nor stores
    assert arith.track_delay(1, 2, {0: 5}, late, 1000, 50, 0, {0: store, 1: store}) == (50, None)

    # Threshold on the larger numerator
    partner = {0: (LIMIT - 2, 1000)}
    assert arith.track_delay(1, 1, {1: 5}, LIMIT - 1, 1000, 50, 16, partner) == (50, None)
    assert arith.track_delay(1, 1, {1: 5}, LIMIT, 1000, 50, 16, partner) == (51, None)


def test_tracker_two_lag_partner():
    delay, store = arith.track_delay(2, 0, {-1: 300 << 16, 0: 7}, 100 << 16, 0, 50, 16, {})
    assert (delay, store) == (50, (300 << 16, 100 << 16))
    assert arith.track_delay(2, 1, {0: 7, 1: 200 << 16}, 100 << 16, 0, 50, 16, {0: store}) == (49, None)
    assert arith.track_delay(2, 1, {0: 1 << 39, 1: 200 << 16}, 50 << 16, 0, 50, 16, {0: store}) == (51, None)
    assert arith.track_delay(2, 3, {0: 7, 1: 200 << 16}, 100 << 16, 0, 50, 16, {}) == (50, None)
    assert arith.track_delay(2, 1, {0: 7, 1: 200 << 16}, 100 << 16, 0, 50, 301, {0: store}) == (50, None)
    assert arith.track_delay(2, 2, {-1: 1, 0: 7}, 100 << 16, 0, 50, 0, {0: store, 1: store}) == (50, (1, 100 << 16))


# ============================================================================
# LMS update
# ============================================================================

def test_lms_clamps_and_wraps():
    gain, phase, trims = arith.lms_update(10, 5, [510, -511] + [0] * 6, (1 << 20, 10 << 10), (1 << 30, 0), 0, 16, 10, 20, 4)
    assert gain == 0
    assert phase == 65531
    assert trims == [-512, -512, 0, 511, 511, 511, 0, -512]


def test_lms_keeps_coefficient_on_early_capture():
    trims = [5, -5, 100, -100, 511, -512, 0, 37]
    arguments = (1000, 77, trims, (1 << 30, 12345 << 8), (1 << 30, 1 << 20), 1 << 30, 4, 4, 4, 4)
    assert arith.lms_update(*arguments, False) == (1000, 77, trims)
    gain, phase, new_trims = arith.lms_update(*arguments, True)
    assert gain != 1000 and phase != 77 and new_trims != trims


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
    result = closed_loop_run(63000)
    trace = result.state_trace
    assert len(trace["d"]) == 14
    assert all(abs(d - 195) <= 1 for d in trace["d"][3:])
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
# Bases, pairing and freezing of the captures
# ============================================================================

def synthetic_iteration(lags, nearest):
    rng = np.random.default_rng(17)
    return {"ref_amplitude": rng.integers(0, 4096, 2048), "ref_theta": rng.integers(0, 65536, 2048),
            "fb_i": rng.integers(-2048, 2048, 2048), "fb_q": rng.integers(-2048, 2048, 2048),
            "k": 3, "phi_basis": 12345, "d": 13, "lags": lags, "nearest": nearest}


def reference_bases(it):
    amplitude, theta = it["ref_amplitude"][2:2045], it["ref_theta"][2:2045]
    weight = arith.rotate_array(amplitude * 4, theta)
    a3 = arith.power_chain(amplitude)[1]
    replica = arith.rotate_array(a3 >> 2, (3 * theta + it["phi_basis"]) & 0xFFFF)
    return weight, replica


def reference_correlation(it, lag, basis):
    y_i = arith.interpolate(it["fb_i"], it["d"] & 7, lag)
    y_q = arith.interpolate(it["fb_q"], it["d"] & 7, lag)
    return arith.correlate(y_i, y_q, *basis)


@pytest.mark.parametrize("lags, nearest", [((-1,), -1), ((1,), 1), ((0, 1), 0), ((-1, 0, 1), 0),
                                           ((-2, -1, 0, 1, 2), 0)])
def test_lag_nearest_on_time_correlates_replica_basis(lags, nearest):
    it = synthetic_iteration(lags, nearest)
    readout = hm.Model(small_scenario()).readout(it)
    weight, replica = reference_bases(it)
    for lag in lags:
        basis = replica if lag == nearest else weight
        assert readout["corr"][lag] == reference_correlation(it, lag, basis)
    assert readout["cw"] == reference_correlation(it, nearest, weight)
    assert readout["mw"] == arith.metric(readout["cw"]) and readout["cw"] != readout["corr"][nearest]
    assert readout["ew"] == arith.energy(*weight) and "ek" not in readout


def adapting_run(n_lag, cycles, environment, delay_init, threshold=0x0010):
    scenario = hm.Scenario(cycles, n_lag=n_lag)
    scenario.rst_n[:40] = 0
    scenario.ring_rst_n[:6] = 0
    amplitude, theta = environment.stream(scenario.n_core)
    scenario.tdata[:] = hm.pack_tdata(amplitude, theta)
    scenario.tvalid[:] = 1
    scenario.environment = environment
    packets = [hm.write(hm.ADDR_WEIGHT0 + p, 2000) for p in range(8)]
    packets += [hm.write(hm.ADDR_SWITCH, 0), hm.write(hm.ADDR_SETTLE, 0), hm.write(hm.ADDR_DELAY_THRESH, threshold),
                hm.write(hm.ADDR_DELAY_INIT, delay_init), hm.write(hm.ADDR_CTRL, 1)]
    scenario.put_ring(20, hm.ring_packets(packets, gap=2))
    result = hm.run(scenario)
    return result, [it for it in result.iterations if it.get("d_next") is not None]


def test_one_lag_capture_at_lag_minus_one_freezes_everything():
    result, done = adapting_run(1, 17500, Environment(), 192)
    assert [it["lags"] for it in done] == [(-1,), (1,), (0,), (-1,)]
    shadows = {"g3": 0, "phi3": 0, "g5": 0, "phi5": 0, "trims": [0] * 8}
    for index, it in enumerate(done):
        after = {key: result.state_trace[key][index] for key in shadows}
        assert it["committed"]
        if it["lags"] == (-1,):
            assert after == shadows
        else:
            harmonic = "3" if it["k"] == 3 else "5"
            assert after["g" + harmonic] != shadows["g" + harmonic] and after["trims"] != shadows["trims"]
        shadows = after
    assert len([launch for launch in result.launches if launch[2] == "lms"]) == 4


def test_one_lag_tracker_pairs_with_previous_capture():
    environment = Environment(reference="autoregressive", stream_seed=4, delay_eighths=200)
    _, done = adapting_run(1, 13200, environment, 188, threshold=1)
    early, late, on_time = done[:3]
    assert early["lags"] == (-1,) and late["lags"] == (1,) and early["k"] != late["k"]
    assert early["ew"] != late["ew"] and late["mw"] != late["metrics"][1]
    decision = arith.compare_ratios(early["mw"], early["ew"], late["mw"], late["ew"])
    assert decision != 0 and late["d_next"] == late["d"] + (1 if decision < 0 else -1) == 189
    assert early["d_next"] == early["d"] and on_time["d_next"] == on_time["d"]


def test_two_lag_tracker_pairs_with_previous_capture():
    environment = Environment(reference="autoregressive", stream_seed=4, delay_eighths=200)
    _, done = adapting_run(2, 9000, environment, 188, threshold=1)
    early, late = done[:2]
    assert early["lags"] == (-1, 0) and late["lags"] == (0, 1) and early["k"] != late["k"]
    decision = arith.compare_ratios(early["metrics"][-1], early["mw"], late["metrics"][1], late["mw"])
    assert decision != 0 and late["d_next"] == late["d"] + (1 if decision < 0 else -1)
    assert early["d_next"] == early["d"] == 188


def test_three_lag_tracker_steps_every_capture():
    environment = Environment(reference="autoregressive", stream_seed=4, delay_eighths=200)
    _, done = adapting_run(3, 13200, environment, 188, threshold=1)
    assert len(done) == 3
    for it in done:
        early, late = it["metrics"][-1], it["metrics"][1]
        assert early != late and it["d_next"] == it["d"] + (1 if late > early else -1)


# ============================================================================
# DELAY_INIT write
# ============================================================================

def idle_decision_model(settle=3):
    model = hm.Model(small_scenario())
    model.config[hm.ADDR_CTRL] = 1
    model.config[hm.ADDR_DELAY_INIT] = 1600
    model.config[hm.ADDR_SETTLE] = settle
    model.history = {0: (1, 1)}
    model.estimation_cycle(100, False, False, False, False, 0, 0)
    assert model.iteration["a"] == 100 and model.iteration["S"] == 102
    return model


def test_delay_init_applied_while_idle_takes_effect_in_prepare():
    model = idle_decision_model()
    model.estimation_cycle(101, False, False, True, True, 0, 0)
    assert model.delay == 1600 and model.settle == 3 and model.history == {}
    assert not model.delay_init_pending and model.delay_loads == [(101, 1600, 3)]
    model.estimation_cycle(102, False, False, False, False, 0, 0)
    assert model.iteration["d"] == 1600 and model.iteration["o"] == 200
    assert model.iteration["commit_cycle"] == 102 + 200 + 4160


def test_delay_init_applied_in_prepare_waits_for_commit():
    model = idle_decision_model()
    model.estimation_cycle(102, False, False, True, False, 0, 0)
    assert model.delay == 0x00C0 and model.delay_init_pending and model.history == {0: (1, 1)}
    assert model.iteration["d"] == 0x00C0


def test_held_delay_init_write_in_cycle_a():
    scenario = small_scenario(700)
    scenario.tvalid[:] = 1
    packets = [hm.write(hm.ADDR_SETTLE, 0), hm.write(hm.ADDR_DELAY_INIT, 64), hm.write(hm.ADDR_CTRL, 1)]
    scenario.put_ring(20, hm.ring_packets(packets, gap=2))
    fall = 400
    first_edge = (4 * fall - 1) // 16 + 1
    scenario.put_ring(first_edge - 5, hm.ring_packets([hm.write(hm.ADDR_DELAY_INIT, 0x0640)], gap=1))
    scenario.rst_n[fall:fall + 33] = 0
    result = hm.run(scenario)
    apply = fall + 33 + hm.CORE_RESET_EDGES
    assert result.status_bytes[-1] == 0x01
    assert (apply, hm.ADDR_DELAY_INIT, 0x0640) in result.writes_applied
    iteration = [it for it in result.iterations if it["S"] > fall][0]
    assert iteration["a"] == apply and iteration["S"] == apply + 2
    assert iteration["d"] == 1600 and iteration["o"] == 200
    assert result.delay_loads[-1] == (apply + 1, 1600, 0)


# ============================================================================
# Closed-loop environment
# ============================================================================

@pytest.mark.parametrize("delay", [160, 163, 196, 207])
def test_cubic_delay_reproduces_ramp(delay):
    environment = Environment(delay_eighths=delay, noise=0.0)
    environment.reset(256)
    environment.output[:] = 8.0 * np.arange(256)
    for cycle in range((delay >> 3) + 3, 256):
        assert environment.feedback(cycle) == (8 * cycle - delay, 0)


def aligned_correlations(delay, span=4):
    environment = Environment(reference="autoregressive", stream_seed=3, delay_eighths=delay, noise=0.0)
    cycles = 6000
    amplitude, theta = environment.stream(cycles)
    environment.reset(cycles)
    environment.output[:] = 0.2 * amplitude * np.exp(2j * np.pi * theta / 65536.0)
    feedback = np.array([environment.feedback(cycle) for cycle in range(cycles)])
    start = 3000
    b_i, b_q = arith.rotate_array(amplitude[start + 2:start + 2045] * 4, theta[start + 2:start + 2045])
    correlations = {}
    for d in range(delay - span, delay + span + 1):
        window = slice(start + (d >> 3), start + (d >> 3) + 2048)
        y_i = arith.interpolate(feedback[window, 0], d & 7, 0)
        y_q = arith.interpolate(feedback[window, 1], d & 7, 0)
        correlations[d] = arith.correlate(y_i, y_q, b_i, b_q)
    return correlations


@pytest.mark.parametrize("delay", [168, 196, 232])
def test_cubic_delay_correlation_peaks_at_loop_delay(delay):
    correlations = aligned_correlations(delay)
    assert max(correlations, key=lambda d: arith.metric(correlations[d])) == delay


@pytest.mark.parametrize("fraction", range(8))
def test_cubic_delay_is_symmetric_at_loop_delay(fraction):
    environment = Environment(delay_eighths=160 + fraction, noise=0.0)
    shift, taps = arith.lag_taps(fraction, 0)
    kernel = {}
    for t, block_tap in enumerate(taps):
        for m, loop_tap in environment.taps:
            offset = shift + t - 1 - m
            kernel[offset] = kernel.get(offset, 0.0) + block_tap / 1024.0 * loop_tap
    assert abs(sum(kernel.values()) - 1.0) < 1e-12
    for offset, value in kernel.items():
        assert abs(value - kernel.get(-offset, 0.0)) < 1e-12


def test_autoregressive_stream():
    environment = Environment(reference="autoregressive", stream_seed=5)
    amplitude, theta = environment.stream(70000)
    later = environment.stream(1000, 65000)
    assert np.array_equal(later[0], amplitude[65000:66000]) and np.array_equal(later[1], theta[65000:66000])
    x = environment.process(70000)
    assert abs(np.mean(np.abs(x) ** 2) - 1.0) < 0.05
    assert abs(np.mean(x[1:] * np.conj(x[:-1])) - 0.8) < 0.03
    assert amplitude.max() == 4000 and amplitude.min() >= 300
    assert np.array_equal(amplitude[:100], np.minimum(4000, np.floor(1400 * np.abs(x[:100]) + 300.5)))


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
