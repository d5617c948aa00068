import random
import unittest
from fractions import Fraction

import numpy

from tse_model import (
    QUIET_NAN,
    REASON_BEHIND,
    REASON_DEGENERATE,
    REASON_FACING,
    REASON_NONFINITE,
    REASON_SENT,
    SIGN_BIT,
    fp_add,
    fp_multiply,
    reciprocal,
    reciprocal_iteration,
    reciprocal_seed,
    setup_triangle,
    value_of,
)

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
LARGEST = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000


def vertex(x, y, z, w):
    return (x, y, z, w)


RIGHT_TRIANGLE = (
    vertex(0x00000000, 0x00000000, 0x3E800000, ONE),
    vertex(TWO, 0x00000000, HALF, ONE),
    vertex(0x00000000, TWO, 0x3F400000, ONE),
)

RIGHT_TRIANGLE_PLANES = (
    0xC0000000, 0xC0000000, 0x40800000,
    0x40000000, 0x00000000, 0x00000000,
    0x00000000, 0x40000000, 0x00000000,
    0xBF000000, 0xBF000000, 0x3F800000,
    0x3F000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F000000, 0x00000000,
    0x00000000, 0x00000000, 0x3F800000,
    0x3E000000, 0x3E800000, 0x3E800000,
)


class MultiplyTest(unittest.TestCase):

    def test_exact_products(self):
        self.assertEqual(fp_multiply(0x3FC00000, TWO), 0x40400000)
        self.assertEqual(fp_multiply(0xBFC00000, 0x40400000), 0xC0900000)
        self.assertEqual(fp_multiply(ONE, LARGEST), LARGEST)

    def test_ties_round_to_even(self):
        self.assertEqual(fp_multiply(0x3F800001, 0x3FC00000), 0x3FC00002)
        self.assertEqual(fp_multiply(0x3F800003, 0x3FC00000), 0x3FC00004)
        self.assertEqual(fp_multiply(0x3F800001, 0x3F800001), 0x3F800002)

    def test_flush_boundary(self):
        self.assertEqual(fp_multiply(0x20000000, 0x20000000), SMALLEST_NORMAL)
        self.assertEqual(fp_multiply(0x20000000, 0x1F800000), POSITIVE_ZERO)
        self.assertEqual(fp_multiply(0xA0000000, 0x1F800000), NEGATIVE_ZERO)
        self.assertEqual(fp_multiply(0x3F7FFFFF, SMALLEST_NORMAL), POSITIVE_ZERO)
        self.assertEqual(fp_multiply(0x2034F93B, 0x1FB510AC), SMALLEST_NORMAL)

    def test_flush_before_gradual_underflow(self):
        # an IEEE multiply with subnormals rounds these to 2^-126, and the engine flushes them
        cases = ((0x1FFFFFFF, 0x20000000, POSITIVE_ZERO), (0x9FFFFFFF, 0x20000000, NEGATIVE_ZERO),
                 (0x20000000, 0x9FFFFFFF, NEGATIVE_ZERO), (0x9FFFFFFF, 0xA0000000, POSITIVE_ZERO),
                 (0x1FB504F3, 0x203504F3, POSITIVE_ZERO), (0x9FB504F3, 0x203504F3, NEGATIVE_ZERO))
        for a, b, wanted in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(fp_multiply(a, b), wanted)
                ieee = numpy.array([a], numpy.uint32).view(numpy.float32) * numpy.array([b], numpy.uint32).view(
                    numpy.float32)
                self.assertEqual(int(ieee.view(numpy.uint32)[0]) & ~SIGN_BIT, SMALLEST_NORMAL)

    def test_rounding_onto_smallest_normal(self):
        # significand products below 2^47 at exponent fields adding to 127 lie just under 2^-126
        limit = 1 << 47
        found = {}
        for significand_a in range(0xB504F3, 0xB60000):
            significand_b = -(-(limit - (1 << 23)) // significand_a)
            while significand_a * significand_b < limit:
                below = limit - significand_a * significand_b
                kind = "up" if below <= 1 << 22 else "down"
                if kind not in found:
                    found[kind] = (significand_a, significand_b)
                significand_b += 1
            if len(found) == 2:
                break
        self.assertEqual(set(found), {"up", "down"})
        for kind, (significand_a, significand_b) in found.items():
            a = (63 << 23) | (significand_a - (1 << 23))
            b = (64 << 23) | (significand_b - (1 << 23))
            exact = Fraction(significand_a * significand_b, 1 << 173)
            self.assertLess(exact, Fraction(1, 1 << 126))
            with self.subTest(kind=kind, a=hex(a), b=hex(b)):
                wanted = SMALLEST_NORMAL if kind == "up" else POSITIVE_ZERO
                self.assertEqual(fp_multiply(a, b), wanted)
                self.assertEqual(fp_multiply(a | SIGN_BIT, b), wanted | SIGN_BIT)
        self.assertEqual(fp_multiply(0x1FB50F52, 0x2034FA95), SMALLEST_NORMAL)
        self.assertEqual(fp_multiply(0x1FDA1700, 0x20164000), SMALLEST_NORMAL)
        self.assertEqual(fp_multiply(0x1FDA1700, 0xA0164000), 0x80800000)

    def test_overflow_boundary(self):
        self.assertEqual(fp_multiply(0x5F000000, 0x5F800000), 0x7F000000)
        self.assertEqual(fp_multiply(0x5F800000, 0x5F800000), POSITIVE_INFINITY)
        self.assertEqual(fp_multiply(LARGEST, 0x3F800001), POSITIVE_INFINITY)
        self.assertEqual(fp_multiply(LARGEST, 0xBF800001), NEGATIVE_INFINITY)

    def test_zero_and_subnormal_operands(self):
        self.assertEqual(fp_multiply(0x40400000, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fp_multiply(NEGATIVE_ZERO, NEGATIVE_ZERO), POSITIVE_ZERO)
        self.assertEqual(fp_multiply(0x80000001, ONE), NEGATIVE_ZERO)
        self.assertEqual(fp_multiply(0x007FFFFF, 0x7F000000), POSITIVE_ZERO)

    def test_nan_and_infinity(self):
        self.assertEqual(fp_multiply(0x7F800001, ONE), QUIET_NAN)
        self.assertEqual(fp_multiply(0xFFC00000, ONE), QUIET_NAN)
        self.assertEqual(fp_multiply(POSITIVE_INFINITY, POSITIVE_ZERO), QUIET_NAN)
        self.assertEqual(fp_multiply(NEGATIVE_ZERO, NEGATIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp_multiply(POSITIVE_INFINITY, 0x00000001), QUIET_NAN)
        self.assertEqual(fp_multiply(POSITIVE_INFINITY, 0xC0000000), NEGATIVE_INFINITY)
        self.assertEqual(fp_multiply(NEGATIVE_INFINITY, NEGATIVE_INFINITY), POSITIVE_INFINITY)


class AddTest(unittest.TestCase):

    def test_exact_sums(self):
        self.assertEqual(fp_add(ONE, TWO), 0x40400000)
        self.assertEqual(fp_add(ONE, TWO, subtract=True), 0xBF800000)
        self.assertEqual(fp_add(0x40400000, 0xBF800000), TWO)
        self.assertEqual(fp_add(ONE, 0x007FFFFF), ONE)

    def test_ties_round_to_even(self):
        self.assertEqual(fp_add(ONE, 0x33800000), ONE)
        self.assertEqual(fp_add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(fp_add(ONE, 0x33800001), 0x3F800001)
        self.assertEqual(fp_add(0x4B7FFFFF, HALF), 0x4B800000)

    def test_cancellation(self):
        self.assertEqual(fp_add(0x3F800001, ONE, subtract=True), 0x34000000)
        self.assertEqual(fp_add(0x00800001, SMALLEST_NORMAL, subtract=True), POSITIVE_ZERO)
        self.assertEqual(fp_add(SMALLEST_NORMAL, 0x00800001, subtract=True), NEGATIVE_ZERO)

    def test_flush_after_cancellation(self):
        self.assertEqual(fp_add(0x01000001, 0x81000000), POSITIVE_ZERO)
        self.assertEqual(fp_add(0x01000000, 0x80800001), POSITIVE_ZERO)
        self.assertEqual(fp_add(0x81000000, 0x00800001), NEGATIVE_ZERO)
        self.assertEqual(fp_add(0x01000001, SMALLEST_NORMAL, subtract=True), 0x00800002)

    def test_overflow_boundary(self):
        self.assertEqual(fp_add(LARGEST, 0x73000000), POSITIVE_INFINITY)
        self.assertEqual(fp_add(0x7F7FFFFE, 0x73000000), 0x7F7FFFFE)
        self.assertEqual(fp_add(LARGEST, 0x72FFFFFF), LARGEST)
        self.assertEqual(fp_add(0xFF7FFFFF, 0xFF7FFFFF), NEGATIVE_INFINITY)

    def test_zero_signs(self):
        self.assertEqual(fp_add(POSITIVE_ZERO, NEGATIVE_ZERO), POSITIVE_ZERO)
        self.assertEqual(fp_add(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fp_add(NEGATIVE_ZERO, POSITIVE_ZERO, subtract=True), NEGATIVE_ZERO)
        self.assertEqual(fp_add(POSITIVE_ZERO, POSITIVE_ZERO, subtract=True), POSITIVE_ZERO)
        self.assertEqual(fp_add(ONE, ONE, subtract=True), POSITIVE_ZERO)
        self.assertEqual(fp_add(0xBF800000, ONE), POSITIVE_ZERO)
        self.assertEqual(fp_add(0x80000001, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(fp_add(0x80000001, 0x00000001), POSITIVE_ZERO)
        self.assertEqual(fp_add(NEGATIVE_ZERO, 0xC0000000), 0xC0000000)

    def test_nan_and_infinity(self):
        self.assertEqual(fp_add(0x7FFFFFFF, ONE), QUIET_NAN)
        self.assertEqual(fp_add(ONE, 0xFF800001, subtract=True), QUIET_NAN)
        self.assertEqual(fp_add(POSITIVE_INFINITY, NEGATIVE_INFINITY), QUIET_NAN)
        self.assertEqual(fp_add(POSITIVE_INFINITY, POSITIVE_INFINITY, subtract=True), QUIET_NAN)
        self.assertEqual(fp_add(POSITIVE_INFINITY, NEGATIVE_INFINITY, subtract=True), POSITIVE_INFINITY)
        self.assertEqual(fp_add(LARGEST, NEGATIVE_INFINITY), NEGATIVE_INFINITY)
        self.assertEqual(fp_add(ONE, POSITIVE_INFINITY, subtract=True), NEGATIVE_INFINITY)


class ReciprocalTest(unittest.TestCase):

    def test_seed_table(self):
        self.assertEqual(reciprocal_seed(0), 1016)
        self.assertEqual(reciprocal_seed(32), 679)
        self.assertEqual(reciprocal_seed(63), 514)
        for index in range(64):
            exact = Fraction(1 << 17, 129 + 2 * index)
            self.assertLessEqual(abs(reciprocal_seed(index) - exact), Fraction(1, 2))

    def test_hand_worked(self):
        self.assertEqual(reciprocal(ONE), ONE)
        self.assertEqual(reciprocal(TWO), HALF)
        self.assertEqual(reciprocal(0xC0800000), 0xBE800000)
        self.assertEqual(reciprocal(0x40400000), 0x3EAAAAAB)
        self.assertEqual(reciprocal(0x3FFFFFFF), HALF)
        self.assertEqual(reciprocal(0x3F800720), 0x3F7FF1C1)

    def test_exponent_edges(self):
        self.assertEqual(reciprocal(0x7E800000), SMALLEST_NORMAL)
        self.assertEqual(reciprocal(0x7EC00000), POSITIVE_ZERO)
        self.assertEqual(reciprocal(0xFEC00000), NEGATIVE_ZERO)
        self.assertEqual(reciprocal(0x7F000000), POSITIVE_ZERO)
        self.assertEqual(reciprocal(LARGEST), POSITIVE_ZERO)
        self.assertEqual(reciprocal(SMALLEST_NORMAL), 0x7E800000)
        self.assertEqual(reciprocal(0x00FFFFFF), 0x7E000000)

    def test_underflow_carry(self):
        # for 2^126 the fraction bits of y2 are all ones with the guard set, so rounding carries into exponent 1
        estimate = reciprocal_iteration(0x7E800000)
        self.assertEqual(estimate, 0x0FFFFFFF)
        self.assertEqual(((estimate >> 4) & 0x7FFFFF, (estimate >> 3) & 1), (0x7FFFFF, 1))
        self.assertEqual(reciprocal(0x7E800000), SMALLEST_NORMAL)
        self.assertEqual(reciprocal(0xFE800000), 0x80800000)
        estimate = reciprocal_iteration(0x7E800001)
        self.assertEqual(estimate, 0x0FFFFFDF)
        self.assertEqual((estimate >> 4) & 0x7FFFFF, 0x7FFFFD)
        self.assertEqual(reciprocal(0x7E800001), POSITIVE_ZERO)
        self.assertEqual(reciprocal(0xFE800001), NEGATIVE_ZERO)

    def test_specials(self):
        self.assertEqual(reciprocal(POSITIVE_ZERO), POSITIVE_INFINITY)
        self.assertEqual(reciprocal(NEGATIVE_ZERO), NEGATIVE_INFINITY)
        self.assertEqual(reciprocal(0x807FFFFF), NEGATIVE_INFINITY)
        self.assertEqual(reciprocal(POSITIVE_INFINITY), QUIET_NAN)
        self.assertEqual(reciprocal(NEGATIVE_INFINITY), QUIET_NAN)
        self.assertEqual(reciprocal(0xFFC00001), QUIET_NAN)

    def test_within_one_unit(self):
        generator = random.Random(7)
        for _ in range(2000):
            fraction = generator.getrandbits(23)
            result = reciprocal((127 << 23) | fraction)
            exact = Fraction(1 << 23, (1 << 23) | fraction)
            value = Fraction((1 << 23) | (result & 0x7FFFFF), 1 << 23) * Fraction(2) ** ((result >> 23) - 127)
            self.assertLessEqual(abs(value - exact), Fraction(1, 1 << 24))


class TriangleTest(unittest.TestCase):

    def test_right_triangle_planes(self):
        result = setup_triangle(RIGHT_TRIANGLE, 0, 0)
        self.assertEqual(result.coefficients, RIGHT_TRIANGLE_PLANES)
        self.assertEqual(result.det, 0x40800000)
        self.assertEqual(result.r, 0x3E800000)
        self.assertEqual(result.reason, REASON_SENT)
        self.assertTrue(result.sent)
        self.assertFalse(result.external)

    def test_edge_sign_follows_det(self):
        unit = (vertex(0, 0, HALF, ONE), vertex(0, ONE, HALF, ONE), vertex(ONE, 0, HALF, ONE))
        mirror = (unit[0], unit[2], unit[1])
        third = Fraction(1, 3)
        for vertices, det in ((unit, 0xBF800000), (mirror, ONE)):
            with self.subTest(det=hex(det)):
                result = setup_triangle(vertices)
                self.assertEqual((result.det, result.reason), (det, REASON_SENT))
                values = [Fraction(value_of(c)) for c in result.coefficients]
                for i in range(3):
                    a, b, c = values[3 * i:3 * i + 3]
                    self.assertEqual(a * third + b * third + c, third)
                    pa, pb, pc = values[9 + 3 * i:12 + 3 * i]
                    self.assertEqual(pa * third + pb * third + pc, third)

                # the barycentric planes come from the adjugate before the inversion
                flip = SIGN_BIT if det & SIGN_BIT else 0
                for q in range(9):
                    self.assertEqual(result.coefficients[9 + q], fp_multiply(result.coefficients[q] ^ flip, result.r))
                self.assertEqual(result.coefficients[18:21], (0, 0, ONE))
        self.assertEqual(setup_triangle(unit).coefficients[3], NEGATIVE_ZERO)
        self.assertEqual(setup_triangle(mirror).coefficients[4], POSITIVE_ZERO)

    def test_edge_sign_of_external_triangles(self):
        # every row of the adjugate times p0 + p1 + p2 gives det, so the emitted rows give |det|
        external = (vertex(0, 0, HALF, ONE), vertex(0, TWO, HALF, TWO), vertex(0xC0400000, ONE, HALF, 0xBF800000))
        for vertices in (external, (external[0], external[2], external[1])):
            result = setup_triangle(vertices)
            self.assertEqual(result.reason, REASON_SENT)
            self.assertTrue(result.external)
            total = [sum(Fraction(value_of(v[k])) for v in vertices) for k in (0, 1, 3)]
            values = [Fraction(value_of(c)) for c in result.coefficients[:9]]
            for i in range(3):
                row = values[3 * i:3 * i + 3]
                self.assertEqual(sum(row[k] * total[k] for k in range(3)), abs(Fraction(value_of(result.det))))

    def test_beat_layout(self):
        result = setup_triangle(RIGHT_TRIANGLE, 0, 0)
        self.assertEqual(result.beats[0], 0x40000000_00000000_00000000_00000000_40000000_40800000_C0000000_C0000000)
        self.assertEqual(result.beats[1], 0x00000000_00000000_00000000_3F000000_3F800000_BF000000_BF000000_00000000)
        self.assertEqual(result.beats[2], 0x3E800000_3E800000_3E000000_3F800000_00000000_00000000_00000000_3F000000)

    def test_facing(self):
        clockwise = (RIGHT_TRIANGLE[0], RIGHT_TRIANGLE[2], RIGHT_TRIANGLE[1])
        self.assertEqual(setup_triangle(clockwise).det, 0xC0800000)
        expected = {
            (0, 0): (REASON_SENT, REASON_SENT),
            (1, 0): (REASON_SENT, REASON_FACING),
            (2, 0): (REASON_FACING, REASON_SENT),
            (3, 0): (REASON_FACING, REASON_FACING),
            (0, 1): (REASON_SENT, REASON_SENT),
            (1, 1): (REASON_FACING, REASON_SENT),
            (2, 1): (REASON_SENT, REASON_FACING),
            (3, 1): (REASON_FACING, REASON_FACING),
        }
        for (cull_mode, winding), (counter_clockwise_reason, clockwise_reason) in expected.items():
            with self.subTest(cull_mode=cull_mode, winding=winding):
                self.assertEqual(setup_triangle(RIGHT_TRIANGLE, cull_mode, winding).reason, counter_clockwise_reason)
                self.assertEqual(setup_triangle(clockwise, cull_mode, winding).reason, clockwise_reason)

    def test_behind_the_eye(self):
        for w_values in ((POSITIVE_ZERO,) * 3, (NEGATIVE_ZERO,) * 3, (0x00000001,) * 3,
                         (0xBF800000, NEGATIVE_ZERO, 0x00400000)):
            vertices = tuple(vertex[:3] + (w,) for vertex, w in zip(RIGHT_TRIANGLE, w_values))
            with self.subTest(w=w_values):
                result = setup_triangle(vertices, 0, 0)
                self.assertEqual(result.reason, REASON_BEHIND)
                self.assertFalse(result.sent)

    def test_external(self):
        for w_values in ((ONE, ONE, POSITIVE_ZERO), (ONE, NEGATIVE_ZERO, ONE), (ONE, 0xBF800000, 0xBF800000)):
            vertices = tuple(vertex[:3] + (w,) for vertex, w in zip(RIGHT_TRIANGLE, w_values))
            with self.subTest(w=w_values):
                result = setup_triangle(vertices, 0, 0)
                self.assertEqual(result.reason, REASON_SENT)
                self.assertTrue(result.external)

    def test_degenerate(self):
        collinear = (vertex(0, 0, 0, ONE), vertex(ONE, ONE, 0, ONE), vertex(TWO, TWO, 0, ONE))
        result = setup_triangle(collinear)
        self.assertEqual((result.det, result.reason), (POSITIVE_ZERO, REASON_DEGENERATE))
        repeated = (RIGHT_TRIANGLE[0], RIGHT_TRIANGLE[1], RIGHT_TRIANGLE[1])
        self.assertEqual(setup_triangle(repeated).reason, REASON_DEGENERATE)
        negative = tuple(vertex(NEGATIVE_ZERO, ONE, 0, ONE) for _ in range(3))
        result = setup_triangle(negative)
        self.assertEqual((result.det, result.reason), (NEGATIVE_ZERO, REASON_DEGENERATE))
        subnormal = (vertex(0x00000001, 0, 0, ONE), vertex(0, 0x00000002, 0, ONE), vertex(0, 0, 0, ONE))
        self.assertEqual(setup_triangle(subnormal).reason, REASON_DEGENERATE)

    def test_nonfinite_inputs(self):
        for position in range(12):
            for special in (QUIET_NAN, 0xFF800001, POSITIVE_INFINITY, NEGATIVE_INFINITY):
                words = [component for vertex in RIGHT_TRIANGLE for component in vertex]
                words[position] = special
                vertices = (tuple(words[0:4]), tuple(words[4:8]), tuple(words[8:12]))
                with self.subTest(position=position, special=hex(special)):
                    self.assertEqual(setup_triangle(vertices, 3, 0).reason, REASON_NONFINITE)

    def test_priority(self):
        behind_with_nan = (vertex(QUIET_NAN, 0, 0, 0xBF800000), vertex(ONE, 0, 0, 0xBF800000),
                           vertex(0, ONE, 0, 0xBF800000))
        self.assertEqual(setup_triangle(behind_with_nan).reason, REASON_NONFINITE)
        behind_and_degenerate = tuple(vertex(0, 0, 0, NEGATIVE_ZERO) for _ in range(3))
        self.assertEqual(setup_triangle(behind_and_degenerate).reason, REASON_BEHIND)
        degenerate_with_infinite_edge = (vertex(0x7F000000, 0, 0, ONE), vertex(0, 0, 0, 0x7F000000),
                                         vertex(0, 0, 0, ONE))
        result = setup_triangle(degenerate_with_infinite_edge, 3, 0)
        self.assertEqual(result.coefficients[7], NEGATIVE_INFINITY)
        self.assertEqual(result.reason, REASON_DEGENERATE)

    def test_overflowing_results(self):
        determinant_overflow = (vertex(0x5F800000, 0, 0, ONE), vertex(0, 0x5F800000, 0, ONE), vertex(0, 0, 0, ONE))
        result = setup_triangle(determinant_overflow)
        self.assertEqual((result.det, result.reason), (POSITIVE_INFINITY, REASON_NONFINITE))
        edge_nan = tuple(vertex(x, 0x62800000, 0, 0x62800000) for x in (0, ONE, TWO))
        result = setup_triangle(edge_nan)
        self.assertEqual((result.det, result.reason), (QUIET_NAN, REASON_NONFINITE))
        depth_overflow = (vertex(0x42C80000, 0x42C80000, LARGEST, ONE), vertex(0x42CA0000, 0x42C80000, LARGEST, ONE),
                          vertex(0x42C80000, 0x42CA0000, LARGEST, ONE))
        result = setup_triangle(depth_overflow)
        self.assertEqual(result.det, ONE)
        self.assertEqual(result.coefficients[23], QUIET_NAN)
        self.assertEqual(result.reason, REASON_NONFINITE)

    def test_sum_order(self):
        vertices = (vertex(0, 0x4C000000, ONE, 0x3E800000), vertex(0, 0x4C000000, ONE, 0x3E800001),
                    vertex(ONE, 0, ONE, ONE))
        result = setup_triangle(vertices)
        self.assertEqual((result.det, result.r), (ONE, ONE))
        self.assertEqual(result.coefficients[9:16:3], (0x4C000000, 0xCC000000, ONE))
        self.assertEqual(result.coefficients[18], ONE)
        self.assertEqual(result.coefficients[21], ONE)

    def test_reciprocal_underflow(self):
        vertices = (vertex(0x5F000000, 0, HALF, ONE), vertex(0, 0x5F400000, HALF, ONE), vertex(0, 0, HALF, ONE))
        result = setup_triangle(vertices)
        self.assertEqual(result.det, 0x7EC00000)
        self.assertEqual(result.r, POSITIVE_ZERO)
        self.assertEqual(result.reason, REASON_NONFINITE)
        self.assertFalse(result.sent)

    def test_smallest_reciprocal_sent(self):
        vertices = (vertex(0x5F000000, 0, HALF, ONE), vertex(0, 0x5F000000, HALF, ONE), vertex(0, 0, HALF, ONE))
        result = setup_triangle(vertices)
        self.assertEqual((result.det, result.r), (0x7E800000, SMALLEST_NORMAL))
        self.assertEqual(result.reason, REASON_SENT)
        self.assertEqual(result.coefficients[17], ONE)


class NumpyCrossCheck(unittest.TestCase):

    samples = 20000

    def operands(self, generator, low, high):
        signs = generator.integers(0, 2, self.samples, dtype=numpy.uint32) << 31
        exponents = generator.integers(low, high + 1, self.samples, dtype=numpy.uint32) << 23
        fractions = generator.integers(0, 1 << 23, self.samples, dtype=numpy.uint32)
        return signs | exponents | fractions

    def compare(self, model, reference, a, b, name):
        with numpy.errstate(all="ignore"):
            expected = reference(a.view(numpy.float32), b.view(numpy.float32)).view(numpy.uint32)
        exponent = (expected >> 23) & 0xFF
        normal = exponent >= 2
        self.assertGreater(int(normal.sum()), self.samples // 2)
        for first, second, wanted in zip(a[normal].tolist(), b[normal].tolist(), expected[normal].tolist()):
            got = model(first, second)
            if got != wanted:
                self.fail(f"{name} {first:08x} {second:08x}: model {got:08x}, numpy {wanted:08x}")

    def test_multiply(self):
        generator = numpy.random.default_rng(11)
        a = self.operands(generator, 1, 254)
        b = self.operands(generator, 1, 254)
        self.compare(fp_multiply, numpy.multiply, a, b, "multiply")
        a = self.operands(generator, 64, 190)
        b = self.operands(generator, 64, 190)
        self.compare(fp_multiply, numpy.multiply, a, b, "multiply")

    def test_add(self):
        generator = numpy.random.default_rng(12)
        a = self.operands(generator, 1, 254)
        b = self.operands(generator, 1, 254)
        self.compare(fp_add, numpy.add, a, b, "add")
        a = self.operands(generator, 100, 130)
        b = a ^ generator.integers(0, 1 << 12, self.samples, dtype=numpy.uint32)
        self.compare(fp_add, numpy.add, a, b, "add")
        self.compare(lambda p, q: fp_add(p, q, subtract=True), numpy.subtract, a, b, "subtract")


if __name__ == "__main__":
    unittest.main()
