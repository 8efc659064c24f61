# ============================================================================
# solver.py : integer coefficient solver, as the solver RTL computes it
# ============================================================================

from .fixed import magnitude_bits, round_shift, saturate
from .params import COEF_MAX, COEF_MIN, LOG2_BINS_FULL

MANTISSA_BITS   = 17
MANTISSA_MIN    = 1 << (MANTISSA_BITS - 1)
RECIPROCAL_MAX  = (1 << MANTISSA_BITS) - 1
SEED_INDEX_BITS = 5
ITERATIONS      = 2
ERROR_SHIFT     = 11
PRODUCT_SHIFT   = 18
ZERO_SHIFT      = 35
WINDOW_HALF     = 2
WINDOW_BINS     = 2 * WINDOW_HALF + 1
STEP_SHIFT      = 10
WEIGHT_SHIFT    = 16

# Point refusal: QQ >>> 16 at full size against MIN_POWER times M, the
# frames accumulated per point
POWER_SHIFT       = 16
MIN_POWER_DEFAULT = 8
BELOW_POWER       = 1
OFF_BIN           = 2


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def _seed(index):
    # midpoint of the mantissa interval the index selects
    middle = MANTISSA_MIN + (index << (MANTISSA_BITS - 1 - SEED_INDEX_BITS)) \
        + (1 << (MANTISSA_BITS - 2 - SEED_INDEX_BITS))
    return ((1 << 34) // middle + 1) >> 1


SEED_TABLE = tuple(_seed(i) for i in range(1 << SEED_INDEX_BITS))


def reciprocal(mantissa):
    """r ~ 2^33 / d for d in [2^16, 2^17), r at most 2^17 - 1 (18-bit signed)."""
    if not MANTISSA_MIN <= mantissa < 2 * MANTISSA_MIN:
        raise ValueError(f"mantissa {mantissa} not normalized")
    index = (mantissa >> (MANTISSA_BITS - 1 - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    r = SEED_TABLE[index]
    for _ in range(ITERATIONS):
        # first multiplier: d r; second: r times the error 1 - d r
        product = mantissa * r
        error = round_shift((1 << 33) - product, ERROR_SHIFT)
        r = min(r + round_shift(r * error, 33 - ERROR_SHIFT), RECIPROCAL_MAX)
    return r


# ----------------------------------------------------------------------------
# Block floating point
# ----------------------------------------------------------------------------

def normalize_unsigned(value):
    """Positive value as d * 2^shift with d in [2^16, 2^17), truncating."""
    if value <= 0:
        raise ValueError("denominator must be positive")
    shift = value.bit_length() - MANTISSA_BITS
    return (value >> shift if shift >= 0 else value << -shift), shift


def normalize_pair(re, im):
    """Shared exponent: re, im as 18-bit signed mantissas times 2^shift, truncating."""
    shift = max(magnitude_bits(re), magnitude_bits(im)) - MANTISSA_BITS
    if shift >= 0:
        return re >> shift, im >> shift, shift
    return re << -shift, im << -shift, shift


def scale_product(product, shift):
    """Product times 2^-shift, rounded half up, saturated to 17 bits."""
    if shift >= ZERO_SHIFT:
        return 0
    if shift <= 0:
        value = product << -shift
    else:
        value = round_shift(product, shift)
    return saturate(value, COEF_MIN, COEF_MAX)


# ----------------------------------------------------------------------------
# Point
# ----------------------------------------------------------------------------

def window_start(expected_bin, bins):
    return min(max(expected_bin - WINDOW_HALF, 0), bins - WINDOW_BINS)


def peak_pick(qq_window):
    """Offset of the largest QQ in the window, the lowest bin on a tie."""
    best = 0
    for offset, value in enumerate(qq_window):
        if value > qq_window[best]:
            best = offset
    return best


def opposite_coefficient(qq, iq_re, iq_im):
    """c = -<I Q*> / <|Q|^2> at scale 2^15, 17-bit signed; qq must be positive."""
    d, shift_d = normalize_unsigned(qq)
    n_re, n_im, shift_n = normalize_pair(iq_re, iq_im)
    r = reciprocal(d)
    # c * 2^15 = -n r 2^(shift_n - shift_d - 18)
    shift = PRODUCT_SHIFT + shift_d - shift_n
    return scale_product(-(n_re * r), shift), scale_product(-(n_im * r), shift)


class Point:
    __slots__ = ("bin", "re", "im", "valid", "reason")

    def __init__(self, bin_index, re, im, valid, reason=0):
        self.bin, self.re, self.im, self.valid, self.reason = bin_index, re, im, valid, reason

    def word(self):
        """72-bit point store word: valid, bin, re, im from bit 44 down."""
        return (int(self.valid) << 44) | (self.bin << 34) | ((self.re & 0x1FFFF) << 17) | (self.im & 0x1FFFF)

    @classmethod
    def from_word(cls, word):
        def signed17(value):
            value &= 0x1FFFF
            return value - (1 << 17) if value >> 16 else value
        return cls((word >> 34) & 0x3FF, signed17(word >> 17), signed17(word), bool((word >> 44) & 1))

    def __repr__(self):
        return f"Point(bin={self.bin}, re={self.re}, im={self.im}, valid={self.valid}, reason={self.reason})"


def store_address(pol, sideband, index):
    """Point store address: polarization, coefficient sideband, point index."""
    return (pol << 8) | (sideband << 7) | index


def power_shift(log2_bins):
    """A bin-centred tone's power in its bin goes with B^2, so the shift drops by 2 per halving of B."""
    return POWER_SHIFT - 2 * (LOG2_BINS_FULL - log2_bins)


def refusal(qq, bin_index, expected_bin, log2_bins, min_power, frames):
    """Reason code of a refused point, 0 when the point is taken.

    BELOW_POWER: QQ of the peak is not positive or QQ >>> power_shift is below
    min_power * frames. OFF_BIN: the peak is not at the tone table's expected bin.
    """
    reason = 0
    if not (qq > 0 and qq >> power_shift(log2_bins) >= min_power * frames):
        reason |= BELOW_POWER
    if bin_index != expected_bin:
        reason |= OFF_BIN
    return reason


def solve_point(window, start, expected_bin, log2_bins, frames, min_power=MIN_POWER_DEFAULT):
    """One measured point from a window of calibration sums over `frames` frames.

    window: sequence of (II, QQ, IQ re, IQ im) for bins start, start + 1, ...
    A refused point is not divided: it keeps a zero coefficient, its valid
    bit is low and its reason code says why.
    """
    offset = peak_pick([words[1] for words in window])
    _, qq, iq_re, iq_im = window[offset]
    bin_index = start + offset
    reason = refusal(qq, bin_index, expected_bin, log2_bins, min_power, frames)
    if reason:
        return Point(bin_index, 0, 0, False, reason)
    re, im = opposite_coefficient(qq, iq_re, iq_im)
    return Point(bin_index, re, im, True)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def segment_step(length):
    """2^26 / length for a segment of `length` bins, from the same reciprocal unit.

    length = d 2^(bits - 17), so 2^26 / length = r 2^(10 - bits), an exact shift.
    """
    if not 1 <= length < 1 << STEP_SHIFT:
        raise ValueError("segment length out of range")
    bits = length.bit_length()
    return reciprocal(length << (MANTISSA_BITS - bits)) << (STEP_SHIFT - bits)


def interpolate(points, bins):
    """Coefficients of every bin from points in ascending bin order.

    Bins up to the first point take its coefficient and bins from the last
    point on take the last one's. A bin at distance u past point i, inside a
    segment of length L, gets the weight w = (u * step(L) + 2^9) >>> 10 (the
    product is kept as a running sum, so no multiplier is needed for it) and
    C = C_i + ((C_i+1 - C_i) * w + 2^15) >>> 16, saturated to 17 bits.
    """
    if not points:
        raise ValueError("no points")
    for lower, upper in zip(points, points[1:]):
        if upper.bin <= lower.bin:
            raise ValueError("point bins must increase strictly")
    re = [0] * bins
    im = [0] * bins
    segment = 0
    step = 0
    total = 0
    for b in range(bins):
        while segment + 1 < len(points) and b >= points[segment + 1].bin:
            segment += 1
        lower = points[segment]
        if b <= lower.bin or segment + 1 == len(points):
            re[b], im[b] = lower.re, lower.im
            total = 0
            continue
        upper = points[segment + 1]
        if b == lower.bin + 1:
            step = segment_step(upper.bin - lower.bin)
        total += step
        weight = round_shift(total, STEP_SHIFT)
        re[b] = saturate(lower.re + round_shift((upper.re - lower.re) * weight, WEIGHT_SHIFT), COEF_MIN, COEF_MAX)
        im[b] = saturate(lower.im + round_shift((upper.im - lower.im) * weight, WEIGHT_SHIFT), COEF_MIN, COEF_MAX)
    return re, im

