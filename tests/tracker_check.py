#!/usr/bin/env python3
# ============================================================================
# tracker_check.py  Closed-loop delay tracking on a non-repeating reference
# ============================================================================

import argparse
import cmath
import fractions
import importlib
import importlib.util
import math
import multiprocessing
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.hrpd_env import Environment  # noqa: E402

STREAMS         = 12
LAG_VALUES      = (1, 2, 3, 4, 5)
DELAY_LOW       = 160
DELAY_HIGH      = 240
TOLERANCE       = 4
JOBS            = 4
FIRST_RING      = 20
PACKET_GAP      = 2

TRACKER_ITERATIONS = 100
LOOP_ITERATIONS    = 150
LOOP_WEIGHTS       = [3000, 2619, 1700, 781, 400, 781, 1700, 2619]
NOISE_ITERATIONS   = 30
NOISE_FACTOR       = 8

# Replica residual as a fraction of the harmonic, against the run with the
# estimate held at the loop delay
RESIDUAL_MARGIN = 1.25
RESIDUAL_SLACK  = 0.02
HOLD_THRESHOLD  = 0xFFFF
CORDIC_GAIN     = 1.6467602581

# Carrier offset of stream i in turns a sample, CARRIERS[i mod 6], so every
# signed offset comes twice in twelve streams and a third of them stay at zero
CARRIERS = tuple(fractions.Fraction(turn) for turn in ("0", "1/16", "-1/16", "0", "1/32", "-1/32"))

# The replica loops and the trims correct without a loop phase, so they
# diverge beyond 90 degrees of psi. Case (b) draws psi within 60 degrees.
PSI_LOOPS = math.pi / 3

hm = None


def load_model(folder):
    """The model package in folder, under a name of its own.

    Only hrpd_model and what it imports come from there. Environment stays the
    one of model/hrpd_env.py, so an older model runs on the same streams.
    """
    global hm
    if folder is None:
        hm = importlib.import_module("model.hrpd_model")
        return
    folder = os.path.abspath(folder)
    spec = importlib.util.spec_from_file_location("model_under_test", os.path.join(folder, "__init__.py"),
                                                  submodule_search_locations=[folder])
    package = importlib.util.module_from_spec(spec)
    sys.modules["model_under_test"] = package
    spec.loader.exec_module(package)
    hm = importlib.import_module("model_under_test.hrpd_model")


# ============================================================================
# Runs
# ============================================================================

def turns(angle):
    return int(round(angle / (2.0 * math.pi) * 65536.0)) & 0xFFFF


def aligned_phases(environment):
    """Basis phases of the replica loops' equilibrium, where the replica opposes the harmonic."""
    return turns(np.angle(-environment.harmonic3)), turns(np.angle(-environment.harmonic5))


def run_length(delay, iterations):
    return 4 * FIRST_RING + 800 + iterations * (((delay + 64) >> 3) + 4161)


def simulate(environment, n_lag, iterations, delay_init, settings, coefficients=(0, 0, 0, 0)):
    cycles = run_length(max(delay_init, environment.delay_eighths), iterations)
    scenario = hm.Scenario(cycles, n_lag=n_lag)
    scenario.rst_n[:40] = 0
    scenario.ring_rst_n[:6] = 0
    amplitude, theta = environment.stream(cycles)
    scenario.tdata[:] = hm.pack_tdata(amplitude, theta)
    scenario.tvalid[:] = 1
    scenario.environment = environment

    step_g, step_phi, step_trim, threshold = settings
    g3, phi3, g5, phi5 = coefficients
    packets = [hm.write(hm.ADDR_WEIGHT0 + p, value) for p, value in enumerate(LOOP_WEIGHTS)]
    packets += [hm.write(hm.ADDR_STEP_G, step_g), hm.write(hm.ADDR_STEP_PHI, step_phi),
                hm.write(hm.ADDR_STEP_TRIM, step_trim), hm.write(hm.ADDR_DELAY_THRESH, threshold),
                hm.write(hm.ADDR_G3, g3), hm.write(hm.ADDR_PHI3, phi3),
                hm.write(hm.ADDR_G5, g5), hm.write(hm.ADDR_PHI5, phi5),
                hm.write(hm.ADDR_SETTLE, 0), hm.write(hm.ADDR_DELAY_INIT, delay_init),
                hm.write(hm.ADDR_SWITCH, 0), hm.write(hm.ADDR_CTRL, 1)]
    scenario.put_ring(FIRST_RING, hm.ring_packets(packets, gap=PACKET_GAP))
    result = hm.run(scenario)
    done = [it for it in result.iterations if not it["cancelled"] and it.get("d_next") is not None]
    if len(done) < iterations:
        raise RuntimeError("%d of %d iterations completed" % (len(done), iterations))
    return done[:iterations]


def compared_metrics(iteration, n_lag):
    """Metrics that the tracker of the model under test holds against DELAY_THRESH."""
    metrics = iteration["metrics"]
    if "mw" not in iteration:
        # Release 1.2.1 tracks on the replica correlators of every capture
        return [metrics[lag] for lag in iteration["lags"] if lag != 0]
    if n_lag == 1:
        return [iteration["mw"]] if iteration["lags"] != (0,) else []
    return [metrics[lag] for lag in (-1, 1) if lag in iteration["lags"]]


def noise_metric(n_lag):
    """Mean tracker metric with receiver noise alone in the feedback, in units of 2^16."""
    environment = Environment(reference="autoregressive", stream_seed=999, delay_eighths=200,
                              gain=0.0, harmonic3=(0.0, 0.0), harmonic5=(0.0, 0.0),
                              coupling3=0.0, coupling5=0.0, noise=0.5, seed=998)
    done = simulate(environment, n_lag, NOISE_ITERATIONS, 200, (17, 15, 22, 0))
    values = [value for it in done for value in compared_metrics(it, n_lag)]
    return float(np.mean(values)) / 65536.0


def residual(g, phi, harmonic, coupling):
    """Harmonic left in the PA output relative to the harmonic alone."""
    replica = coupling * CORDIC_GAIN * g / 4.0 * cmath.exp(2j * math.pi * phi / 65536.0)
    return abs(harmonic + replica) / abs(harmonic)


def stream_plan(index):
    """Seed, delay, start offset, carrier and psi of cases (a) and (b) of stream index."""
    rng = np.random.default_rng(7000 + index)
    delay = int(rng.integers(DELAY_LOW, DELAY_HIGH + 1))
    offset = int(rng.integers(10, 15)) * (1 if rng.random() < 0.5 else -1)
    psi = float(rng.uniform(0.0, 2.0 * math.pi))
    psi_loops = float(rng.uniform(-PSI_LOOPS, PSI_LOOPS))
    return 100 + index, delay, offset, CARRIERS[index % len(CARRIERS)], psi, psi_loops


def carrier_name(carrier):
    return "f0 " + ("0" if carrier == 0 else "%+d/%d" % (carrier.numerator, carrier.denominator))


def stream_environment(seed, delay, carrier, psi, **settings):
    return Environment(reference="autoregressive", stream_seed=seed, delay_eighths=delay, seed=seed + 500,
                       carrier=float(carrier), rotation=psi, **settings)


def tracker_run(task):
    """Case (a): only the tracker moves."""
    n_lag, index = task
    seed, delay, offset, carrier, psi, _ = stream_plan(index)
    environment = stream_environment(seed, delay, carrier, psi)
    phi3, phi5 = aligned_phases(environment)
    started = time.time()
    done = simulate(environment, n_lag, TRACKER_ITERATIONS, delay + offset, (40, 40, 50, 1), (0, phi3, 0, phi5))
    estimates = [it["d_next"] for it in done]
    errors = [value - delay for value in estimates]
    tail = errors[len(errors) - len(errors) // 3:]
    passed = abs(errors[-1]) <= TOLERANCE and max(abs(e) for e in tail) <= TOLERANCE
    steps = sum(1 for it in done if it["d_next"] != it["d"])
    outside = [index for index, error in enumerate(errors) if abs(error) > TOLERANCE]
    settled = outside[-1] + 1 if outside else 0
    line = ("a N_LAG=%d stream %d %s psi %.2f D=%d start %d end %d (error %+d), last third %+d to %+d, "
            "within %d from iteration %d, %d steps, %.0f s") % (
        n_lag, seed, carrier_name(carrier), psi, delay, delay + offset, estimates[-1], errors[-1], min(tail),
        max(tail), TOLERANCE, settled, steps, time.time() - started)
    return "a", n_lag, passed, line, (settled, settled)


def residual_levels(environment, done):
    """Mean and largest residual of each harmonic after the commits of the last third."""
    levels = {3: [], 5: []}
    for it in done:
        harmonic, coupling = ((environment.harmonic3, environment.coupling3) if it["k"] == 3 else
                              (environment.harmonic5, environment.coupling5))
        levels[it["k"]].append(residual(it["g"], it["phi"], harmonic, coupling))
    tails = {k: values[len(values) - len(values) // 3:] for k, values in levels.items()}
    return {k: (float(np.mean(values)), max(values)) for k, values in tails.items()}


def loop_run(task):
    """Case (b): both replica loops and the trims closed, the estimate starting at the loop delay.

    The same stream with the estimate held at D (DELAY_THRESH at its maximum)
    gives the residual that the replica loops reach on it.
    """
    n_lag, index, threshold = task
    seed, delay, _, carrier, _, psi = stream_plan(index)
    started = time.time()
    runs = {}
    for name, limit in (("tracked", threshold), ("held", HOLD_THRESHOLD)):
        environment = stream_environment(seed, delay, carrier, psi)
        done = simulate(environment, n_lag, LOOP_ITERATIONS, delay, (17, 15, 22, limit))
        runs[name] = ([it["d_next"] - delay for it in done], residual_levels(environment, done))
    errors, levels = runs["tracked"]
    held_errors, held_levels = runs["held"]

    converged = all(levels[k][0] <= RESIDUAL_MARGIN * held_levels[k][0] + RESIDUAL_SLACK and levels[k][0] < 1.0
                    for k in (3, 5))
    passed = max(abs(e) for e in errors) <= TOLERANCE and converged and not any(held_errors)
    line = ("b N_LAG=%d stream %d %s psi %+.2f D=%d threshold %d, error %+d to %+d, end %+d, residual over the "
            "last third 3rd %.3f (max %.3f, held %.3f) 5th %.3f (max %.3f, held %.3f), %.0f s") % (
        n_lag, seed, carrier_name(carrier), psi, delay, threshold, min(errors), max(errors), errors[-1],
        levels[3][0], levels[3][1], held_levels[3][0], levels[5][0], levels[5][1], held_levels[5][0],
        time.time() - started)
    if any(held_errors):
        line += ", held estimate moved"
    return "b", n_lag, passed, line, (min(errors), max(errors))


def dispatch(task):
    kind, n_lag, index = task[:3]
    try:
        return tracker_run(task[1:]) if kind == "a" else loop_run(task[1:])
    except Exception as error:  # a run that cannot finish is a miss
        seed, _, _, carrier, psi, psi_loops = stream_plan(index)
        line = "%s N_LAG=%d stream %d %s psi %.2f: %s" % (
            kind, n_lag, seed, carrier_name(carrier), psi if kind == "a" else psi_loops, error)
        return kind, n_lag, False, line, None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Closed-loop delay tracking of the model on a non-repeating stream.")
    parser.add_argument("--model", help="folder of another model package (default: model/)")
    parser.add_argument("--lags", type=int, nargs="+", default=list(LAG_VALUES))
    parser.add_argument("--cases", nargs="+", default=["a", "b"], choices=["a", "b"])
    parser.add_argument("--streams", type=int, default=STREAMS)
    parser.add_argument("--jobs", type=int, default=JOBS)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= JOBS:
        parser.error("--jobs must be 1 to %d" % JOBS)
    load_model(arguments.model)
    started = time.time()

    thresholds = {}
    if "b" in arguments.cases:
        for n_lag in arguments.lags:
            metric = noise_metric(n_lag)
            thresholds[n_lag] = max(1, int(round(NOISE_FACTOR * metric)))
            print("noise N_LAG=%d: mean tracker metric %.3f x 2^16, DELAY_THRESH %d" % (
                n_lag, metric, thresholds[n_lag]), flush=True)

    tasks = []
    for kind in arguments.cases:
        for n_lag in arguments.lags:
            for index in range(arguments.streams):
                tasks.append(("a", n_lag, index) if kind == "a" else ("b", n_lag, index, thresholds[n_lag]))

    results = []
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        for task, (kind, n_lag, passed, line, figure) in zip(tasks, pool.imap(dispatch, tasks)):
            print("%s %s" % ("PASS" if passed else "MISS", line), flush=True)
            with_carrier = stream_plan(task[2])[3] != 0
            results.append((kind, n_lag, with_carrier, passed, figure))

    # Case (a) gives the iterations until the estimate stays within the tolerance, case (b) the error
    misses = sum(1 for result in results if not result[3])
    names = {"a": "iterations to %d eighths" % TOLERANCE, "b": "error"}
    formats = {"a": "%d to %d", "b": "%+d to %+d"}
    groups = ((False, "f0 0"), (True, "f0 +-1/32 +-1/16"))
    for kind in arguments.cases:
        for n_lag in arguments.lags:
            for with_carrier, group in groups:
                runs = [(passed, figure) for k, n, c, passed, figure in results
                        if k == kind and n == n_lag and c == with_carrier]
                if not runs:
                    continue
                passes = [passed for passed, _ in runs].count(True)
                figures = [figure for _, figure in runs if figure is not None]
                span = "none"
                if figures:
                    span = formats[kind] % (min(f[0] for f in figures), max(f[1] for f in figures))
                print("summary case %s N_LAG=%d %s: %d of %d passed, %s %s" % (
                    kind, n_lag, group, passes, len(runs), names[kind], span))
    print("tracker_check: %d runs, %d missed, %.0f s" % (len(results), misses, time.time() - started))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
