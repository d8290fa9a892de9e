import dataclasses
import functools

MASK32 = 0xFFFFFFFF

# CORDIC
CORDIC_ITERATIONS = 12
CORDIC_START = 39797
CORDIC_WIDTH = 20
ENVELOPE_LIMIT = 38200
PHASOR_LIMIT = 16448

# NCO
NCO_START = 28141
NCO_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81)
NCO_ANGLE_WIDTH = 20

# datapath widths
SUM_WIDTH = 19
ROTATED_WIDTH = 20
LINEAR_WIDTH = 18
TOTAL_WIDTH = 21
ESTIMATE_WIDTH = 22
ACCUMULATOR_WIDTH = 48
PIPELINE_DEPTH = 8

# widths that the specification leaves open, derived from the magnitudes
NCO_VECTOR_WIDTH = 18
BASIS_PHASOR_WIDTH = 16
ERROR_WIDTH = 17
MU_SHIFT_WIDTH = 6

# coefficient set layout
SET_WORDS = 32
SET_COUNT = 8
THRESHOLD_BASE = 0
TAP0_BASE = 8
TAP1_BASE = 16
LINEAR_WORD = 24
K_VALUES = (3, 4, 5, 6)

# capture
CAPTURE_ENTRIES = 256


# width checks

def check_signed(value, width, name):
    limit = 1 << (width - 1)
    if not -limit <= value < limit:
        raise AssertionError(f"{name} = {value} does not fit {width}-bit signed")
    return value


def check_unsigned(value, width, name):
    if not 0 <= value < (1 << width):
        raise AssertionError(f"{name} = {value} does not fit {width}-bit unsigned")
    return value


def check_complex(value, width, name):
    check_signed(value[0], width, name + ".I")
    check_signed(value[1], width, name + ".Q")
    return value


# words and complex helpers

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def join(i, q):
    check_signed(i, 16, "word I")
    check_signed(q, 16, "word Q")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split(word):
    check_unsigned(word, 32, "word")
    return to_signed(word >> 16, 16), to_signed(word, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def shift(a, amount):
    return a[0] >> amount, a[1] >> amount


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


# sample timing

MULTIFRAME_CYCLES = 144


def strobe_edge(strobe, sysref_edge=0):
    multiframe, position = divmod(strobe, 32)
    return sysref_edge + MULTIFRAME_CYCLES * multiframe + (9 * position) // 2


def tx_sample_index(multiframe, valid_count):
    return 32 * multiframe + min(valid_count, 31)


# CORDIC

def companion_phasor(negative, directions):
    """Turn the companion vector by the directions that the vectoring pass chose.
    It starts at 0 or 180 degrees, so its end angle is the angle of the input."""
    u = -CORDIC_START if negative else CORDIC_START
    v = 0
    for i, d in enumerate(directions):
        u, v = u - d * (v >> i), v + d * (u >> i)
        check_signed(u, CORDIC_WIDTH, "CORDIC U")
        check_signed(v, CORDIC_WIDTH, "CORDIC V")
    phasor = (u >> 2, v >> 2)
    if max(abs(phasor[0]), abs(phasor[1])) > PHASOR_LIMIT:
        raise AssertionError(f"phasor {phasor} exceeds {PHASOR_LIMIT}")
    return phasor


@functools.lru_cache(maxsize=1 << 16)
def cordic(xi, xq):
    """Vectoring CORDIC on one TX sample, with the companion vector of the datapath.
    Returns the envelope E, which is G |x| / 2, and the phasor parts Pi, Pq,
    which are about 16384 (cos a, sin a) for the angle a of x."""
    check_signed(xi, 16, "CORDIC input I")
    check_signed(xq, 16, "CORDIC input Q")

    # fold into the right half plane
    negative = xi < 0
    if negative:
        x, y = -xi * 4, -xq * 4
    else:
        x, y = xi * 4, xq * 4

    # vectoring iterations
    directions = []
    for i in range(CORDIC_ITERATIONS):
        d = 1 if y >= 0 else -1
        x, y = x + d * (y >> i), y - d * (x >> i)
        check_signed(x, CORDIC_WIDTH, "CORDIC X")
        check_signed(y, CORDIC_WIDTH, "CORDIC Y")
        directions.append(d)

    envelope = x >> 3
    check_unsigned(envelope, 16, "envelope")
    if envelope > ENVELOPE_LIMIT:
        raise AssertionError(f"envelope {envelope} exceeds {ENVELOPE_LIMIT}")
    pi, pq = companion_phasor(negative, tuple(directions))
    return envelope, pi, pq


# NCO

def nco_phase(strobe, nco_step):
    return (strobe * nco_step) & MASK32


@functools.lru_cache(maxsize=1 << 16)
def _nco_angle(angle):
    quadrant = angle >> 18
    starts = (
        (NCO_START, NCO_START),
        (-NCO_START, NCO_START),
        (-NCO_START, -NCO_START),
        (NCO_START, -NCO_START),
    )
    x, y = starts[quadrant]
    z = (angle & 0x3FFFF) - 131072
    for i in range(CORDIC_ITERATIONS):
        d = 1 if z >= 0 else -1
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * NCO_ANGLES[i]
        check_signed(x, NCO_VECTOR_WIDTH, "NCO X")
        check_signed(y, NCO_VECTOR_WIDTH, "NCO Y")
        check_signed(z, NCO_ANGLE_WIDTH, "NCO residual angle")
    phasor = (x >> 2, y >> 2)
    if max(abs(phasor[0]), abs(phasor[1])) > PHASOR_LIMIT:
        raise AssertionError(f"NCO phasor {phasor} exceeds {PHASOR_LIMIT}")
    return phasor


def nco_phasor(phase):
    """Rotation CORDIC on the top 20 bits of a 32-bit phase.
    Returns Ni, Nq, about 16384 (cos, sin) of the phase."""
    check_unsigned(phase, 32, "NCO phase")
    return _nco_angle(phase >> 12)


# coefficient sets

@dataclasses.dataclass(frozen=True)
class CoefficientSet:
    thresholds: tuple
    tap0: tuple
    tap1: tuple
    linear: tuple

    @property
    def K(self):
        return len(self.thresholds)


def check_k(K):
    if K not in K_VALUES:
        raise AssertionError(f"K = {K} is outside 3 to 6")


def set_fields(K):
    """Word positions inside a set of the 3 K + 1 words that the datapath reads,
    in the order thresholds, current tap weights, previous tap weights, linear weight."""
    check_k(K)
    return (
        [THRESHOLD_BASE + k for k in range(K)]
        + [TAP0_BASE + k for k in range(K)]
        + [TAP1_BASE + k for k in range(K)]
        + [LINEAR_WORD]
    )


def set_address(set_number, position):
    if not 0 <= set_number < SET_COUNT:
        raise AssertionError(f"set {set_number} is outside 0 to {SET_COUNT - 1}")
    check_unsigned(position, 5, "position in set")
    return SET_WORDS * set_number + position


def encode_set(coefficients, fill=0):
    K = coefficients.K
    check_k(K)
    words = [fill] * SET_WORDS
    for k in range(K):
        words[THRESHOLD_BASE + k] = check_unsigned(coefficients.thresholds[k], 16, "threshold")
        words[TAP0_BASE + k] = join(*coefficients.tap0[k])
        words[TAP1_BASE + k] = join(*coefficients.tap1[k])
    words[LINEAR_WORD] = join(*coefficients.linear)
    return words


def decode_set(words, K):
    check_k(K)
    if len(words) != SET_WORDS:
        raise AssertionError(f"a set has {SET_WORDS} words, got {len(words)}")
    for position in set_fields(K):
        check_unsigned(words[position], 32, "set word")
    return CoefficientSet(
        thresholds=tuple(words[THRESHOLD_BASE + k] & 0xFFFF for k in range(K)),
        tap0=tuple(split(words[TAP0_BASE + k]) for k in range(K)),
        tap1=tuple(split(words[TAP1_BASE + k]) for k in range(K)),
        linear=split(words[LINEAR_WORD]),
    )


def pack_fields(words, K):
    return [words[position] for position in set_fields(K)]


def unpack_fields(fields, K, fill=0):
    positions = set_fields(K)
    if len(fields) != len(positions):
        raise AssertionError(f"K = {K} needs {len(positions)} set words, got {len(fields)}")
    words = [fill] * SET_WORDS
    for position, value in zip(positions, fields):
        words[position] = value
    return words


# estimate and canceller

def threshold_terms(envelopes, thresholds):
    return [
        [check_unsigned(abs(envelope - threshold), 16, "basis term") for threshold in thresholds]
        for envelope in envelopes
    ]


def estimate_terms(x_current, x_previous, phase, set_words, K):
    """Every intermediate value of the estimate of one sample, as a dictionary.
    x_current and x_previous are TX words of the current and previous tap, phase
    is the 32-bit NCO phase and set_words the 32 words of the active set.
    Each value is checked against the width that the datapath gives it."""
    coefficients = decode_set(set_words, K)
    current = split(x_current)
    previous = split(x_previous)

    # CORDIC and NCO
    envelope0, *phasor0 = cordic(*current)
    envelope1, *phasor1 = cordic(*previous)
    phasors = (tuple(phasor0), tuple(phasor1))
    nco = nco_phasor(phase)

    # threshold bank
    basis = threshold_terms((envelope0, envelope1), coefficients.thresholds)

    # FIR bank
    sums = []
    rotated = []
    for t, weights in enumerate((coefficients.tap0, coefficients.tap1)):
        total_i = sum(w[0] * b for w, b in zip(weights, basis[t]))
        total_q = sum(w[1] * b for w, b in zip(weights, basis[t]))
        sums.append(check_complex((total_i >> 16, total_q >> 16), SUM_WIDTH, f"S({t})"))
        rotated.append(check_complex(shift(cmul(sums[t], phasors[t]), 14), ROTATED_WIDTH, f"R({t})"))
    linear = check_complex(shift(cmul(coefficients.linear, current), 15), LINEAR_WIDTH, "L")
    total = check_complex(add(add(rotated[0], rotated[1]), linear), TOTAL_WIDTH, "Y")

    # NCO rotation
    estimate = check_complex(shift(cmul(total, nco), 14), ESTIMATE_WIDTH, "Z")

    return {
        "E": (envelope0, envelope1),
        "P": phasors,
        "N": nco,
        "B": basis,
        "S": tuple(sums),
        "R": tuple(rotated),
        "L": linear,
        "Y": total,
        "Z": estimate,
    }


def estimate(x_current, x_previous, phase, set_words, K):
    return estimate_terms(x_current, x_previous, phase, set_words, K)["Z"]


def corrected(rx_word, z):
    rx = split(rx_word)
    return join(sat16(rx[0] - z[0]), sat16(rx[1] - z[1]))


# branch sample model

def branch_estimate(strobe, tx, tx_delay, nco_step, sets, set_at, K, tx_enabled=None):
    """Estimate Z(J) for the RX word read at strobe J.
    It takes TX samples J - 8 - D and J - 9 - D, the NCO phase of strobe J - 8
    and the set active at strobe J - 8. tx maps a TX sample index to its word,
    set_at maps a strobe to a set number and sets maps a set number to its words."""
    check_unsigned(tx_delay, 8, "TX_DELAY")
    if tx_delay < 2:
        raise AssertionError(f"TX_DELAY = {tx_delay} is below 2")
    source = strobe - PIPELINE_DEPTH
    if tx_enabled is not None and not tx_enabled(source):
        return 0, 0
    return estimate(
        tx[source - tx_delay],
        tx[source - tx_delay - 1],
        nco_phase(source, nco_step),
        sets[set_at(source)],
        K,
    )


def branch_outputs(strobes, tx, rx, tx_delay, nco_step, sets, set_at, K, tx_enabled=None):
    outputs = {}
    for strobe in strobes:
        z = branch_estimate(strobe, tx, tx_delay, nco_step, sets, set_at, K, tx_enabled)
        outputs[strobe] = corrected(rx[strobe], z)
    return outputs


# capture

@dataclasses.dataclass
class Capture:
    entries: list
    phi0: int
    previous_reference: int
    set_number: int
    invalid: bool
    set_changed: bool


def capture_entry(reference, residual):
    return (reference << 32) | residual


def split_entry(entry):
    return entry >> 32, entry & MASK32


def capture(first_strobe, tx, outputs, tx_delay, nco_step, set_at, output_valid=None):
    """The capture buffer's record of 256 strobes from J0 = first_strobe on.
    Entry e pairs TX sample J0 + e - 8 - D with out(J0 + e). The latched phase,
    previous reference and set are those of strobe J0 - 8."""
    entries = []
    invalid = False
    set_number = set_at(first_strobe - PIPELINE_DEPTH)
    set_changed = False
    for e in range(CAPTURE_ENTRIES):
        strobe = first_strobe + e
        entries.append((tx[strobe - PIPELINE_DEPTH - tx_delay], outputs[strobe]))
        if output_valid is not None and not output_valid(strobe):
            invalid = True
        if set_at(strobe - PIPELINE_DEPTH) != set_number:
            set_changed = True
    return Capture(
        entries=entries,
        phi0=nco_phase(first_strobe - PIPELINE_DEPTH, nco_step),
        previous_reference=tx[first_strobe - PIPELINE_DEPTH - tx_delay - 1],
        set_number=set_number,
        invalid=invalid,
        set_changed=set_changed,
    )


# LMS updater

def lms_accumulate(entries, phi0, previous_reference, set_words, nco_step, K):
    """Gradient sums of one capture, as the updater forms them.
    entries is a list of (reference, residual) word pairs. Returns the 48-bit
    complex sums A(t, k) as a list per tap and A_lin."""
    coefficients = decode_set(set_words, K)
    check_unsigned(phi0, 32, "phi0")
    check_unsigned(nco_step, 32, "NCO step")
    if len(entries) != CAPTURE_ENTRIES:
        raise AssertionError(f"a capture has {CAPTURE_ENTRIES} entries, got {len(entries)}")

    taps = [[(0, 0)] * K for _ in range(2)]
    linear = (0, 0)
    envelope_previous, *phasor_previous = cordic(*split(previous_reference))
    for e, (reference, residual_word) in enumerate(entries):
        x = split(reference)
        residual = split(residual_word)
        envelope, *phasor = cordic(*x)
        nco = nco_phasor((phi0 + e * nco_step) & MASK32)

        # tap terms
        for t, (tap_envelope, tap_phasor) in enumerate(
            ((envelope, phasor), (envelope_previous, phasor_previous))
        ):
            basis_phasor = check_complex(shift(cmul(tap_phasor, nco), 14), BASIS_PHASOR_WIDTH, f"Q({t})")
            error = check_complex(shift(cmul(residual, conj(basis_phasor)), 14), ERROR_WIDTH, f"H({t})")
            for k, threshold in enumerate(coefficients.thresholds):
                term = abs(tap_envelope - threshold)
                taps[t][k] = check_complex(
                    add(taps[t][k], (error[0] * term, error[1] * term)),
                    ACCUMULATOR_WIDTH,
                    f"A({t},{k})",
                )

        # linear term
        error_linear = check_complex(shift(cmul(residual, conj(nco)), 14), ERROR_WIDTH, "H_lin")
        linear = check_complex(
            add(linear, cmul(error_linear, conj(x))), ACCUMULATOR_WIDTH, "A_lin"
        )

        envelope_previous, phasor_previous = envelope, phasor
    return taps, linear


def lms_step(weight, accumulator, mu_shift):
    return (
        sat16(weight[0] + (accumulator[0] >> mu_shift)),
        sat16(weight[1] + (accumulator[1] >> mu_shift)),
    )


def lms_update(entries, phi0, previous_reference, set_words, nco_step, mu_shift, K):
    """One update from a capture and its source set.
    Returns the words that the updater writes into the target set, as a
    dictionary from position in the set to word: the thresholds copied from
    the source set and the new weights."""
    check_unsigned(mu_shift, MU_SHIFT_WIDTH, "mu_shift")
    coefficients = decode_set(set_words, K)
    taps, linear = lms_accumulate(entries, phi0, previous_reference, set_words, nco_step, K)
    written = {}
    for k in range(K):
        written[THRESHOLD_BASE + k] = set_words[THRESHOLD_BASE + k]
        written[TAP0_BASE + k] = join(*lms_step(coefficients.tap0[k], taps[0][k], mu_shift))
        written[TAP1_BASE + k] = join(*lms_step(coefficients.tap1[k], taps[1][k], mu_shift))
    written[LINEAR_WORD] = join(*lms_step(coefficients.linear, linear, mu_shift))
    return written


def apply_update(target_words, written):
    words = list(target_words)
    for position, value in written.items():
        words[position] = value
    return words


# JESD204B lane

CONTROL_K = 0xBC
CONTROL_R = 0x1C
CONTROL_A = 0x7C
CONTROL_Q = 0x9C
CONTROL_F = 0xFC
FRAME_OCTETS = 4
MULTIFRAME_FRAMES = 32
ILAS_MULTIFRAMES = 4
ILAS_FRAMES = ILAS_MULTIFRAMES * MULTIFRAME_FRAMES
HISTORY_MASK = 0x7FFF

STATE_CODE_GROUP_SYNC = 0
STATE_ALIGNMENT = 1
STATE_DATA = 2


def scramble_octet(value, history):
    out = 0
    for bit in range(7, -1, -1):
        s = ((value >> bit) ^ (history >> 13) ^ (history >> 14)) & 1
        history = ((history << 1) | s) & HISTORY_MASK
        out = (out << 1) | s
    return out, history


def descramble_octet(value, history):
    out = 0
    for bit in range(7, -1, -1):
        s = (value >> bit) & 1
        out = (out << 1) | (s ^ ((history >> 13) & 1) ^ ((history >> 14) & 1))
        history = ((history << 1) | s) & HISTORY_MASK
    return out, history


def shift_history(value, history):
    return ((history << 8) | value) & HISTORY_MASK


def sample_octets(sample):
    return [(sample >> (24 - 8 * n)) & 0xFF for n in range(FRAME_OCTETS)]


def link_configuration(scramble, lane_id=0):
    """The 14 link configuration octets of the second ILAS multiframe for
    L = 1, F = 4, K = 32, M = 2, N = N' = 16, subclass 1, JESD204B."""
    fields = [
        0x00,                          # DID
        0x00,                          # ADJCNT, BID
        lane_id & 0x1F,                # ADJDIR, PHADJ, LID
        (0x80 if scramble else 0x00),  # SCR, L-1
        FRAME_OCTETS - 1,              # F-1
        MULTIFRAME_FRAMES - 1,         # K-1
        0x01,                          # M-1
        0x0F,                          # CS, N-1
        0x20 | 0x0F,                   # SUBCLASSV, N'-1
        0x20 | 0x00,                   # JESDV, S-1
        0x00,                          # HD, CF
        0x00,                          # RES1
        0x00,                          # RES2
    ]
    return fields + [sum(fields) & 0xFF]


class LaneTransmitter:
    """JESD204B transmitter of one lane at F = 4, K = 32, as octets (value, control).
    It sends /K/ for code group sync, four ILAS multiframes and then user frames,
    with character replacement at the end of each frame and optional scrambling.
    Its scrambler history and last-octet state follow every octet from /R/ on,
    the same way the receiver tracks them."""

    def __init__(self, scramble, lane_id=0):
        self.scramble = scramble
        self.lane_id = lane_id
        self.history = 0
        self.last_octet = 0
        self.last_was_f = False
        self.frame_number = 0
        self.control_sent = {CONTROL_F: 0, CONTROL_A: 0}

    def code_group_sync(self, count):
        self.frame_number = 0
        self.last_was_f = False
        return [(CONTROL_K, True)] * count

    def _sent(self, octets):
        for value, _ in octets:
            self.history = shift_history(value, self.history)

    def alignment_sequence(self):
        octets = []
        config = link_configuration(self.scramble, self.lane_id)
        for multiframe in range(ILAS_MULTIFRAMES):
            content = [((n + 4 * multiframe) & 0xFF, False) for n in range(FRAME_OCTETS * MULTIFRAME_FRAMES)]
            content[0] = (CONTROL_R, True)
            content[-1] = (CONTROL_A, True)
            if multiframe == 1:
                content[1] = (CONTROL_Q, True)
                for n, value in enumerate(config):
                    content[2 + n] = (value, False)
            octets += content

        # last-octet state over the ILAS frames
        for frame in range(ILAS_FRAMES):
            value, control = octets[FRAME_OCTETS * frame + FRAME_OCTETS - 1]
            if not (control and value in (CONTROL_F, CONTROL_A)):
                self.last_octet = value
            self.last_was_f = control and value == CONTROL_F
        self._sent(octets)
        self.frame_number = ILAS_FRAMES
        return octets

    def frame(self, sample):
        check_unsigned(sample, 32, "sample")
        multiframe_end = self.frame_number % MULTIFRAME_FRAMES == MULTIFRAME_FRAMES - 1
        values = sample_octets(sample)
        octets = [(value, False) for value in values]

        if self.scramble:
            history = self.history
            scrambled = []
            for value in values:
                out, history = scramble_octet(value, history)
                scrambled.append(out)
            octets = [(value, False) for value in scrambled]
            last = scrambled[-1]
            if last == CONTROL_F:
                octets[-1] = (CONTROL_F, True)
            elif multiframe_end and last == CONTROL_A:
                octets[-1] = (CONTROL_A, True)
            self.last_was_f = octets[-1] == (CONTROL_F, True)
        else:
            last = values[-1]
            if multiframe_end and last == self.last_octet:
                octets[-1] = (CONTROL_A, True)
            elif not multiframe_end and last == self.last_octet and not self.last_was_f:
                octets[-1] = (CONTROL_F, True)
            self.last_was_f = octets[-1] == (CONTROL_F, True)
            self.last_octet = last

        if octets[-1][1]:
            self.control_sent[octets[-1][0]] += 1
        self._sent(octets)
        self.frame_number += 1
        return octets

    def sample_for_scrambled_end(self, sample, scrambled_last):
        """The sample with its last octet changed so that, sent as the next
        frame, its last octet leaves the scrambler as scrambled_last."""
        history = self.history
        for value in sample_octets(sample)[:-1]:
            _, history = scramble_octet(value, history)
        last, _ = descramble_octet(scrambled_last, history)
        return (sample & 0xFFFFFF00) | last


def start_link(transmitter, stream_length, offset, sync_words=6):
    """Code group sync and ILAS for a link whose /R/ must land at octet offset
    within a PHY word, after stream_length octets already sent."""
    count = FRAME_OCTETS * sync_words + (offset - stream_length) % FRAME_OCTETS
    return transmitter.code_group_sync(count) + transmitter.alignment_sequence()


def words_from_octets(octets):
    """Group an octet stream into PHY words (data, charisk, valid), earliest octet
    in bits 31:24 and its flag in charisk bit 3. A short last word is padded with /K/."""
    padded = list(octets)
    while len(padded) % FRAME_OCTETS:
        padded.append((CONTROL_K, True))
    words = []
    for n in range(0, len(padded), FRAME_OCTETS):
        data = 0
        charisk = 0
        for value, control in padded[n:n + FRAME_OCTETS]:
            data = (data << 8) | value
            charisk = (charisk << 1) | int(control)
        words.append((data, charisk, 1))
    return words


@dataclasses.dataclass(frozen=True)
class LaneFrame:
    link: int
    index: int
    user: bool
    multiframe_start: bool
    valid: bool
    sample: int


class LaneReceiver:
    """JESD204B lane receiver at F = 4, K = 32, fed one PHY word at a time.
    It finds code group sync and the /R/ that fixes where frames start, counts
    frames from /R/, and from frame 128 delivers user frames with character
    replacement undone and, when set, descrambling. A frame of four /K/ in
    ILAS or in the data state returns it to code group sync, and in the data
    state it also counts as a sync loss. Octets of a missing word are tracked
    as unknown, and every user frame that depends on one, through its own
    octets, the descrambler history or the restored last octet, is delivered
    invalid."""

    def __init__(self, scramble):
        self.scramble = scramble
        self.link = -1
        self.sync_lost = 0
        self.reset()

    def reset(self):
        self.state = STATE_CODE_GROUP_SYNC
        self.k_words = 0
        self.pending = []
        self.frame_index = 0
        self.history = 0
        self.history_unknown = HISTORY_MASK
        self.last_octet = 0
        self.last_unknown = True

    def push(self, data, charisk, valid):
        check_unsigned(data, 32, "lane data")
        check_unsigned(charisk, 4, "lane charisk")
        octets = [
            ((data >> (24 - 8 * n)) & 0xFF, bool((charisk >> (3 - n)) & 1) and bool(valid), not valid)
            for n in range(FRAME_OCTETS)
        ]
        frames = []

        if self.state == STATE_CODE_GROUP_SYNC:
            all_k = valid and all(value == CONTROL_K and control for value, control, _ in octets)
            if all_k:
                self.k_words += 1
                return frames
            if not valid or self.k_words < 4:
                self.k_words = 0
                return frames
            position = next(n for n, (value, control, _) in enumerate(octets) if not (value == CONTROL_K and control))
            if octets[position][:2] != (CONTROL_R, True):
                self.k_words = 0
                return frames
            self.state = STATE_ALIGNMENT
            self.link += 1
            self.frame_index = 0
            self.pending = []
            self.history_unknown = HISTORY_MASK
            self.last_unknown = True
            octets = octets[position:]

        for octet in octets:
            self.pending.append(octet)
            if len(self.pending) == FRAME_OCTETS:
                frame = self._frame(self.pending)
                self.pending = []
                if frame is None:
                    break
                frames.append(frame)
        return frames

    def _frame(self, octets):
        user = self.frame_index >= ILAS_FRAMES
        if all(value == CONTROL_K and control for value, control, _ in octets):
            if user:
                self.sync_lost += 1
            self.reset()
            return None

        # descrambling or character replacement
        restored = []
        unknown = False
        if self.scramble:
            for value, _, missing in octets:
                out, self.history = descramble_octet(value, self.history)
                unknown |= missing or bool(self.history_unknown)
                self.history_unknown = ((self.history_unknown << 8) | (0xFF if missing else 0)) & HISTORY_MASK
                restored.append(out)
        else:
            for n, (value, control, missing) in enumerate(octets):
                if n == FRAME_OCTETS - 1:
                    if control and value in (CONTROL_F, CONTROL_A):
                        value, missing = self.last_octet, self.last_unknown
                    self.last_octet, self.last_unknown = value, missing
                unknown |= missing
                restored.append(value)

        multiframe_start = self.frame_index % MULTIFRAME_FRAMES == 0
        frame = LaneFrame(
            link=self.link,
            index=self.frame_index,
            user=user,
            multiframe_start=multiframe_start,
            valid=user and not unknown,
            sample=sum(value << (24 - 8 * n) for n, value in enumerate(restored)) if user and not unknown else 0,
        )
        self.frame_index += 1
        if self.frame_index == ILAS_FRAMES:
            self.state = STATE_DATA
        return frame
