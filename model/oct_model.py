# oct_processor reference model

import numpy as np

PHASE_MASK = (1 << 40) - 1
FRAME = 1024
BINS = 512

REGISTER_AVERAGE_COUNT = 0x000C
REGISTER_DISPERSION_C2 = 0x0014
REGISTER_DISPERSION_C3 = 0x0018
REGISTER_ESTIMATOR_DITHER = 0x001C
REGISTER_ESTIMATOR_STEP = 0x0020

# Dither signs (s2, s3) by line pattern n mod 4
PATTERN_SIGNS = ((1, 1), (-1, -1), (1, -1), (-1, 1))

# W16 rotations other than 0 (pass) and 4 (exact -j)
W16 = {1: (30274, -12540), 2: (23170, -23170), 3: (12540, -30274),
       6: (-23170, -23170), 9: (-30274, 12540)}


def round_half_away(x):
    x = np.asarray(x, dtype=np.float64)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


def sat16(x):
    return np.clip(x, -32768, 32767)


def signed16(x):
    x = np.asarray(x, dtype=np.int64) & 0xFFFF
    return x - ((x >> 15) << 16)


def bitrev10(q):
    q = np.asarray(q, dtype=np.int64)
    result = np.zeros_like(q)
    for bit in range(10):
        result |= ((q >> bit) & 1) << (9 - bit)
    return result


def split_pairs(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0xFFFF, (words >> 16) & 0xFFFF], axis=1).reshape(-1)


def join_pairs(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return values[0::2] | (values[1::2] << 16)


def words_to_samples(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0xFFF, (words >> 12) & 0xFFF], axis=1).reshape(-1)


def samples_to_words(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFFF
    return samples[0::2] | (samples[1::2] << 12)


# Octant table and lookup

def octant_table():
    angle = 2 * np.pi * np.arange(256) / 2048
    cosine = round_half_away(32767 * np.cos(angle))
    sine = round_half_away(32767 * np.sin(angle))
    return (cosine & 0xFFFF) | ((sine & 0xFFFF) << 16)


def octant_lookup(theta, table):
    theta = np.asarray(theta, dtype=np.int64) & 2047
    table = np.asarray(table, dtype=np.int64)
    octant = theta >> 8
    folded = np.where(octant & 1, 256 - (theta & 255), theta & 255)
    diagonal = folded == 256
    word = table[np.where(diagonal, 0, folded)]
    c = np.where(diagonal, 23170, signed16(word))
    s = np.where(diagonal, 23170, signed16(word >> 16))

    # Map the first-octant pair onto the full turn
    cosine = np.select([octant == o for o in range(8)],
                       [c, s, -s, -c, -c, -s, s, c])
    sine = np.select([octant == o for o in range(8)],
                     [s, c, c, s, -s, -c, -c, -s])
    return cosine, sine


# Resampler

def resampler_nodes(taps):
    if not 2 <= taps <= 6:
        raise ValueError(f"RESAMPLE_TAPS {taps} outside 2..6")
    low = -((taps - 1) // 2)
    return list(range(low, low + taps))


def node_gains(taps):
    nodes = resampler_nodes(taps)
    gains = []
    for j in nodes:
        denominator = 1
        for m in nodes:
            if m != j:
                denominator *= j - m
        gains.append(int(round_half_away(65536 / denominator)))
    return gains


def resampler_weights(fraction, taps):
    fraction = np.asarray(fraction, dtype=np.int64)
    nodes = resampler_nodes(taps)
    gains = node_gains(taps)
    weights = np.empty((fraction.size, taps), dtype=np.int64)
    for column, j in enumerate(nodes):
        product = np.full(fraction.size, 4096, dtype=np.int64)
        for m in nodes:
            if m != j:
                product = (product * (fraction - 4096 * m)) >> 12
        weights[:, column] = (product * gains[column]) >> 16
    return weights


def resample_positions(entries):
    return np.cumsum(np.asarray(entries, dtype=np.int64))


def samples_needed(entries, taps):
    return int(resample_positions(entries)[-1] >> 12) + resampler_nodes(taps)[-1] + 1


def backlog_peak(entries, samples_per_cycle=1.5):
    points = np.arange(FRAME)
    return float(np.max(samples_per_cycle * points - resample_positions(entries) / 4096))


def resample_line(samples, entries, background, taps):
    """Return the 1024 points of a line, or None when samples run short."""
    samples = np.asarray(samples, dtype=np.int64)
    position = resample_positions(entries)
    base = position >> 12
    fraction = position & 4095
    if samples_needed(entries, taps) > samples.size:
        return None

    # Gather the node samples, zero before sample 0
    index = base[:, None] + np.array(resampler_nodes(taps))[None, :]
    centred = np.where(index >= 0, samples[np.maximum(index, 0)] - 2048, 0)

    value = np.sum(centred * resampler_weights(fraction, taps), axis=1) >> 8
    return sat16(value - signed16(background))


# Dispersion

def phase_sequence(c2, c3):
    a = int(c2) << 14
    b = int(c3) << 5
    phi = (a * 262144 - b * 134217728) & PHASE_MASK
    d1 = (-1023 * a + 784897 * b) & PHASE_MASK
    d2 = (2 * a - 3066 * b) & PHASE_MASK
    d3 = (6 * b) & PHASE_MASK

    # Run the forward differences as exclusive running sums
    point = np.arange(FRAME, dtype=np.int64)
    second = (d2 + point * d3) & PHASE_MASK
    first = (d1 + np.concatenate(([0], np.cumsum(second[:-1])))) & PHASE_MASK
    return (phi + np.concatenate(([0], np.cumsum(first[:-1])))) & PHASE_MASK


def dispersion(points, c2, c3, table):
    theta = phase_sequence(c2, c3) >> 29
    cosine, sine = octant_lookup(theta, table)
    points = np.asarray(points, dtype=np.int64)
    return (points * cosine) >> 15, (points * -sine) >> 15


# FFT

def _bit(index, number):
    return (index >> number) & 1


def fft_plan(twiddle_table, swap_exponents=False):
    """Rotation after each of stages 1..9: (minus_j mask, multiply mask, wr, wi)."""
    j = np.arange(FRAME, dtype=np.int64)
    b = [_bit(j, n) for n in range(10)]
    w16 = dict(W16)
    if swap_exponents:
        w16[1], w16[3] = w16[3], w16[1]
    none = np.zeros(FRAME, dtype=bool)
    zero = np.zeros(FRAME, dtype=np.int64)

    def minus_j(high, low):
        return ((high & low) == 1), none, zero, zero

    def radix16(e):
        multiply = (e != 0) & (e != 4)
        wr = np.zeros(FRAME, dtype=np.int64)
        wi = np.zeros(FRAME, dtype=np.int64)
        for exponent, (real, imaginary) in w16.items():
            wr[e == exponent] = real
            wi[e == exponent] = imaginary
        return e == 4, multiply, wr, wi

    def table(theta):
        cosine, sine = octant_lookup(theta, twiddle_table)
        return none, np.ones(FRAME, dtype=bool), cosine, -sine

    low6 = j & 63
    return [
        minus_j(b[9], b[8]),
        radix16((2 * b[7] + b[6]) * (b[9] + 2 * b[8])),
        minus_j(b[7], b[6]),
        table((2 * low6 * (b[9] + 2 * b[8] + 4 * b[7] + 8 * b[6])) % 2048),
        minus_j(b[5], b[4]),
        radix16((2 * b[3] + b[2]) * (b[5] + 2 * b[4])),
        minus_j(b[3], b[2]),
        table(32 * (2 * b[1] + b[0]) * (b[5] + 2 * b[4] + 4 * b[3] + 8 * b[2])),
        minus_j(b[1], b[0]),
    ]


def fft(real, imaginary, plan):
    """Frames along the last axis, natural order in, bit-reversed out."""
    real = np.array(real, dtype=np.int64)
    imaginary = np.array(imaginary, dtype=np.int64)
    j = np.arange(FRAME)
    for stage in range(1, 11):
        span = 1 << (10 - stage)
        top = j[(j & span) == 0]
        bottom = top + span

        # Butterfly with halving
        a_re, a_im = real[..., top], imaginary[..., top]
        b_re, b_im = real[..., bottom], imaginary[..., bottom]
        real[..., top] = (a_re + b_re) >> 1
        imaginary[..., top] = (a_im + b_im) >> 1
        real[..., bottom] = (a_re - b_re) >> 1
        imaginary[..., bottom] = (a_im - b_im) >> 1
        if stage == 10:
            break

        # Rotate
        minus_j, multiply, wr, wi = plan[stage - 1]
        if minus_j.any():
            rotated_re = sat16(imaginary[..., minus_j])
            rotated_im = sat16(-real[..., minus_j])
            real[..., minus_j] = rotated_re
            imaginary[..., minus_j] = rotated_im
        if multiply.any():
            a, b = real[..., multiply], imaginary[..., multiply]
            c, s = wr[multiply], wi[multiply]
            real[..., multiply] = sat16((a * c - b * s) >> 15)
            imaginary[..., multiply] = sat16((a * s + b * c) >> 15)
    return real, imaginary


# Magnitude and averaging

def log_power(real, imaginary):
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    power = real * real + imaginary * imaginary
    safe = np.maximum(power, 1)

    # Correct the float exponent where log2 rounds across a power of two
    exponent = np.floor(np.log2(safe)).astype(np.int64)
    exponent -= (np.left_shift(1, exponent) > safe).astype(np.int64)
    exponent += (np.left_shift(1, exponent + 1) <= safe).astype(np.int64)

    mantissa = ((safe << (31 - exponent)) >> 20) & 2047
    return np.where(power == 0, 0, exponent * 2048 + mantissa)


def positive_bins(real, imaginary):
    position = bitrev10(np.arange(BINS))
    return log_power(real[..., position], imaginary[..., position])


def positive_intensity(real, imaginary):
    position = bitrev10(np.arange(BINS))
    real = np.asarray(real, dtype=np.int64)[..., position]
    imaginary = np.asarray(imaginary, dtype=np.int64)[..., position]
    return np.minimum(65535, (real * real + imaginary * imaginary) >> 15)


def average_gain(count):
    return int(round_half_away(65536 / count))


def average_output(total, count):
    return np.minimum(65535, (np.asarray(total, dtype=np.int64) * average_gain(count)) >> 16)


def beats(values):
    values = np.asarray(values, dtype=np.int64)
    return values[0::2] | (values[1::2] << 16)


# Whole acquisition

def run(settings, tables, sweeps, periods, writes=(), overrun=(), taps=4,
        swap_exponents=False):
    """Process every sweep as one line and return outputs and final registers."""
    registers = {
        REGISTER_AVERAGE_COUNT: settings[0] & 15,
        REGISTER_DISPERSION_C2: int(signed16(settings[2])),
        REGISTER_DISPERSION_C3: int(signed16(settings[3])),
        REGISTER_ESTIMATOR_DITHER: settings[5] & 255,
        REGISTER_ESTIMATOR_STEP: settings[6] & 255,
    }
    estimator_enable = bool(settings[4] & 2)
    span = settings[1] & 4095
    entries = split_pairs(tables["resample"])
    background = split_pairs(tables["background"])
    plan = fft_plan(tables["twiddle"], swap_exponents)
    needed = samples_needed(entries, taps)

    output = []
    lines = []
    pending_steps = {}
    sharpness = {}
    position_total = None
    position_lines = 0
    position_count = 0
    line_count = 0

    for n, words in enumerate(sweeps):
        # Apply host writes made during the previous sweep
        for sweep, address, data in writes:
            if sweep != n - 1:
                continue
            if address == REGISTER_AVERAGE_COUNT:
                registers[address] = data & 15
            elif address in (REGISTER_DISPERSION_C2, REGISTER_DISPERSION_C3):
                registers[address] = int(signed16(data))
            elif address in (REGISTER_ESTIMATOR_DITHER, REGISTER_ESTIMATOR_STEP):
                registers[address] = data & 255
            else:
                raise ValueError(f"model does not handle writes to 0x{address:04X}")

        # Apply the estimator step due at this line start
        if estimator_enable and n in pending_steps:
            step2, step3 = pending_steps.pop(n)
            size = registers[REGISTER_ESTIMATOR_STEP]
            for address, step in ((REGISTER_DISPERSION_C2, step2), (REGISTER_DISPERSION_C3, step3)):
                registers[address] = int(sat16(registers[address] + step * size))

        # Sample the line parameters
        dither = registers[REGISTER_ESTIMATOR_DITHER] if estimator_enable else 0
        sign2, sign3 = PATTERN_SIGNS[n % 4]
        c2 = registers[REGISTER_DISPERSION_C2] + sign2 * dither
        c3 = registers[REGISTER_DISPERSION_C3] + sign3 * dither
        average_count = registers[REGISTER_AVERAGE_COUNT] + 1

        # Decide whether the line is real
        captured = min(len(words), span)
        if needed > 2 * captured:
            if n == len(sweeps) - 1:
                raise ValueError(f"last sweep {n} never delivers sample {needed - 1}")
            if len(words) < span and periods[n] > len(words):
                raise ValueError(f"sweep {n} would read undriven words")
        points = None
        if n not in overrun:
            points = resample_line(words_to_samples(words[:captured]), entries, background, taps)
        real = points is not None
        line = {"line": n, "real": real, "c2": c2, "c3": c3, "average_count": average_count}
        lines.append(line)
        if not real:
            continue

        # Transform and take the log power
        re, im = dispersion(points, c2, c3, tables["dispersion"])
        re, im = fft(re, im, plan)
        level = positive_bins(re, im)
        intensity = positive_intensity(re, im)
        line["sharpness"] = int(np.sum(intensity * intensity))
        sharpness[n] = line["sharpness"]

        # Accumulate the position
        if position_lines == 0:
            position_count = average_count
            position_total = np.zeros(BINS, dtype=np.int64)
        position_total += level
        position_lines += 1
        line_count += 1
        if position_lines == position_count:
            output.append(beats(average_output(position_total, position_count)))
            position_lines = 0

        # Form the group step when the group is complete
        if n % 4 == 3 and all(n - k in sharpness for k in range(4)):
            s0, s1, s2, s3 = (sharpness[n - 3 + k] for k in range(4))
            step2 = int(np.sign((s0 + s2) - (s1 + s3)))
            step3 = int(np.sign((s0 + s3) - (s1 + s2)))
            pending_steps[n + 5] = (step2, step3)

    return {
        "beats": np.concatenate(output) if output else np.zeros(0, dtype=np.int64),
        "positions": len(output),
        "c2": registers[REGISTER_DISPERSION_C2] & 0xFFFF,
        "c3": registers[REGISTER_DISPERSION_C3] & 0xFFFF,
        "line_count": line_count,
        "lines": lines,
    }
