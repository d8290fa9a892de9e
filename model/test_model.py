import itertools
import math
import random
import sys
import pathlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pimc_model as model

GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(model.CORDIC_ITERATIONS))
FIVE_MHZ_STEP = round(5.0e6 / 30.72e6 * 2**32)

# tolerances, measured once and kept with margin
ENVELOPE_TOLERANCE = 2.0
ANGLE_TOLERANCE = 0.0008
ANGLE_QUANTIZATION = 1.0
PHASOR_MAGNITUDE_TOLERANCE = 3.0
NCO_VECTOR_TOLERANCE = 12.0
NCO_ANGLE_TOLERANCE = 0.0007

EDGE_VALUES = (-32768, -32767, -16384, -2, -1, 0, 1, 2, 16384, 32766, 32767)


def angle_error(a, b):
    return abs((a - b + math.pi) % (2 * math.pi) - math.pi)


def random_inputs(seed, count):
    """Half uniform 16-bit pairs, half log-uniform magnitudes at random angles,
    so that small and large inputs are both well covered."""
    rng = random.Random(seed)
    inputs = []
    for n in range(count):
        if n % 2:
            inputs.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            radius = 2 ** rng.uniform(0, 15.5)
            angle = rng.uniform(-math.pi, math.pi)
            inputs.append((
                max(-32768, min(32767, round(radius * math.cos(angle)))),
                max(-32768, min(32767, round(radius * math.sin(angle)))),
            ))
    return inputs


def cordic_arrays(xi, xq):
    """The vectoring CORDIC over NumPy arrays, used to sweep large input sets."""
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    negative = xi < 0
    x = np.where(negative, -xi, xi) * 4
    y = np.where(negative, -xq, xq) * 4
    u = np.where(negative, -model.CORDIC_START, model.CORDIC_START).astype(np.int64)
    v = np.zeros_like(u)
    peak = 0
    for i in range(model.CORDIC_ITERATIONS):
        d = np.where(y >= 0, 1, -1)
        x, y = x + d * (y >> i), y - d * (x >> i)
        u, v = u - d * (v >> i), v + d * (u >> i)
        peak = max(peak, int(np.abs(x).max()), int(np.abs(y).max()), int(np.abs(u).max()), int(np.abs(v).max()))
    return x >> 3, u >> 2, v >> 2, peak


def nco_arrays(angle):
    angle = np.asarray(angle, dtype=np.int64)
    quadrant = angle >> 18
    x = np.where((quadrant == 0) | (quadrant == 3), model.NCO_START, -model.NCO_START).astype(np.int64)
    y = np.where(quadrant < 2, model.NCO_START, -model.NCO_START).astype(np.int64)
    z = (angle & 0x3FFFF) - 131072
    for i, step in enumerate(model.NCO_ANGLES):
        d = np.where(z >= 0, 1, -1)
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * step
    return x >> 2, y >> 2


# sample timing

def test_strobe_pattern_and_tx_numbering():
    edges = [model.strobe_edge(j, sysref_edge=7) for j in range(97)]
    assert edges[:6] == [7, 11, 16, 20, 25, 29]
    assert {b - a for a, b in zip(edges, edges[1:])} == {4, 5}
    assert edges[32] - edges[0] == edges[96] - edges[64] == 144
    assert model.tx_sample_index(3, 0) == 96
    assert model.tx_sample_index(3, 32) == model.tx_sample_index(3, 31) == 127


# CORDIC

def test_companion_phasor_bound_for_every_direction_sequence():
    largest_part = 0
    magnitudes = []
    for negative in (False, True):
        for bits in range(1 << model.CORDIC_ITERATIONS):
            directions = tuple(1 if (bits >> i) & 1 else -1 for i in range(model.CORDIC_ITERATIONS))
            pi, pq = model.companion_phasor(negative, directions)
            largest_part = max(largest_part, abs(pi), abs(pq))
            magnitudes.append(math.hypot(pi, pq))
    assert largest_part <= model.PHASOR_LIMIT
    assert max(magnitudes) - 16384 <= PHASOR_MAGNITUDE_TOLERANCE
    assert 16384 - min(magnitudes) <= PHASOR_MAGNITUDE_TOLERANCE


def test_cordic_against_magnitude_and_angle():
    inputs = random_inputs(11, 30000)
    inputs += list(itertools.product(EDGE_VALUES, repeat=2))
    inputs += [(v, 0) for v in range(-40, 41)] + [(0, v) for v in range(-40, 41)]
    for xi, xq in inputs:
        envelope, pi, pq = model.cordic(xi, xq)
        radius = math.hypot(xi, xq)
        assert abs(envelope - GAIN * radius / 2) <= ENVELOPE_TOLERANCE, (xi, xq, envelope)
        assert abs(math.hypot(pi, pq) - 16384) <= PHASOR_MAGNITUDE_TOLERANCE, (xi, xq, pi, pq)
        if radius > 0:
            error = angle_error(math.atan2(pq, pi), math.atan2(xq, xi))
            assert error <= ANGLE_TOLERANCE + ANGLE_QUANTIZATION / radius, (xi, xq, pi, pq, error)


def test_cordic_zero_input():
    envelope, pi, pq = model.cordic(0, 0)
    assert envelope == 0
    assert max(abs(pi), abs(pq)) <= model.PHASOR_LIMIT


def test_cordic_outer_ring_widths_and_envelope_limit():
    edge = np.arange(-32768, 32768)
    xi = np.concatenate([edge, edge, np.full_like(edge, -32768), np.full_like(edge, 32767)])
    xq = np.concatenate([np.full_like(edge, -32768), np.full_like(edge, 32767), edge, edge])
    envelope, pi, pq, peak = cordic_arrays(xi, xq)
    assert peak < 1 << (model.CORDIC_WIDTH - 1)
    assert int(envelope.max()) <= model.ENVELOPE_LIMIT
    assert np.abs(envelope - GAIN * np.hypot(xi, xq) / 2).max() <= ENVELOPE_TOLERANCE
    assert max(int(np.abs(pi).max()), int(np.abs(pq).max())) <= model.PHASOR_LIMIT
    for n in range(0, xi.size, 997):
        assert model.cordic(int(xi[n]), int(xq[n])) == (int(envelope[n]), int(pi[n]), int(pq[n]))


def test_cordic_rejects_out_of_range_input():
    for bad in ((32768, 0), (0, -32769)):
        try:
            model.cordic(*bad)
        except AssertionError:
            continue
        raise AssertionError(f"cordic accepted {bad}")


# NCO

def test_nco_every_angle_against_cos_sin():
    angle = np.arange(1 << 20)
    ni, nq = nco_arrays(angle)
    theta = angle * 2 * np.pi / 2**20
    assert np.hypot(ni - 16384 * np.cos(theta), nq - 16384 * np.sin(theta)).max() <= NCO_VECTOR_TOLERANCE
    assert np.abs(np.angle((ni + 1j * nq) * np.exp(-1j * theta))).max() <= NCO_ANGLE_TOLERANCE
    assert max(int(np.abs(ni).max()), int(np.abs(nq).max())) <= model.PHASOR_LIMIT
    rng = random.Random(12)
    checked = [rng.randrange(1 << 20) for _ in range(3000)]
    checked += [q << 18 | r for q in range(4) for r in (0, 1, 131071, 131072, 131073, 262143)]
    for a in checked:
        assert model.nco_phasor(a << 12 | rng.randrange(4096)) == (int(ni[a]), int(nq[a]))


def test_nco_phase_wraps_modulo_2_32():
    assert model.nco_phase(0, FIVE_MHZ_STEP) == 0
    assert model.nco_phase(3, 0x80000000) == 0x80000000
    assert model.nco_phase(2**31 + 8, FIVE_MHZ_STEP) == (FIVE_MHZ_STEP * (2**31 + 8)) % 2**32


# coefficient sets

def random_set(rng, K, weight_scale=32768, threshold_high=0xFFFF):
    def weight():
        return (
            max(-32768, min(32767, round(rng.uniform(-1, 1) * weight_scale))),
            max(-32768, min(32767, round(rng.uniform(-1, 1) * weight_scale))),
        )

    return model.CoefficientSet(
        thresholds=tuple(rng.randint(0, threshold_high) for _ in range(K)),
        tap0=tuple(weight() for _ in range(K)),
        tap1=tuple(weight() for _ in range(K)),
        linear=weight(),
    )


def test_set_codec_round_trip_and_layout():
    rng = random.Random(13)
    for K in model.K_VALUES:
        coefficients = random_set(rng, K)
        words = model.encode_set(coefficients, fill=0xDEADBEEF)
        assert model.decode_set(words, K) == coefficients
        assert model.set_fields(K) == list(range(K)) + list(range(8, 8 + K)) + list(range(16, 16 + K)) + [24]
        assert model.unpack_fields(model.pack_fields(words, K), K) == [
            w if n in model.set_fields(K) else 0 for n, w in enumerate(words)
        ]
        noisy = list(words)
        for k in range(K):
            noisy[k] |= rng.getrandbits(16) << 16
        assert model.decode_set(noisy, K) == coefficients
    assert model.set_address(7, 24) == 248


# estimate

def float_estimate(x_current, x_previous, phase, coefficients):
    """The estimate in floating point from the model's own CORDIC and NCO values."""
    current = model.split(x_current)
    previous = model.split(x_previous)
    terms = []
    for t, x, weights in ((0, current, coefficients.tap0), (1, previous, coefficients.tap1)):
        envelope, pi, pq = model.cordic(*x)
        total = sum(complex(*w) * abs(envelope - threshold) for w, threshold in zip(weights, coefficients.thresholds))
        terms.append(total / 2**16 * complex(pi, pq) / 2**14)
    linear = complex(*coefficients.linear) * complex(*current) / 2**15
    return (terms[0] + terms[1] + linear) * complex(*model.nco_phasor(phase)) / 2**14


def test_estimate_with_zero_weights_is_zero():
    rng = random.Random(14)
    for K in model.K_VALUES:
        for _ in range(300):
            coefficients = model.CoefficientSet(
                thresholds=tuple(rng.randint(0, 0xFFFF) for _ in range(K)),
                tap0=((0, 0),) * K,
                tap1=((0, 0),) * K,
                linear=(0, 0),
            )
            rx = rng.getrandbits(32)
            z = model.estimate(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), model.encode_set(coefficients), K)
            assert z == (0, 0)
            assert model.corrected(rx, z) == rx


def test_estimate_against_floating_point():
    rng = random.Random(15)
    for K in model.K_VALUES:
        for n in range(400):
            coefficients = random_set(rng, K, weight_scale=32768 if n % 2 else 3000)
            x_current, x_previous, phase = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
            z = model.estimate(x_current, x_previous, phase, model.encode_set(coefficients), K)
            reference = float_estimate(x_current, x_previous, phase, coefficients)
            assert abs(complex(*z) - reference) <= 8, (K, z, reference)


def test_linear_weight_passes_the_sample():
    rng = random.Random(16)
    for xi, xq in random_inputs(16, 2000):
        word = model.join(xi, xq)
        coefficients = model.CoefficientSet((0, 0, 0, 0), ((0, 0),) * 4, ((0, 0),) * 4, (32767, 0))
        z = model.estimate(word, rng.getrandbits(32), 0, model.encode_set(coefficients), 4)
        tolerance = 3 + math.hypot(xi, xq) / 4096
        assert abs(z[0] - xi) <= tolerance and abs(z[1] - xq) <= tolerance, (xi, xq, z)


def test_corrected_saturates():
    assert model.corrected(model.join(32767, -32768), (-5, 5)) == model.join(32767, -32768)
    assert model.corrected(model.join(-32768, 32767), (1, -1)) == model.join(-32768, 32767)
    assert model.corrected(model.join(100, -100), (1_000_000, -1_000_000)) == model.join(-32768, 32767)
    assert model.corrected(model.join(0, 0), (-40000, 40000)) == model.join(32767, -32768)


def test_estimate_extremes_stay_within_widths():
    extremes = [model.join(i, q) for i in (-32768, 32767, 0) for q in (-32768, 32767, 0)]
    for K in model.K_VALUES:
        for weight in ((-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)):
            for threshold in (0, 0xFFFF):
                coefficients = model.CoefficientSet((threshold,) * K, (weight,) * K, (weight,) * K, weight)
                for x_current, x_previous in itertools.product(extremes, repeat=2):
                    for phase in (0, 0x20000000, 0x60000000, 0xE0000000):
                        model.estimate(x_current, x_previous, phase, model.encode_set(coefficients), K)


def test_branch_pairs_samples_and_phase_as_specified():
    """A single TX impulse must show up through the linear weight at J = i + 8 + D
    and through the previous-tap weights at J = i + 9 + D, rotated by the NCO
    phase of strobe J - 8."""
    D = 5
    impulse = 1000
    tx = {i: 0 for i in range(0, 2000)}
    tx[impulse] = model.join(20000, 0)
    rx = {j: 0 for j in range(0, 2000)}
    step = 0x12345679
    linear_only = model.encode_set(model.CoefficientSet((0, 0, 0, 0), ((0, 0),) * 4, ((0, 0),) * 4, (16384, 0)))
    previous_only = model.encode_set(model.CoefficientSet((0, 0, 0, 0), ((0, 0),) * 4, ((16384, 0),) * 4, (0, 0)))
    for words, expected_strobe in ((linear_only, impulse + 8 + D), (previous_only, impulse + 9 + D)):
        outputs = model.branch_outputs(range(100, 1900), tx, rx, D, step, {0: words}, lambda j: 0, 4)
        hits = [j for j, out in outputs.items() if out != 0]
        assert hits == [expected_strobe], hits
        out = model.split(outputs[expected_strobe])
        phase = model.nco_phase(expected_strobe - 8, step) * 2 * math.pi / 2**32
        assert angle_error(math.atan2(-out[1], -out[0]), phase) < 0.01
    disabled = model.branch_outputs(range(100, 1900), tx, rx, D, step, {0: linear_only}, lambda j: 0, 4,
                                    tx_enabled=lambda j: j != impulse + D)
    assert all(out == 0 for out in disabled.values())


def test_branch_uses_the_set_of_strobe_j_minus_8():
    D = 3
    tx = {i: model.join(12000, -7000) for i in range(-20, 400)}
    rx = {j: 0 for j in range(0, 400)}
    sets = {
        0: model.encode_set(model.CoefficientSet((0, 0, 0), ((0, 0),) * 3, ((0, 0),) * 3, (16384, 0))),
        1: model.encode_set(model.CoefficientSet((0, 0, 0), ((0, 0),) * 3, ((0, 0),) * 3, (-16384, 0))),
    }
    switch = 200
    outputs = model.branch_outputs(range(20, 380), tx, rx, D, 0, sets, lambda j: int(j >= switch), 3)
    first = outputs[20]
    assert all(outputs[j] == first for j in range(20, switch + 8))
    assert all(outputs[j] != first for j in range(switch + 8, 380))


# LMS

class PimScenario:
    """A branch with random TX, PIM from a true coefficient set, and RX noise.
    It keeps the true estimate of every strobe so that the residual PIM power of
    any set can be measured apart from the noise."""

    def __init__(self, seed, K, nco_step, base=0, length=9000, tx_sigma=5000, noise_sigma=8, tx_delay=4):
        rng = random.Random(seed)
        self.rng = rng
        self.K = K
        self.nco_step = nco_step
        self.tx_delay = tx_delay
        self.base = base

        def clip(value):
            return max(-32768, min(32767, round(value)))

        self.tx = {i: model.join(clip(rng.gauss(0, tx_sigma)), clip(rng.gauss(0, tx_sigma)))
                   for i in range(base - 20, base + length)}
        step = 24000 // K
        thresholds = tuple(step * k for k in range(K))
        self.true_set = model.CoefficientSet(
            thresholds=thresholds,
            tap0=tuple((round(3000 * 0.55**k), round(-1500 * 0.55**k)) for k in range(K)),
            tap1=tuple((round(300 * 0.5**k), round(150 * 0.5**k)) for k in range(K)),
            linear=(4000, -2000),
        )
        self.start_set = model.CoefficientSet(thresholds, ((0, 0),) * K, ((0, 0),) * K, (0, 0))
        true_words = {0: model.encode_set(self.true_set)}
        self.true_z = {}
        self.rx = {}
        for j in range(base + 20, base + length):
            z = model.branch_estimate(j, self.tx, tx_delay, nco_step, true_words, lambda s: 0, K)
            self.true_z[j] = z
            noise = (clip(rng.gauss(0, noise_sigma)), clip(rng.gauss(0, noise_sigma)))
            self.rx[j] = model.join(model.sat16(z[0] + noise[0]), model.sat16(z[1] + noise[1]))
        self.window = range(base + length - 2100, base + length - 20)

    def outputs(self, words, strobes):
        return model.branch_outputs(strobes, self.tx, self.rx, self.tx_delay, self.nco_step, {0: words}, lambda s: 0, self.K)

    def pim_power(self, words):
        total = 0
        for j in self.window:
            z = model.branch_estimate(j, self.tx, self.tx_delay, self.nco_step, {0: words}, lambda s: 0, self.K)
            total += (self.true_z[j][0] - z[0]) ** 2 + (self.true_z[j][1] - z[1]) ** 2
        return total / len(self.window)

    def update(self, words, first_strobe, mu_shift, updater=model.lms_update):
        strobes = range(first_strobe, first_strobe + model.CAPTURE_ENTRIES)
        captured = model.capture(first_strobe, self.tx, self.outputs(words, strobes), self.tx_delay, self.nco_step, lambda s: 0)
        assert not captured.invalid and not captured.set_changed
        written = updater(captured.entries, captured.phi0, captured.previous_reference, words, self.nco_step, mu_shift, self.K)
        return model.apply_update(words, written), captured


def run_updates(scenario, first_strobes, mu_shift, updater=model.lms_update):
    words = model.encode_set(scenario.start_set)
    powers = [scenario.pim_power(words)]
    phases = []
    for first_strobe in first_strobes:
        words, captured = scenario.update(words, first_strobe, mu_shift, updater)
        phases.append(captured.phi0)
        powers.append(scenario.pim_power(words))
    return powers, phases


def test_lms_residual_falls_at_every_update_with_nco_offset():
    scenario = PimScenario(seed=21, K=4, nco_step=FIVE_MHZ_STEP)
    first_strobes = [scenario.rng.randint(scenario.base + 40, scenario.base + 6500) for _ in range(6)]
    powers, _ = run_updates(scenario, first_strobes, mu_shift=21)
    assert all(later < earlier for earlier, later in zip(powers, powers[1:])), powers
    assert powers[-1] < powers[0] / 10, powers


def test_lms_first_capture_at_180_degrees():
    """phi0 = 2^31 exactly: strobe J0 - 8 = 2^31 with an odd NCO step."""
    base = 2**31 - 1000
    scenario = PimScenario(seed=22, K=4, nco_step=FIVE_MHZ_STEP, base=base)
    first_strobes = [2**31 + 8] + [scenario.rng.randint(base + 40, base + 6500) for _ in range(3)]
    powers, phases = run_updates(scenario, first_strobes, mu_shift=21)
    assert phases[0] == 0x80000000
    assert all(later < earlier for earlier, later in zip(powers, powers[1:])), powers


def test_lms_other_k_values():
    for K in (3, 6):
        scenario = PimScenario(seed=23 + K, K=K, nco_step=FIVE_MHZ_STEP, length=5000)
        first_strobes = [scenario.rng.randint(scenario.base + 40, scenario.base + 2500) for _ in range(3)]
        powers, _ = run_updates(scenario, first_strobes, mu_shift=21)
        assert all(later < earlier for earlier, later in zip(powers, powers[1:])), (K, powers)


def test_lms_zero_residual_keeps_weights_and_copies_thresholds():
    rng = random.Random(24)
    K = 5
    words = model.encode_set(random_set(rng, K), fill=0x5A5A5A5A)
    entries = [(rng.getrandbits(32), 0) for _ in range(model.CAPTURE_ENTRIES)]
    written = model.lms_update(entries, rng.getrandbits(32), rng.getrandbits(32), words, FIVE_MHZ_STEP, 0, K)
    assert sorted(written) == sorted(model.set_fields(K))
    assert all(written[position] == words[position] for position in written)


def test_lms_accumulators_match_the_gradient():
    """Each sum is, up to rounding, the gradient of the residual power along its
    weight: A(t, k) = sum r conj(Q(t)) B(t, k) / 2^14 with Q(t) = P(e - t) N(e) / 2^14,
    and A_lin = sum r conj(N) conj(x) / 2^14, computed here without rounding."""
    rng = random.Random(25)
    for K in model.K_VALUES:
        words = model.encode_set(random_set(rng, K))
        coefficients = model.decode_set(words, K)
        entries = [(model.join(*model.split(rng.getrandbits(32))), rng.getrandbits(32)) for _ in range(model.CAPTURE_ENTRIES)]
        phi0, previous, step = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        taps, linear = model.lms_accumulate(entries, phi0, previous, words, step, K)

        expected = [[0j] * K for _ in range(2)]
        bound = [[0.0] * K for _ in range(2)]
        expected_linear = 0j
        bound_linear = 0.0
        history = model.cordic(*model.split(previous))
        for e, (reference, residual) in enumerate(entries):
            x = complex(*model.split(reference))
            r = complex(*model.split(residual))
            current = model.cordic(*model.split(reference))
            nco = complex(*model.nco_phasor((phi0 + e * step) % 2**32))
            for t, (envelope, pi, pq) in enumerate((current, history)):
                q = complex(pi, pq) * nco / 2**14
                h = r * q.conjugate() / 2**14
                for k, threshold in enumerate(coefficients.thresholds):
                    expected[t][k] += h * abs(envelope - threshold)
                    bound[t][k] += 6 * abs(envelope - threshold)
            expected_linear += r * nco.conjugate() / 2**14 * x.conjugate()
            bound_linear += 2 * abs(x)
            history = current
        for t in range(2):
            for k in range(K):
                assert abs(taps[t][k][0] - expected[t][k].real) <= bound[t][k], (K, t, k)
                assert abs(taps[t][k][1] - expected[t][k].imag) <= bound[t][k], (K, t, k)
        assert abs(linear[0] - expected_linear.real) <= bound_linear
        assert abs(linear[1] - expected_linear.imag) <= bound_linear


def test_lms_accumulators_stay_within_48_bits_at_full_scale():
    """Zero references give the largest basis terms (65535 against T = 0xFFFF) and
    a zero NCO step adds every entry in phase, which is near the largest sum."""
    K = 6
    words = model.encode_set(model.CoefficientSet((0xFFFF,) * K, ((0, 0),) * K, ((0, 0),) * K, (0, 0)))
    largest = 0
    for reference, residual in itertools.product((0x00000000, 0x80008000, 0x7FFF7FFF, 0x80007FFF), repeat=2):
        entries = [(reference, residual)] * model.CAPTURE_ENTRIES
        taps, linear = model.lms_accumulate(entries, 0x20000000, reference, words, 0, K)
        largest = max([largest] + [abs(part) for tap in taps for weight in tap for part in weight]
                      + [abs(part) for part in linear])
    assert 2**39 < largest < 2**47


# JESD204B lane

def bit_scramble(bits, history_bits):
    """Bit-serial scrambler written from the polynomial, as a second opinion."""
    stream = list(history_bits)
    out = []
    for bit in bits:
        s = bit ^ stream[-14] ^ stream[-15]
        stream.append(s)
        out.append(s)
    return out


def test_scrambler_matches_the_polynomial_bit_by_bit():
    rng = random.Random(31)
    history = rng.getrandbits(15)
    octets = [rng.randrange(256) for _ in range(400)]
    history_bits = [(history >> (14 - n)) & 1 for n in range(15)]
    bits = [(octet >> (7 - b)) & 1 for octet in octets for b in range(8)]
    expected = bit_scramble(bits, history_bits)
    scrambled = []
    state = history
    for octet in octets:
        value, state = model.scramble_octet(octet, state)
        scrambled.append(value)
    assert [(value >> (7 - b)) & 1 for value in scrambled for b in range(8)] == expected
    state = history
    for octet, value in zip(octets, scrambled):
        plain, state = model.descramble_octet(value, state)
        assert plain == octet


def lane_samples(rng, transmitter, count):
    """User samples with runs of equal frames and, when scrambling, frames
    crafted so that the scrambled last octet is 0xFC or, at a multiframe end, 0x7C.
    The first frame ends in the restored last octet of the ILAS."""
    for f in range(count):
        frame_number = model.ILAS_FRAMES + f
        if f == 0:
            sample = (rng.getrandbits(32) & 0xFFFFFF00) | transmitter.last_octet
        elif f % 40 < 10:
            sample = 0x0102037C if f % 40 < 5 else 0x7C7C7CFC
        else:
            sample = rng.getrandbits(32)
        if transmitter.scramble and f % 23 == 7:
            sample = transmitter.sample_for_scrambled_end(sample, model.CONTROL_F)
        if transmitter.scramble and frame_number % 32 == 31:
            sample = transmitter.sample_for_scrambled_end(sample, model.CONTROL_A if f % 64 < 32 else model.CONTROL_F)
        yield sample


def send_link(rng, scramble, offset, count, prefix=7):
    transmitter = model.LaneTransmitter(scramble)
    octets = [(rng.randrange(256), bool(rng.getrandbits(1))) for _ in range(prefix)]
    octets += model.start_link(transmitter, len(octets), offset)
    first_user_octet = len(octets)
    samples = []
    for sample in lane_samples(rng, transmitter, count):
        samples.append(sample)
        octets += transmitter.frame(sample)
    return transmitter, octets, samples, first_user_octet


def receive(words, scramble):
    receiver = model.LaneReceiver(scramble)
    frames = []
    for word in words:
        frames += receiver.push(*word)
    return receiver, frames


def test_lane_round_trip_every_offset():
    rng = random.Random(32)
    for scramble in (False, True):
        for offset in range(4):
            transmitter, octets, samples, first_user_octet = send_link(rng, scramble, offset, 300)
            if not scramble:
                assert octets[first_user_octet + 3] == (model.CONTROL_F, True)
            assert transmitter.control_sent[model.CONTROL_F] > 3
            assert transmitter.control_sent[model.CONTROL_A] > 1
            receiver, frames = receive(model.words_from_octets(octets), scramble)
            assert receiver.state == model.STATE_DATA
            assert [f.index for f in frames] == list(range(len(frames)))
            assert not any(f.user for f in frames[:model.ILAS_FRAMES])
            user = [f for f in frames if f.user]
            assert [f.sample for f in user] == samples
            assert all(f.valid for f in user)
            assert [f.multiframe_start for f in frames] == [f.index % 32 == 0 for f in frames]


def test_lane_scrambling_changes_the_line_data():
    rng = random.Random(33)
    _, plain, samples, start = send_link(rng, False, 0, 64)
    rng = random.Random(33)
    _, scrambled, _, _ = send_link(rng, True, 0, 64)
    differing = sum(a != b for a, b in zip(plain[start:], scrambled[start:]))
    assert differing > 0.9 * 4 * len(samples)


def expected_invalid_frames(first_user_octet, missing_start, scramble, octets):
    """Frames that depend on the missing octets [missing_start, missing_start + 4),
    found from the octet positions alone."""
    missing = set(range(missing_start, missing_start + 4))
    invalid = set()
    frame_start = first_user_octet - 4 * model.ILAS_FRAMES
    last_depends = False
    frame = 0
    position = frame_start
    while position + 4 <= len(octets):
        span = set(range(position, position + 4))
        depends = bool(span & missing)
        if scramble:
            depends |= bool(set(range(position - 2, position)) & missing)
        else:
            value, control = octets[position + 3]
            replaced = control and value in (model.CONTROL_F, model.CONTROL_A)
            last_depends = (last_depends if replaced else False) or (position + 3 in missing)
            depends |= last_depends
        if frame >= model.ILAS_FRAMES and depends:
            invalid.add(frame)
        position += 4
        frame += 1
    return invalid


def test_lane_missing_word_marks_exactly_the_dependent_frames():
    rng = random.Random(34)
    for scramble in (False, True):
        for offset in range(4):
            for _ in range(6):
                transmitter, octets, samples, first_user_octet = send_link(rng, scramble, offset, 120)
                words = model.words_from_octets(octets)
                word = rng.randrange(first_user_octet // 4 + 2, len(words) - 4)
                words[word] = (rng.getrandbits(32), rng.getrandbits(4), 0)
                _, frames = receive(words, scramble)
                invalid = {f.index for f in frames if f.user and not f.valid}
                assert invalid == expected_invalid_frames(first_user_octet, 4 * word, scramble, octets), (scramble, offset)
                assert invalid
                for f in frames:
                    if f.user and f.valid:
                        assert f.sample == samples[f.index - model.ILAS_FRAMES]
                assert len([f for f in frames if f.user]) == len(samples)


def test_lane_restart_sets_sync_lost_and_realigns():
    rng = random.Random(35)
    for scramble in (False, True):
        transmitter, octets, samples, _ = send_link(rng, scramble, 1, 50)
        octets += model.start_link(transmitter, len(octets), 3, sync_words=8)
        second = [rng.getrandbits(32) for _ in range(40)]
        for sample in second:
            octets += transmitter.frame(sample)
        receiver, frames = receive(model.words_from_octets(octets), scramble)
        assert receiver.sync_lost == 1
        assert [f.sample for f in frames if f.user and f.link == 0] == samples
        assert [f.sample for f in frames if f.user and f.link == 1] == second
        assert all(f.valid for f in frames if f.user)


def test_lane_restart_in_ilas_realigns_without_sync_lost():
    # Cut points count octets from /R/, so 361 ends the ILAS inside frame 90
    # and 508 replaces its last frame by /K/.
    rng = random.Random(38)
    ilas_octets = 4 * model.ILAS_FRAMES
    for scramble in (False, True):
        for first_offset, second_offset in itertools.product(range(4), repeat=2):
            for cut in (4, 124, 128, 361, 508):
                transmitter = model.LaneTransmitter(scramble)
                octets = [(rng.randrange(256), bool(rng.getrandbits(1))) for _ in range(7)]
                octets += model.start_link(transmitter, len(octets), first_offset)
                del octets[len(octets) - ilas_octets + cut:]
                octets += model.start_link(transmitter, len(octets), second_offset, sync_words=8)
                samples = []
                for sample in lane_samples(rng, transmitter, 60):
                    samples.append(sample)
                    octets += transmitter.frame(sample)
                receiver, frames = receive(model.words_from_octets(octets), scramble)
                case = (scramble, first_offset, second_offset, cut)
                assert receiver.sync_lost == 0, case
                assert receiver.link == 1, case
                assert receiver.state == model.STATE_DATA, case
                first = [f for f in frames if f.link == 0]
                second = [f for f in frames if f.link == 1]
                assert [f.index for f in first] == list(range((cut + 3) // 4)), case
                assert not any(f.user for f in first), case
                assert [f.index for f in second] == list(range(model.ILAS_FRAMES + len(samples))), case
                assert [f.sample for f in second if f.user] == samples, case
                assert all(f.valid for f in second if f.user), case


def test_lane_needs_four_k_words_and_an_r():
    rng = random.Random(36)
    transmitter = model.LaneTransmitter(False)
    short = transmitter.code_group_sync(12) + [(0x55, False)] * 4
    wrong = transmitter.code_group_sync(20) + [(model.CONTROL_Q, True)] + [(0x11, False)] * 3
    octets = short + wrong
    octets += model.start_link(transmitter, len(octets), 2)
    samples = [rng.getrandbits(32) for _ in range(10)]
    for sample in samples:
        octets += transmitter.frame(sample)
    receiver, frames = receive(model.words_from_octets(octets), False)
    assert receiver.link == 0
    assert [f.sample for f in frames if f.user] == samples


def test_lane_reset_returns_to_code_group_sync():
    rng = random.Random(37)
    _, octets, samples, _ = send_link(rng, True, 2, 20)
    words = model.words_from_octets(octets)
    receiver, _ = receive(words, True)
    receiver.reset()
    assert receiver.state == model.STATE_CODE_GROUP_SYNC
    frames = []
    for word in words:
        frames += receiver.push(*word)
    assert [f.sample for f in frames if f.user] == samples
