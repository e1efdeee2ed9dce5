"""Generates the committed test cases in tests/cases/ from the reference model."""

import argparse
import random
import sys
from pathlib import Path

import dslash_model as model
from dslash_model import (
    APB_WRITE, GEOMETRY_OFFSET, LINK, LINK_BEATS, LINK_ELEMENTS, LINK_SCALE_OFFSET, LINKS, RESULT,
    RHS_COUNT, SITE, SWEEP, VECTOR,
)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

DEFAULT_GEOMETRY = (2, 2, 2, 2)


def scale_register(fat, long):
    return (fat & 0xFF) | ((long & 0xFF) << 8)


def random_mantissas(rng, low=model.MANTISSA_MIN, high=model.MANTISSA_MAX):
    return [rng.randint(low, high) for _ in range(6)]


def random_elements(rng, count=9):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]


def zero_link_set():
    return [(0, 0)] * LINK_ELEMENTS


def random_link_set(rng):
    return random_elements(rng, LINK_ELEMENTS)


def set_link(elements, link, matrix):
    for i in range(3):
        for j in range(3):
            elements[model.element_index(link, i, j)] = matrix[i][j]


def exponent_before_limits(sums, ref):
    magnitude = max(x if x >= 0 else ~x for x in sums)
    return ref - 25 + magnitude.bit_length() - 15


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.tile = model.DslashTile()
        self.lines = []
        self.geometry = DEFAULT_GEOMETRY

    def record(self, kind, addr, data):
        self.lines.append(model.format_record(kind, addr, data))

    def beat(self, kind, addr, data):
        self.record(kind, addr, data)
        for result in self.tile.fill(kind, addr, data):
            self.record(RESULT, (result.rhs << 8) | result.site, result.data)

    def apb(self, offset, data):
        self.tile.apb_write(offset, data)
        self.record(APB_WRITE, offset, data)

    def sweep(self, geometry=None, scales=None):
        if geometry is not None:
            self.apb(GEOMETRY_OFFSET, model.geometry_register(geometry))
            self.geometry = geometry
        if scales is not None:
            self.apb(LINK_SCALE_OFFSET, scale_register(*scales))
        self.beat(SWEEP, 0, 0)

    def vector(self, site, rhs, mantissas, exponent, unused=0):
        word = model.pack_vector(mantissas, exponent) | (unused << 104)
        self.beat(VECTOR, (rhs << 8) | site, word)

    def link_beat(self, elements, beat, unused=0):
        data = model.pack_link_beat(elements[4 * beat:4 * beat + 4])
        self.beat(LINK, (unused << 6) | beat, data)

    def link_set(self, elements):
        for beat in range(LINK_BEATS):
            self.link_beat(elements, beat)

    def site(self, site, elements):
        self.link_set(elements)
        self.beat(SITE, site, 0)

    def neighbors(self, site):
        return model.neighbor_addresses(site, self.geometry)

    def distinct_neighbors(self, site):
        return sorted(set(self.neighbors(site)))

    def load_neighbors(self, site, vector_of):
        """Write every distinct neighbor of a site for all twelve RHS; vector_of gives (mantissas, exponent)."""
        for neighbor in self.distinct_neighbors(site):
            for rhs in range(RHS_COUNT):
                mantissas, exponent = vector_of(neighbor, rhs)
                self.vector(neighbor, rhs, mantissas, exponent)

    def trace_of(self, site):
        return [value for traced_site, _, value in self.tile.trace if traced_site == site]

    def write(self, directory):
        path = Path(directory) / f"{self.name}.txt"
        path.write_text("\n".join(self.lines) + "\n")


# random_small

def random_small():
    case = Case("random_small", 1)
    rng = case.rng
    sites = [0x00, 0x5A, 0xA7, 0xFF]

    case.sweep(scales=(0, -4))

    # a site command before any link set is discarded
    case.beat(SITE, 0x300 | sites[0], 0)

    for site in sites:
        for neighbor in case.distinct_neighbors(site):
            for rhs in range(RHS_COUNT):
                case.vector(neighbor, rhs, random_mantissas(rng), rng.randint(-6, 6), rng.getrandbits(24))

    # rhs 12 to 15 would land in the banks of rhs 0 to 3 if it were not discarded
    for rhs in range(12, 16):
        case.vector(case.neighbors(sites[0])[rhs % 4], rhs, random_mantissas(rng), 9)

    link_sets = [random_link_set(rng) for _ in sites]
    case.link_set(link_sets[0])
    case.link_set(link_sets[1])
    case.beat(SITE, sites[0], 0)
    case.beat(SITE, sites[1], 0)

    for neighbor in case.distinct_neighbors(sites[2])[:3]:
        case.vector(neighbor, 5, random_mantissas(rng), 6)

    # partial link set, a discarded site, out-of-range beats and ignored address bits
    for beat in range(10):
        case.link_beat(link_sets[2], beat, rng.getrandbits(6))
    case.beat(SITE, sites[2], 0)
    case.beat(LINK, 36, model.pack_link_beat(random_elements(rng, 4)))
    case.beat(LINK, 0xFFF, model.pack_link_beat(random_elements(rng, 4)))
    for beat in range(10, LINK_BEATS):
        case.link_beat(link_sets[2], beat, rng.getrandbits(6))
    case.beat(SITE, 0xF00 | sites[2], 0)

    case.link_set(link_sets[3])
    case.beat(SITE, sites[3], 0)

    # written after the last site was accepted, so no result may change
    case.vector(case.neighbors(sites[3])[0], 0, random_mantissas(rng), 7)

    assert case.tile.bad_beat and case.tile.sites_done == len(sites)
    return case


# rounding

def rounding_vector(target, small, in_imaginary):
    """psi_0 and psi_1 give 32767 * psi_0 + psi_1 = target in one part of component 0."""
    high, low = divmod(target, 32767)
    mantissas = [0] * 6
    part = 1 if in_imaginary else 0
    mantissas[part] = high
    mantissas[2 + part] = low
    mantissas[1 - part] = small[0]
    mantissas[3 - part] = small[1]
    mantissas[4] = small[2]
    mantissas[5] = small[3]
    return mantissas


# effective matrix applied to psi: c0 = 32767 psi_0 + psi_1, c1 = 3 psi_2, c2 = 5i psi_2
ROUNDING_MATRIX = [
    [(32767, 0), (1, 0), (0, 0)],
    [(0, 0), (0, 0), (3, 0)],
    [(0, 0), (0, 0), (0, 5)],
]


def adjoint_negated(matrix):
    return [[(-matrix[j][i][0], matrix[j][i][1]) for j in range(3)] for i in range(3)]


def constructed_site(case, site, targets, exponents, backward, in_imaginary):
    """One site whose sums in one part of c0 equal the targets, through the fat x link of one direction.

    The long links are zero and their scale sits 10 above the fat scale, so every fat term is shifted by
    exactly 10 and each sum is the plain integer product sum.
    """
    rng = case.rng
    neighbors = case.neighbors(site)
    source = neighbors[2] if backward else neighbors[0]
    vectors = {}
    for rhs, target in enumerate(targets):
        limit = max(1, abs(target) // 65536)
        small = [rng.randint(-limit, limit) for _ in range(2)] + [rng.randint(-200, 200) for _ in range(2)]
        vectors[rhs] = rounding_vector(target, small, in_imaginary)

    def vector_of(neighbor, rhs):
        if neighbor == source:
            return vectors[rhs], exponents[rhs]
        return [0] * 6, exponents[rhs]

    case.load_neighbors(site, vector_of)

    elements = zero_link_set()
    if backward:
        set_link(elements, 2, adjoint_negated(ROUNDING_MATRIX))
    else:
        set_link(elements, 0, ROUNDING_MATRIX)
    case.site(site, elements)

    part = 1 if in_imaginary else 0
    for value, target in zip(case.trace_of(site), targets):
        assert value.sums[part] == target, (site, value.sums, target)


def rounding():
    case = Case("rounding", 2)
    case.sweep(scales=(0, 10))

    forward_targets = [
        0x7FFF8, 0x7FFFF, 0xFFFF, 0x1FFFF, 0x7FFF7, 0x7FFE8,
        0xFFFE, 0x7FFF, -0x7FFF8, -0x80000, -0x80001, -0x10000,
    ]
    constructed_site(case, 0x15, forward_targets, [0] * RHS_COUNT, backward=False, in_imaginary=False)

    backward_targets = [
        0x7FFF8, 0x7FFFF, 0xFFFF, 0x1FFFF, 0x1FFFE, 0x3FFFC0,
        0x1FFFF800, 0x3FFFFF, -0x7FFF9, -0x80008, 0x7FFFC, 0x10000,
    ]
    exponents = [0, 0, 0, 0, 3, -7, 12, 0, 1, -1, 0, 0]
    constructed_site(case, 0xAA, backward_targets, exponents, backward=True, in_imaginary=True)

    carries = sum(
        1 for value in case.tile.trace
        if exponent_before_limits(value[2].sums, value[2].ref) < value[2].exponent
    )
    assert carries >= 10, carries
    return case


# exponent_limits

def uniform_exponent_site(case, site, elements, mantissas_of, target_exponents, scales):
    """Random site where RHS r uses one exponent for all its neighbors, chosen to give a result exponent.

    With one exponent per RHS the shifts, and so the sums, do not depend on that exponent, and the
    exponent before the limits moves one for one with it.
    """
    neighbors = case.neighbors(site)
    exponents = []
    for rhs, target in enumerate(target_exponents):
        vectors = [(mantissas_of(n, rhs), 0) for n in neighbors]
        value = model.site_value(vectors, elements, scales)
        exponent = target - exponent_before_limits(value.sums, value.ref)
        exponents.append(max(model.EXPONENT_MIN, min(model.EXPONENT_MAX, exponent)))

    case.load_neighbors(site, lambda n, rhs: (mantissas_of(n, rhs), exponents[rhs]))
    case.site(site, elements)
    return [exponent_before_limits(v.sums, v.ref) for v in case.trace_of(site)]


def exponent_limits():
    case = Case("exponent_limits", 3)
    rng = case.rng

    def random_vectors(zero_rhs):
        table = {}

        def mantissas_of(neighbor, rhs):
            if rhs == zero_rhs:
                return [0] * 6
            return table.setdefault((neighbor, rhs), random_mantissas(rng))
        return mantissas_of

    # overflow
    scales = (60, 70)
    case.sweep(scales=scales)
    targets = [100, 125, 126, 127, 128, 129, 135, 160, 190, 127, 128, 250]
    reached = uniform_exponent_site(case, 0x00, random_link_set(rng), random_vectors(11), targets, scales)
    assert reached[:11] == targets[:11] and reached[11] > 127, reached

    carry_exponents = [77, 78, 78, 79, 79, 76, 77, 78, 127, 0, -50, 50]
    carry_targets = [
        0x7FFF8, 0x7FFF8, 0x7FFF7, 0x7FFF7, -0x80000, 0x7FFFF,
        -0x7FFF8, 0xFFFF, 0x7FFF8, 0x7FFF8, 0x7FFF8, 0x1FFFF,
    ]
    constructed_site(case, 0xAA, carry_targets, carry_exponents, backward=False, in_imaginary=False)

    # underflow
    scales = (-100, -90)
    case.sweep(scales=scales)
    targets = [-100, -126, -127, -128, -129, -130, -131, -140, -150, -160, -200, -300]
    reached = uniform_exponent_site(case, 0x55, random_link_set(rng), random_vectors(11), targets, scales)
    assert reached[:11] == targets[:11] and reached[11] < -200, reached

    constructed_site(
        case, 0xFF, [0x7FFF8, 0x7FFF8, 0x50008, 0x50008, 0x7FFFF, -0x80000, 0x1FFFF, 0x7FFF, 1, -1, 0x7FFF8, 0],
        [-16, -17, -17, -18, -20, -30, -40, -10, -60, -128, -77, -128],
        backward=True, in_imaginary=False,
    )

    # reference at both ends of its range
    case.sweep(scales=(127, 127))
    uniform_exponent_site(
        case, 0x33, random_link_set(rng), random_vectors(5),
        [400] * 6 + [-400] * 6, (127, 127),
    )
    assert max(v.ref for v in case.trace_of(0x33)) == 254

    case.sweep(scales=(-128, -128))
    uniform_exponent_site(
        case, 0xCC, random_link_set(rng), random_vectors(5),
        [-400] * 6 + [400] * 6, (-128, -128),
    )
    assert min(v.ref for v in case.trace_of(0xCC)) == -256

    exponents = [v.exponent for _, _, v in case.tile.trace]
    assert exponents.count(127) >= 10 and exponents.count(-128) >= 10
    return case


# conjugate_min

def conjugate_min():
    case = Case("conjugate_min", 4)
    rng = case.rng
    case.sweep()

    def backward_minimum(elements, both_parts=False):
        for link in range(LINKS):
            if link % 4 >= 2:
                for index in range(9 * link, 9 * link + 9):
                    re = -32768 if both_parts else elements[index][0]
                    elements[index] = (re, -32768)

    def vectors(extreme_rhs):
        table = {}

        def vector_of(neighbor, rhs):
            if rhs in extreme_rhs:
                return [-32768] * 6, 0
            return table.setdefault((neighbor, rhs), (random_mantissas(rng), rng.randint(-1, 1)))
        return vector_of

    # backward links only
    elements = zero_link_set()
    for link in range(LINKS):
        if link % 4 >= 2:
            elements[9 * link:9 * link + 9] = random_elements(rng)
    backward_minimum(elements)
    case.load_neighbors(0x12, vectors({0, 1}))
    case.site(0x12, elements)

    # every link, random forward
    elements = random_link_set(rng)
    backward_minimum(elements)
    case.load_neighbors(0x9D, vectors({5}))
    case.site(0x9D, elements)

    # largest products on every link
    elements = [(-32768, -32768)] * LINK_ELEMENTS
    backward_minimum(elements, both_parts=True)
    case.load_neighbors(0xE6, vectors(set(range(0, RHS_COUNT, 2))))
    case.site(0xE6, elements)
    return case


# geometry

def geometry():
    case = Case("geometry", 5)
    rng = case.rng

    def random_vector(neighbor, rhs):
        return random_mantissas(rng), rng.randint(-3, 3)

    phases = [
        ((3, 1, 2, 2), (-2, -5), [0xFF, 0x00, 0x8E]),
        ((2, 2, 1, 0), (3, 1), [0xE0, 0x3F, 0x9A]),
        ((8, 0, 0, 0), (0, 0), [0xFE]),
        ((0, 0, 0, 0), (-1, 2), [0x77]),
    ]
    for number, (extents_log2, scales, sites) in enumerate(phases):
        case.sweep(geometry=extents_log2, scales=scales)

        # refused because the extents sum above 8, so nothing changes
        if number == 0:
            case.apb(GEOMETRY_OFFSET, 0x3333)
            case.beat(SWEEP, 0, 0)

        for site in sites:
            case.load_neighbors(site, random_vector)
            case.site(site, random_link_set(rng))

    assert case.tile.active_geometry == 0
    return case


# stale_window

def stale_window():
    case = Case("stale_window", 6)
    rng = case.rng
    case.sweep()

    def stale(neighbor, rhs):
        return random_mantissas(rng), 20

    first, second, third = 0x46, 0x47, 0xC9
    for site in (first, second, third):
        case.load_neighbors(site, stale)
    case.site(first, random_link_set(rng))

    case.sweep()
    rewritten = case.neighbors(second)[4]
    case.vector(rewritten, 3, random_mantissas(rng), 5)
    case.site(second, random_link_set(rng))
    case.site(third, random_link_set(rng))

    assert all(value.ref == 20 for value in case.trace_of(second))
    return case


# point_source

def point_source():
    case = Case("point_source", 7)
    rng = case.rng
    case.sweep()

    def small(neighbor, rhs):
        return random_mantissas(rng, -64, 64), 0

    first, later = 0x21, 0x62
    source = case.neighbors(first)[0]
    assert source in case.neighbors(later)

    case.load_neighbors(first, small)
    case.vector(source, 0, random_mantissas(rng), 45)
    case.site(first, random_link_set(rng))

    case.vector(source, 0, random_mantissas(rng, -64, 64), 0)
    case.load_neighbors(later, small)
    case.site(later, random_link_set(rng))
    case.site(first, random_link_set(rng))

    values = case.trace_of(later)
    assert all(value.ref == 0 for value in values)
    assert all(any(value.mantissas) for value in values)
    return case


# field_ends

def field_ends():
    case = Case("field_ends", 8)
    rng = case.rng

    def random_vector(neighbor, rhs):
        return random_mantissas(rng), rng.randint(-3, 3)

    # every field ends at bit 5 and at bit 7 in some phase, and kx + ky + kz
    # + kt stays below 8 in most, so the address bits above must be kept
    phases = [
        ((1, 4, 0, 0), 0xE5),
        ((6, 1, 0, 0), 0xB6),
        ((5, 0, 2, 0), 0x9F),
        ((4, 1, 0, 2), 0xDA),
        ((7, 0, 1, 0), 0x81),
        ((0, 8, 0, 0), 0x3C),
        ((0, 4, 0, 4), 0x6B),
        ((0, 0, 8, 0), 0xF0),
    ]
    scales = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in phases]
    scales[0] = (-128, 127)
    scales[1] = (127, -128)

    case.sweep(geometry=phases[0][0], scales=scales[0])
    for number, (extents_log2, site) in enumerate(phases):
        case.load_neighbors(site, random_vector)

        # the next configuration lands before the site's link set and applies
        # only from the sweep after the site. it is written behind the vector
        # beats, which cannot all pass the fill port before the last sweep has
        # taken effect, so that sweep cannot load it.
        if number + 1 < len(phases):
            case.apb(GEOMETRY_OFFSET, model.geometry_register(phases[number + 1][0]))
            case.apb(LINK_SCALE_OFFSET, scale_register(*scales[number + 1]))

        case.site(site, random_link_set(rng))
        if number + 1 < len(phases):
            case.beat(SWEEP, 0, 0)
            case.geometry = phases[number + 1][0]

    assert case.tile.active_geometry == model.geometry_register(phases[-1][0])
    return case


# renormalization

# fat forward links of the four dimensions, each a real diagonal matrix, so a
# part of component i sums 32767 (h0 + h1 + h2) + low over the four neighbors
DIAGONAL_WEIGHTS = (32767, 32767, 32767, 1)
RENORMALIZATION_SCALES = (-100, -90)


def diagonal_parts(target):
    high = round(target / 32767)
    low = target - 32767 * high
    parts = []
    for _ in range(3):
        part = max(-32768, min(32767, high))
        parts.append(part)
        high -= part
    assert high == 0 and -32768 <= low <= 32767, target
    return parts + [low]


def diagonal_elements():
    elements = zero_link_set()
    for mu, weight in enumerate(DIAGONAL_WEIGHTS):
        set_link(elements, 4 * mu, [[(weight if i == j else 0, 0) for j in range(3)] for i in range(3)])
    return elements


def summed_site(case, site, sums_of, reference_of):
    """One site whose six sums of RHS r are sums_of[r] and whose reference is reference_of[r].

    The long links are zero and their scale sits 10 above the fat scale, and all neighbors of an RHS
    share one exponent, so each fat term is its plain product.
    """
    fat, long = RENORMALIZATION_SCALES
    assert long == fat + 10
    neighbors = case.neighbors(site)
    sources = {neighbors[4 * mu]: mu for mu in range(4)}
    assert len(sources) == 4
    parts = [[diagonal_parts(x) for x in sums] for sums in sums_of]

    def vector_of(neighbor, rhs):
        exponent = reference_of[rhs] - long
        if neighbor in sources:
            return [parts[rhs][q][sources[neighbor]] for q in range(6)], exponent
        return [0] * 6, exponent

    case.load_neighbors(site, vector_of)
    case.site(site, diagonal_elements())
    for value, sums, reference in zip(case.trace_of(site), sums_of, reference_of):
        assert list(value.sums) == sums and value.ref == reference, (site, value)


def renormalization():
    case = Case("renormalization", 9)
    rng = case.rng
    case.sweep(scales=RENORMALIZATION_SCALES)

    # largest magnitudes of every bit length from 0 to 31, of both signs
    sums_of = []
    reference_of = []
    largest_of = [(length, negative) for negative in (False, True) for length in range(32)]
    largest_of += [(rng.randint(0, 31), rng.random() < 0.5) for _ in range(8)]
    for length, negative in largest_of:
        if length == 0:
            largest = -1 if negative else 0
            sums = [rng.choice([0, -1]) for _ in range(6)]
        else:
            magnitude = (1 << (length - 1)) + rng.randrange(1 << (length - 1))
            largest = ~magnitude if negative else magnitude
            sums = [rng.randrange(-(1 << (length - 1)), 1 << (length - 1)) for _ in range(6)]
        sums[rng.randrange(6)] = largest
        sums_of.append(sums)
        reference_of.append(rng.randint(-80, 30))

    # reference -104 - g puts the rounding point of an underflow at bit g + 1,
    # so that one bit far below it decides between an exact half and just above
    for slot in range(30):
        sums_of.append([(1 << 30) + (1 << ((slot + 5 * q) % 30)) for q in range(6)])
        reference_of.append(-134)
    for slot in range(6):
        sums_of.append([-3 * (1 << 29) + (1 << ((6 * slot + q) % 29)) for q in range(6)])
        reference_of.append(-133)

    sites = [0x00, 0x5A, 0xA7, 0x3D, 0xC6, 0x99, 0x6E, 0x12, 0xFB]
    for number, site in enumerate(sites):
        rows = slice(RHS_COUNT * number, RHS_COUNT * (number + 1))
        summed_site(case, site, sums_of[rows], reference_of[rows])

    values = [value for _, _, value in case.tile.trace]
    lengths = {max(x if x >= 0 else ~x for x in v.sums).bit_length() for v in values}
    assert set(range(32)) <= lengths
    assert all(value.exponent == -128 and set(value.mantissas) == {1} for value in values[72:102])
    assert all(value.exponent == -128 and set(value.mantissas) == {-1} for value in values[102:108])
    return case


CASES = [
    random_small, rounding, exponent_limits, conjugate_min, geometry, stale_window, point_source,
    field_ends, renormalization,
]


def build_cases():
    return [make() for make in CASES]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for case in build_cases():
        case.write(arguments.output)
        beats = sum(1 for line in case.lines if int(line[0], 16) < RESULT)
        results = len(case.lines) - beats
        print(f"{case.name}: {beats} beats and writes, {results} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
