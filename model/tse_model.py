import dataclasses
import struct

QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
WORD_MASK = 0xFFFFFFFF

REASON_SENT = 0
REASON_NONFINITE = 1
REASON_BEHIND = 2
REASON_DEGENERATE = 3
REASON_FACING = 4


# field access

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 255 and fraction_of(bits) != 0


def is_infinite(bits):
    return exponent_of(bits) == 255 and fraction_of(bits) == 0


def reads_as_zero(bits):
    return exponent_of(bits) == 0


def is_positive(bits):
    return sign_of(bits) == 0 and exponent_of(bits) != 0


def signed_zero(sign):
    return sign << 31


def signed_infinity(sign):
    return (sign << 31) | 0x7F800000


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits & WORD_MASK))[0]


def significand_and_exponent(bits):
    return (1 << 23) | fraction_of(bits), exponent_of(bits) - 150


# rounding and packing

def round_to_binary32(sign, significand, exponent):
    excess = significand.bit_length() - 24
    if excess > 0:
        kept = significand >> excess
        remainder = significand - (kept << excess)
        half = 1 << (excess - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            excess += 1
    else:
        kept = significand << -excess
    biased = exponent + excess + 150
    if biased <= 0:
        return signed_zero(sign)
    if biased >= 255:
        return signed_infinity(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# multiply and add

def fp_multiply(a, b):
    a &= WORD_MASK
    b &= WORD_MASK
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinite(a) or is_infinite(b):
        if reads_as_zero(a) or reads_as_zero(b):
            return QUIET_NAN
        return signed_infinity(sign)
    if reads_as_zero(a) or reads_as_zero(b):
        return signed_zero(sign)
    significand_a, exponent_a = significand_and_exponent(a)
    significand_b, exponent_b = significand_and_exponent(b)
    return round_to_binary32(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp_add(a, b, subtract=False):
    a &= WORD_MASK
    b &= WORD_MASK
    if subtract:
        b ^= SIGN_BIT
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinite(a) and is_infinite(b):
        if sign_of(a) != sign_of(b):
            return QUIET_NAN
        return signed_infinity(sign_of(a))
    if is_infinite(a):
        return signed_infinity(sign_of(a))
    if is_infinite(b):
        return signed_infinity(sign_of(b))
    if reads_as_zero(a) and reads_as_zero(b):
        return signed_zero(sign_of(a) & sign_of(b))

    terms = [(sign_of(v),) + significand_and_exponent(v) for v in (a, b) if not reads_as_zero(v)]
    lowest = min(exponent for _, _, exponent in terms)
    total = 0
    for sign, significand, exponent in terms:
        aligned = significand << (exponent - lowest)
        total += -aligned if sign else aligned
    if total == 0:
        return signed_zero(0)
    return round_to_binary32(int(total < 0), abs(total), lowest)


def fp_subtract(a, b):
    return fp_add(a, b, subtract=True)


# reciprocal

def reciprocal_seed(index):
    return ((1 << 18) // (129 + 2 * index) + 1) >> 1


def reciprocal_iteration(divisor):
    significand = (1 << 23) | fraction_of(divisor)
    estimate = reciprocal_seed(fraction_of(divisor) >> 17) << 18
    for _ in range(2):
        product = (significand * estimate) >> 23
        error = (1 << 29) - product
        estimate = (estimate * error) >> 28
    return estimate


def reciprocal(divisor):
    divisor &= WORD_MASK
    sign = sign_of(divisor)
    exponent = exponent_of(divisor)
    if exponent == 255:
        return QUIET_NAN
    if exponent == 0:
        return signed_infinity(sign)

    estimate = reciprocal_iteration(divisor)
    if (estimate >> 27) & 1:
        fraction = (estimate >> 4) & 0x7FFFFF
        guard = (estimate >> 3) & 1
        sticky = int(estimate & 0x7 != 0)
        biased = 253 - exponent
    else:
        fraction = (estimate >> 3) & 0x7FFFFF
        guard = (estimate >> 2) & 1
        sticky = int(estimate & 0x3 != 0)
        biased = 252 - exponent

    if guard and (sticky or fraction & 1):
        fraction += 1
        if fraction >> 23:
            fraction = 0
            biased += 1
    if biased <= 0:
        return signed_zero(sign)
    return (sign << 31) | (biased << 23) | fraction


# triangle setup

@dataclasses.dataclass(frozen=True)
class SetupResult:
    coefficients: tuple
    det: int
    r: int
    beats: tuple
    sent: bool
    external: bool
    reason: int


def facing_culled(det, cull_mode, winding):
    front = (sign_of(det) == 0) != bool(winding & 1)
    if cull_mode & 1 and not front:
        return True
    if cull_mode & 2 and front:
        return True
    return False


def compute_planes(vertices):
    x = [vertex[0] & WORD_MASK for vertex in vertices]
    y = [vertex[1] & WORD_MASK for vertex in vertices]
    z = [vertex[2] & WORD_MASK for vertex in vertices]
    w = [vertex[3] & WORD_MASK for vertex in vertices]
    multiply = fp_multiply

    # adjugate rows
    edges = []
    for i in range(3):
        j = (i + 1) % 3
        k = (i + 2) % 3
        edges.append(fp_subtract(multiply(y[j], w[k]), multiply(w[j], y[k])))
        edges.append(fp_subtract(multiply(w[j], x[k]), multiply(x[j], w[k])))
        edges.append(fp_subtract(multiply(x[j], y[k]), multiply(y[j], x[k])))

    det = fp_add(fp_add(multiply(x[0], edges[0]), multiply(x[1], edges[3])), multiply(x[2], edges[6]))
    r = reciprocal(det)

    # barycentric, 1/w and z/w planes
    barycentric = [multiply(edge, r) for edge in edges]
    w_plane = []
    z_plane = []
    for column in range(3):
        p = barycentric[column::3]
        w_plane.append(fp_add(fp_add(p[0], p[1]), p[2]))
        z_plane.append(fp_add(fp_add(multiply(z[0], p[0]), multiply(z[1], p[1])), multiply(z[2], p[2])))

    # edge planes leave positive inside for either winding
    if sign_of(det):
        edges = [edge ^ SIGN_BIT for edge in edges]

    return tuple(edges + barycentric + w_plane + z_plane), det, r


def classify(vertices, coefficients, det, r, cull_mode, winding):
    components = [component & WORD_MASK for vertex in vertices for component in vertex]
    positive = [is_positive(vertex[3] & WORD_MASK) for vertex in vertices]
    if any(exponent_of(component) == 255 for component in components):
        return REASON_NONFINITE
    if not any(positive):
        return REASON_BEHIND
    if exponent_of(det) == 0:
        return REASON_DEGENERATE
    if exponent_of(det) == 255 or any(exponent_of(c) == 255 for c in coefficients):
        return REASON_NONFINITE
    if r & ~SIGN_BIT & WORD_MASK == 0:
        return REASON_NONFINITE
    if facing_culled(det, cull_mode, winding):
        return REASON_FACING
    return REASON_SENT


def pack_beats(coefficients):
    beats = []
    for beat in range(3):
        word = 0
        for q in range(8):
            word |= coefficients[8 * beat + q] << (32 * q)
        beats.append(word)
    return tuple(beats)


def setup_triangle(vertices, cull_mode=0, winding=0):
    if len(vertices) != 3 or any(len(vertex) != 4 for vertex in vertices):
        raise ValueError("expected three (x, y, z, w) vertices")
    coefficients, det, r = compute_planes(vertices)
    reason = classify(vertices, coefficients, det, r, cull_mode, winding)
    positive = [is_positive(vertex[3] & WORD_MASK) for vertex in vertices]
    return SetupResult(
        coefficients=coefficients,
        det=det,
        r=r,
        beats=pack_beats(coefficients),
        sent=reason == REASON_SENT,
        external=any(positive) and not all(positive),
        reason=reason,
    )
