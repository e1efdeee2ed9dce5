"""Bit-exact reference model of dslash_tile as seen at its ports."""

from dataclasses import dataclass

VECTOR = 0
LINK = 1
SITE = 2
SWEEP = 3
APB_WRITE = 8
RESULT = 9

SITES = 256
RHS_COUNT = 12
BANKS = 12
DIMENSIONS = 4
LINKS = 16
LINK_ELEMENTS = 144
LINK_BEATS = 36
SUM_WIDTH = 48
HOPS = (1, 3, -1, -3)

ID_OFFSET = 0x000
VERSION = 0x05
GEOMETRY_OFFSET = 0x004
LINK_SCALE_OFFSET = 0x008
STATUS_OFFSET = 0x00C
GEOMETRY_RESET = 0x2222
LINK_SCALE_RESET = 0x0000

EXPONENT_MIN = -128
EXPONENT_MAX = 127
MANTISSA_MIN = -32768
MANTISSA_MAX = 32767

VECTOR_MASK = (1 << 104) - 1


class ModelError(Exception):
    """The stream cannot be processed, or a site reads data never written."""


@dataclass(frozen=True)
class Result:
    site: int
    rhs: int
    data: int


@dataclass(frozen=True)
class SiteValue:
    ref: int
    sums: tuple
    mantissas: tuple
    exponent: int
    word: int


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# vector and link packing

def pack_vector(mantissas, exponent):
    word = 0
    for q, mantissa in enumerate(mantissas):
        word |= (mantissa & 0xFFFF) << (16 * q)
    return word | ((exponent & 0xFF) << 96)


def unpack_vector(word):
    mantissas = tuple(to_signed(word >> (16 * q), 16) for q in range(6))
    return mantissas, to_signed(word >> 96, 8)


def pack_element(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_element(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_link_beat(elements):
    word = 0
    for k, (re, im) in enumerate(elements):
        word |= pack_element(re, im) << (32 * k)
    return word


def element_index(link, i, j):
    return 9 * link + 3 * i + j


# geometry

def decode_geometry(register):
    return tuple((register >> (4 * mu)) & 0xF for mu in range(DIMENSIONS))


def geometry_register(extents_log2):
    return sum(k << (4 * mu) for mu, k in enumerate(extents_log2))


def decode_scales(register):
    return to_signed(register, 8), to_signed(register >> 8, 8)


def neighbor_address(site, mu, hop, extents_log2):
    low = sum(extents_log2[:mu])
    width = extents_log2[mu]
    field_mask = ((1 << width) - 1) << low
    coordinate = (site & field_mask) >> low
    moved = (coordinate + hop) % (1 << width)
    return (site & ~field_mask & 0xFF) | (moved << low)


def link_direction(link):
    mu, kind = divmod(link, 4)
    return mu, kind, HOPS[kind]


def neighbor_addresses(site, extents_log2):
    addresses = []
    for link in range(LINKS):
        mu, _, hop = link_direction(link)
        addresses.append(neighbor_address(site, mu, hop, extents_log2))
    return addresses


# lane arithmetic

def complex_product(a, b, c, d, conjugate):
    if conjugate:
        return a * c + b * d, b * c - a * d
    return a * c - b * d, a * d + b * c


def aligned_term(product, shift, backward):
    term = to_signed(product << 10, SUM_WIDTH) >> min(shift, 63)
    if backward:
        term = -term
    return to_signed(term, SUM_WIDTH)


def link_scale_of(link, scales):
    fat, long = scales
    return long if link % 2 else fat


def reference_exponent(exponents, scales):
    return max(exponents[link] + link_scale_of(link, scales) for link in range(LINKS))


def link_sums(psi, elements, link, shift):
    """Six aligned sums of one link's contribution to (c0.re, c0.im, c1.re, ...)."""
    _, kind, _ = link_direction(link)
    backward = kind >= 2
    sums = [0] * 6
    for i in range(3):
        for j in range(3):
            if backward:
                c, d = elements[element_index(link, j, i)]
            else:
                c, d = elements[element_index(link, i, j)]
            a, b = psi[2 * j], psi[2 * j + 1]
            re, im = complex_product(a, b, c, d, backward)
            sums[2 * i] += aligned_term(re, shift, backward)
            sums[2 * i + 1] += aligned_term(im, shift, backward)
    return sums


# output renormalization

def round_half_even(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def renormalize(sums, ref):
    magnitude = max(x if x >= 0 else ~x for x in sums)
    k = magnitude.bit_length() - 15
    exponent = ref - 25 + k

    underflow = exponent < EXPONENT_MIN
    if underflow:
        k += EXPONENT_MIN - exponent
        exponent = EXPONENT_MIN

    mantissas = [round_half_even(x, k) for x in sums]

    # recompute from the sums, never from the rounded mantissas, to avoid double rounding
    if not underflow and MANTISSA_MAX + 1 in mantissas:
        k += 1
        exponent += 1
        mantissas = [round_half_even(x, k) for x in sums]

    if exponent > EXPONENT_MAX:
        exponent = EXPONENT_MAX
        mantissas = [MANTISSA_MAX if x > 0 else MANTISSA_MIN if x < 0 else 0 for x in sums]

    return tuple(mantissas), exponent


# one site for one right-hand side

def site_value(neighbors, elements, scales):
    """neighbors: sixteen (mantissas, exponent) in link order; elements: 144 (re, im)."""
    exponents = [exponent for _, exponent in neighbors]
    ref = reference_exponent(exponents, scales)

    sums = [0] * 6
    for link in range(LINKS):
        psi, exponent = neighbors[link]
        shift = ref - (exponent + link_scale_of(link, scales))
        for q, term in enumerate(link_sums(psi, elements, link, shift)):
            sums[q] = to_signed(sums[q] + term, SUM_WIDTH)

    mantissas, exponent = renormalize(sums, ref)
    return SiteValue(ref, tuple(sums), mantissas, exponent, pack_vector(mantissas, exponent))


# transaction-level tile

class DslashTile:

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.banks = [[None] * SITES for _ in range(BANKS)]
        self.link_buffers = [[None] * LINK_ELEMENTS for _ in range(2)]
        self.geometry = GEOMETRY_RESET
        self.link_scale = LINK_SCALE_RESET
        self.trace = []
        self.reset_clock_domain()

    def reset_clock_domain(self):
        self.buffer_state = ["free", "free"]
        self.buffer_count = [0, 0]
        self.filling = 0
        self.complete = []
        self.bound = []
        self.active_geometry = GEOMETRY_RESET
        self.active_link_scale = LINK_SCALE_RESET
        self.bad_beat = False
        self.sites_done = 0

    def reset_apb(self):
        self.geometry = GEOMETRY_RESET
        self.link_scale = LINK_SCALE_RESET

    # apb

    def apb_write(self, addr, data):
        if addr & 0x3:
            return True
        offset = addr & 0xFFF
        if offset == GEOMETRY_OFFSET:
            if sum(decode_geometry(data)) > 8:
                return True
            self.geometry = data & 0xFFFF
            return False
        if offset == LINK_SCALE_OFFSET:
            self.link_scale = data & 0xFFFF
            return False
        return True

    def apb_read(self, addr):
        if addr & 0x3:
            return 0, True
        offset = addr & 0xFFF
        if offset == ID_OFFSET:
            return 0x44530000 | (VERSION << 8) | self.lanes, False
        if offset == GEOMETRY_OFFSET:
            return self.geometry, False
        if offset == LINK_SCALE_OFFSET:
            return self.link_scale, False
        if offset == STATUS_OFFSET:
            # settled value once every result has left and every copy has landed
            return 1 | (int(self.bad_beat) << 1) | ((self.sites_done & 0xFFFF) << 16), False
        return 0, True

    # window

    def write_vector(self, site, rhs, word):
        self.banks[(site + rhs) % BANKS][site] = word & VECTOR_MASK

    def read_vector(self, site, rhs):
        word = self.banks[(site + rhs) % BANKS][site]
        if word is None:
            raise ModelError(f"site {site:#04x} rhs {rhs} is read but was never written")
        return word

    # link buffers

    def end_oldest_site(self):
        buffer = self.bound.pop(0)
        self.buffer_state[buffer] = "free"
        self.buffer_count[buffer] = 0

    def write_link_beat(self, beat, data):
        target = self.filling
        if self.buffer_state[target] == "complete":
            raise ModelError("link beat waits for a free buffer while no site can end")
        while self.buffer_state[target] == "bound":
            self.end_oldest_site()

        elements = self.link_buffers[target]
        for k in range(4):
            elements[4 * beat + k] = unpack_element(data >> (32 * k))

        self.buffer_count[target] += 1
        if self.buffer_count[target] == LINK_BEATS:
            self.buffer_state[target] = "complete"
            self.complete.append(target)
            self.filling = 1 - target

    # fill port

    def fill(self, kind, addr, data):
        """Apply one fill beat and return the results it produces, in port order."""
        if kind == VECTOR:
            site = addr & 0xFF
            rhs = (addr >> 8) & 0xF
            if rhs >= RHS_COUNT:
                self.bad_beat = True
                return []
            self.write_vector(site, rhs, data)
            return []

        if kind == LINK:
            beat = addr & 0x3F
            if beat >= LINK_BEATS:
                self.bad_beat = True
                return []
            self.write_link_beat(beat, data)
            return []

        if kind == SITE:
            if not self.complete:
                self.bad_beat = True
                return []
            buffer = self.complete.pop(0)
            self.buffer_state[buffer] = "bound"
            self.bound.append(buffer)
            return self.compute_site(addr & 0xFF, buffer)

        if kind == SWEEP:
            while self.bound:
                self.end_oldest_site()
            self.active_geometry = self.geometry
            self.active_link_scale = self.link_scale
            return []

        raise ModelError(f"fill kind {kind} does not exist")

    def compute_site(self, site, buffer):
        elements = self.link_buffers[buffer]
        if None in elements:
            raise ModelError(f"site {site:#04x} uses a link element that was never written")

        extents_log2 = decode_geometry(self.active_geometry)
        scales = decode_scales(self.active_link_scale)
        addresses = neighbor_addresses(site, extents_log2)

        results = []
        for rhs in range(RHS_COUNT):
            neighbors = [unpack_vector(self.read_vector(n, rhs)) for n in addresses]
            value = site_value(neighbors, elements, scales)
            self.trace.append((site, rhs, value))
            results.append(Result(site, rhs, value.word))
        self.sites_done += 1
        return results


# case files

def format_record(kind, addr, data):
    return f"{kind:X} {addr:03X} {data:032X}"


def parse_record(line):
    fields = line.split(" ")
    if len(fields) != 3 or len(fields[0]) != 1 or len(fields[1]) != 3 or len(fields[2]) != 32:
        raise ModelError(f"malformed record: {line!r}")
    return int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)


def read_case(path):
    with open(path) as handle:
        return [parse_record(line.rstrip("\n")) for line in handle]


def play(records, tile=None):
    """Yield the results that a stream of fill beats and APB writes produces."""
    tile = tile or DslashTile()
    for kind, addr, data in records:
        if kind == APB_WRITE:
            tile.apb_write(addr, data & 0xFFFFFFFF)
        elif kind == RESULT:
            continue
        else:
            yield from tile.fill(kind, addr, data)
