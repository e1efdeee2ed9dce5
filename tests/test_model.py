import random
import re
import sys
from fractions import Fraction
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import dslash_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIRECTORY = REPOSITORY / "tests" / "cases"


def sums_with(first, *rest):
    values = [first, *rest]
    return values + [0] * (6 - len(values))


# renormalization

@pytest.mark.parametrize("largest, mantissa, k", [
    (0x7FFF8, 16384, 5),
    (0x7FFFF, 16384, 5),
    (0xFFFF, 16384, 2),
    (0x1FFFF, 16384, 3),
])
def test_rounding_carry(largest, mantissa, k):
    mantissas, exponent = model.renormalize(sums_with(largest), 25)
    assert mantissas[0] == mantissa
    assert exponent == k


def test_rounding_without_carry():
    assert model.renormalize(sums_with(0x7FFF7), 25) == ((32767, 0, 0, 0, 0, 0), 4)
    assert model.renormalize(sums_with(0x7FFE8), 25) == ((32766, 0, 0, 0, 0, 0), 4)
    assert model.renormalize(sums_with(-0x80000), 25) == ((-32768, 0, 0, 0, 0, 0), 4)
    assert model.renormalize(sums_with(-0x7FFF8), 25) == ((-32768, 0, 0, 0, 0, 0), 4)
    assert model.renormalize(sums_with(0x7FFF), 25) == ((32767, 0, 0, 0, 0, 0), 0)


def test_carry_rounds_once_from_the_sums():
    # 47 / 16 rounds to 3 and 3 / 2 to 2, but 47 / 32 rounds to 1
    mantissas, exponent = model.renormalize(sums_with(0x7FFF8, 47, -47), 25)
    assert mantissas[:3] == (16384, 1, -1)
    assert exponent == 5


def test_small_sums_shift_left_exactly():
    mantissas, exponent = model.renormalize(sums_with(5, -3, 0, 1), 0)
    assert mantissas == (5 << 12, -3 << 12, 0, 1 << 12, 0, 0)
    assert exponent == -25 - 12
    assert model.renormalize(sums_with(-1), 0) == ((-32768, 0, 0, 0, 0, 0), -40)


def test_exponent_overflow_saturates():
    mantissas, exponent = model.renormalize(sums_with(0x12345, -7, 0, 1, -0x54321, 3), 200)
    assert exponent == 127
    assert mantissas == (32767, -32768, 0, 32767, -32768, 32767)


def test_rounding_carry_at_the_top_exponent():
    # exponent 126 before the carry stays in range, 127 before the carry saturates
    assert model.renormalize(sums_with(0x7FFF8, 0x100), 147) == ((16384, 8, 0, 0, 0, 0), 127)
    assert model.renormalize(sums_with(0x7FFF8, 0x100), 148) == ((32767, 32767, 0, 0, 0, 0), 127)
    assert model.renormalize(sums_with(0x7FFF7, 0x100), 148) == ((32767, 16, 0, 0, 0, 0), 127)


def test_exponent_underflow_shifts_mantissas():
    # exponent -128 before the carry still carries to -127
    assert model.renormalize(sums_with(0x7FFF8), -107) == ((16384, 0, 0, 0, 0, 0), -127)

    # one below the limit shifts once more, 524280 / 32 = 16383.75
    assert model.renormalize(sums_with(0x7FFF8, -0x50), -108) == ((16384, -2, 0, 0, 0, 0), -128)

    # thirteen below, 524280 / 2^17 = 3.99994
    assert model.renormalize(sums_with(0x7FFF8), -120) == ((4, 0, 0, 0, 0, 0), -128)

    # exact halves round to even after the extra shift
    assert model.renormalize(sums_with(0x50008, 0x30), -108) == ((10240, 2, 0, 0, 0, 0), -128)
    assert model.renormalize(sums_with(0x50018, 0x10), -108) == ((10241, 0, 0, 0, 0, 0), -128)

    assert model.renormalize([0] * 6, -80) == ((0,) * 6, -120)
    assert model.renormalize([0] * 6, -256) == ((0,) * 6, -128)
    assert model.renormalize(sums_with(-1), -256) == ((0,) * 6, -128)


# products and links

def test_conjugate_of_minimum_imaginary_part():
    for a, b, c in [(1, 0, 0), (0, 1, 0), (12345, -32768, 7), (-32768, -32768, -32768)]:
        d = -32768
        expected = complex(a, b) * complex(c, 32768)
        re, im = model.complex_product(a, b, c, d, conjugate=True)
        assert (re, im) == (int(expected.real), int(expected.imag))

    # a 16-bit negation of 0x8000 gives 0x8000 again, so it would multiply by U itself
    negated = model.to_signed(32768, 16)
    assert model.complex_product(0, 1, 0, negated, conjugate=False) == (32768, 0)
    assert model.complex_product(0, 1, 0, -32768, conjugate=True) == (-32768, 0)


def test_largest_product_fits_the_sum():
    re, _ = model.complex_product(-32768, -32768, -32768, -32768, conjugate=True)
    assert re == 1 << 31
    assert model.aligned_term(re, 0, backward=False) == 1 << 41
    assert model.aligned_term(re, 0, backward=True) == -(1 << 41)
    assert model.aligned_term(-1, 63, backward=False) == -1
    assert model.aligned_term(-1, 200, backward=True) == 1


def random_matrix(rng):
    return [[(rng.randint(-32768, 32767), rng.choice([-32768, rng.randint(-32768, 32767)]))
             for _ in range(3)] for _ in range(3)]


@pytest.mark.parametrize("link", range(model.LINKS))
def test_link_contribution_against_complex_arithmetic(link):
    rng = random.Random(link)
    matrix = random_matrix(rng)
    elements = [(0, 0)] * model.LINK_ELEMENTS
    for i in range(3):
        for j in range(3):
            elements[9 * link + 3 * i + j] = matrix[i][j]
    psi = [rng.randint(-32768, 32767) for _ in range(6)]

    u = [[complex(*matrix[i][j]) for j in range(3)] for i in range(3)]
    vector = [complex(psi[2 * j], psi[2 * j + 1]) for j in range(3)]
    if link % 4 >= 2:
        expected = [-sum(u[j][i].conjugate() * vector[j] for j in range(3)) for i in range(3)]
    else:
        expected = [sum(u[i][j] * vector[j] for j in range(3)) for i in range(3)]

    exact = model.link_sums(psi, elements, link, 0)
    assert all(term % 1024 == 0 for term in exact)
    assert exact == [int(part) * 1024 for value in expected for part in (value.real, value.imag)]

    # a shift of ten drops exactly the ten fraction bits
    assert model.link_sums(psi, elements, link, 10) == [term // 1024 for term in exact]


# geometry

def coordinates(site, extents):
    values = []
    for extent in extents:
        values.append(site % extent)
        site //= extent
    return values, site


def independent_neighbor(site, mu, hop, extents_log2):
    extents = [1 << k for k in extents_log2]
    values, upper = coordinates(site, extents)
    values[mu] = (values[mu] + hop) % extents[mu]
    address = upper
    for value, extent in zip(reversed(values), reversed(extents)):
        address = address * extent + value
    return address


@pytest.mark.parametrize("extents_log2", [
    (0, 0, 0, 0), (1, 1, 1, 1), (2, 2, 2, 2), (3, 1, 2, 2), (2, 2, 1, 0), (8, 0, 0, 0), (0, 0, 0, 8), (0, 3, 0, 1),
])
def test_neighbors_match_coordinates(extents_log2):
    for site in range(model.SITES):
        for link in range(model.LINKS):
            mu, _, hop = model.link_direction(link)
            assert model.neighbor_address(site, mu, hop, extents_log2) == \
                independent_neighbor(site, mu, hop, extents_log2)


def test_neighbor_wraparound_by_extent():
    # extent 1 gives the site itself
    assert {model.neighbor_address(0x9C, 2, hop, (3, 1, 0, 2)) for hop in model.HOPS} == {0x9C}

    # extent 2 makes every hop the other site
    assert [model.neighbor_address(0x10, 1, hop, (3, 1, 2, 2)) for hop in model.HOPS] == [0x18] * 4

    # extent 4 makes +3 and -1 one entry
    assert [model.neighbor_address(0x00, 0, hop, (2, 2, 2, 2)) for hop in model.HOPS] == [1, 3, 3, 1]
    assert [model.neighbor_address(0xC0, 3, hop, (2, 2, 2, 2)) for hop in model.HOPS] == [0x00, 0x80, 0x80, 0x00]

    # extent 8 wraps at both ends
    assert [model.neighbor_address(0x06, 0, hop, (3, 1, 2, 2)) for hop in model.HOPS] == [7, 1, 5, 3]
    assert [model.neighbor_address(0x01, 0, hop, (3, 1, 2, 2)) for hop in model.HOPS] == [2, 4, 0, 6]

    # address bits above the geometry are kept
    assert model.neighbor_address(0xFF, 0, 1, (2, 2, 1, 0)) == 0xFC
    assert model.neighbor_address(0xFF, 2, -3, (2, 2, 1, 0)) == 0xEF


# whole sites through the ports

def test_site_against_exact_arithmetic():
    rng = random.Random(11)
    tile = model.DslashTile()
    site = 0x5B
    neighbors = model.neighbor_addresses(site, (2, 2, 2, 2))
    for neighbor in set(neighbors):
        for rhs in range(model.RHS_COUNT):
            mantissas = [rng.randint(-32768, 32767) for _ in range(6)]
            tile.fill(model.VECTOR, (rhs << 8) | neighbor, model.pack_vector(mantissas, 3))
    elements = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.LINK_ELEMENTS)]
    for beat in range(model.LINK_BEATS):
        tile.fill(model.LINK, beat, model.pack_link_beat(elements[4 * beat:4 * beat + 4]))
    results = tile.fill(model.SITE, site, 0)

    assert [(result.site, result.rhs) for result in results] == [(site, rhs) for rhs in range(12)]
    for result in results:
        vectors = [model.unpack_vector(tile.banks[(n + result.rhs) % 12][n])[0] for n in neighbors]
        exact = [0j, 0j, 0j]
        for link in range(model.LINKS):
            u = [[complex(*elements[9 * link + 3 * i + j]) for j in range(3)] for i in range(3)]
            psi = [complex(vectors[link][2 * j], vectors[link][2 * j + 1]) for j in range(3)]
            for i in range(3):
                if link % 4 >= 2:
                    exact[i] -= sum(u[j][i].conjugate() * psi[j] for j in range(3))
                else:
                    exact[i] += sum(u[i][j] * psi[j] for j in range(3))
        parts = [int(part) for value in exact for part in (value.real, value.imag)]

        # all exponents equal, so the sum is exact with ten fraction bits and ref is 3
        mantissas, exponent = model.unpack_vector(result.data)
        assert result.data >> 104 == 0
        scale = Fraction(2) ** (exponent - 15 - 3 + 30)
        assert list(mantissas) == [round(Fraction(part) / scale) for part in parts]
        assert 16384 <= max(abs(m) for m in mantissas) <= 32768


def test_malformed_beats_change_nothing():
    tile = model.DslashTile()
    assert tile.fill(model.SITE, 0x10, 0) == []
    assert tile.bad_beat

    tile.fill(model.VECTOR, 0x007, model.pack_vector([1] * 6, 0))
    tile.fill(model.VECTOR, 0xC07, model.pack_vector([2] * 6, 0))
    assert model.unpack_vector(tile.read_vector(0x07, 0)) == ((1,) * 6, 0)

    for beat in range(35):
        tile.fill(model.LINK, beat, 0)
    tile.fill(model.LINK, 36, 0)
    tile.fill(model.LINK, 0xFFF, 0)
    assert tile.complete == []
    tile.fill(model.LINK, 0x7C3, 0)
    assert tile.complete == [0]


def test_configuration_applies_at_sweep():
    tile = model.DslashTile()
    assert tile.apb_write(model.GEOMETRY_OFFSET, 0x3333)
    assert tile.geometry == model.GEOMETRY_RESET
    assert not tile.apb_write(model.GEOMETRY_OFFSET, 0xABCD_2213)
    assert not tile.apb_write(model.LINK_SCALE_OFFSET, 0x1234_FB02)
    assert tile.apb_write(model.STATUS_OFFSET, 1)
    assert tile.apb_write(0x010, 1)
    assert (tile.active_geometry, tile.active_link_scale) == (0x2222, 0)

    tile.fill(model.SWEEP, 0, 0)
    assert (tile.active_geometry, tile.active_link_scale) == (0x2213, 0xFB02)
    assert model.decode_scales(tile.active_link_scale) == (2, -5)


REGISTER_WORDS = [model.ID_OFFSET, model.GEOMETRY_OFFSET, model.LINK_SCALE_OFFSET, model.STATUS_OFFSET, 0x010, 0xFFC]


def test_id_reads_version_and_lanes():
    for lanes in (3, 4, 6):
        assert model.DslashTile(lanes).apb_read(model.ID_OFFSET) == (0x4453_0500 | lanes, False)


def programmed_tile():
    tile = model.DslashTile()
    assert not tile.apb_write(model.GEOMETRY_OFFSET, 0x1223)
    assert not tile.apb_write(model.LINK_SCALE_OFFSET, 0xFD02)
    tile.fill(model.SITE, 0, 0)
    tile.fill(model.SWEEP, 0, 0)
    return tile


def register_state(tile):
    return (tile.geometry, tile.link_scale, tile.active_geometry, tile.active_link_scale, tile.bad_beat,
            [tile.apb_read(word) for word in REGISTER_WORDS])


@pytest.mark.parametrize("byte", [1, 2, 3])
@pytest.mark.parametrize("word", REGISTER_WORDS)
def test_misaligned_transfer_is_refused(word, byte):
    tile = programmed_tile()
    before = register_state(tile)

    assert tile.apb_read(word + byte) == (0, True)
    for data in (0x0000_1111, 0xFFFF_0008, 0x1234_0000):
        assert tile.apb_write(word + byte, data)
    assert register_state(tile) == before

    # a SWEEP after the refused writes loads the registers as they were
    tile.fill(model.SWEEP, 0, 0)
    assert (tile.active_geometry, tile.active_link_scale) == (0x1223, 0xFD02)

    # the next aligned transfers are answered normally
    assert tile.apb_read(model.GEOMETRY_OFFSET) == (0x1223, False)
    assert not tile.apb_write(model.LINK_SCALE_OFFSET, 0x0101)
    assert tile.apb_read(model.LINK_SCALE_OFFSET) == (0x0101, False)


def test_byte_write_into_geometry_is_refused():
    # release 1.1 loaded GEOMETRY with this write
    tile = model.DslashTile()
    assert tile.apb_write(0x005, 0x1111)
    assert tile.apb_read(model.GEOMETRY_OFFSET) == (model.GEOMETRY_RESET, False)
    assert tile.apb_read(0x009) == (0, True)


def test_reference_is_per_site():
    # a neighbor with exponent 45 sets ref only for sites that read it while it holds 45
    vectors = [((1, 0, 0, 0, 0, 0), 0)] * 16
    elements = [(1, 0)] * model.LINK_ELEMENTS
    assert model.site_value(vectors, elements, (0, 0)).ref == 0
    vectors[5] = ((1, 0, 0, 0, 0, 0), 45)
    assert model.site_value(vectors, elements, (0, 0)).ref == 45
    assert model.site_value(vectors, elements, (-3, 2)).ref == 45 + 2


# committed cases

RECORD = re.compile(r"[0-9A-F] [0-9A-F]{3} [0-9A-F]{32}")


def test_committed_cases_match_generator():
    generated = {case.name: case.lines for case in gen_cases.build_cases()}
    committed = {path.stem: path.read_text().splitlines() for path in CASES_DIRECTORY.glob("*.txt")}
    assert sorted(committed) == sorted(generated)
    for name, lines in generated.items():
        assert committed[name] == lines, name


@pytest.mark.parametrize("path", sorted(CASES_DIRECTORY.glob("*.txt")), ids=lambda path: path.stem)
def test_committed_case_replays(path):
    lines = path.read_text().splitlines()
    assert lines and all(RECORD.fullmatch(line) for line in lines)
    records = model.read_case(path)
    assert {kind for kind, _, _ in records} <= {0, 1, 2, 3, 8, 9}

    expected = [(addr & 0xFF, addr >> 8, data) for kind, addr, data in records if kind == model.RESULT]
    replayed = [(result.site, result.rhs, result.data) for result in model.play(records)]
    assert replayed == expected
    assert 0 < len(records) <= 4000
