# =============================================================================
# bps_model.py : bit-exact reference model of Ozona-BPS
# =============================================================================

import os
import re

BEAMS = 32
PAIRS = [(i, j) for i in range(BEAMS) for j in range(i + 1, BEAMS)]
DATA_BEATS = 8

TYPE_VECTOR = 1
TYPE_WRITE = 2
TYPE_READ = 3

WORD_READ = 3
WORD_SELECTION = 8
WORD_METRIC = 9

ADDR_ID = 0x00
ADDR_SHIFT = 0x01
ADDR_NOISE = 0x02
ADDR_VECTOR_COUNT = 0x03
ADDR_USER_COUNT = 0x04
ADDR_ERROR_COUNT = 0x05
REGISTER_NAMES = {
    ADDR_ID: "ID",
    ADDR_SHIFT: "SHIFT",
    ADDR_NOISE: "NOISE",
    ADDR_VECTOR_COUNT: "VECTOR_COUNT",
    ADDR_USER_COUNT: "USER_COUNT",
    ADDR_ERROR_COUNT: "ERROR_COUNT",
}

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK44 = (1 << 44) - 1
MASK128 = (1 << 128) - 1


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def scale_product(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


# -----------------------------------------------------------------------------
# Packet encoding
# -----------------------------------------------------------------------------

def vector_header(tag, first, last):
    return TYPE_VECTOR | (tag & MASK16) << 4 | int(bool(first)) << 20 | int(bool(last)) << 21


def write_header(tag, address, data):
    return TYPE_WRITE | (tag & MASK16) << 4 | (address & 0xFF) << 24 | (data & MASK32) << 32


def read_header(tag, address):
    return TYPE_READ | (tag & MASK16) << 4 | (address & 0xFF) << 24


def data_beats(beams):
    beats = []
    for k in range(DATA_BEATS):
        word = 0
        for lane in range(4):
            in_phase, quadrature = beams[4 * k + lane]
            field = (in_phase & MASK16) | (quadrature & MASK16) << 16
            word |= field << (32 * lane)
        beats.append(word)
    return beats


def unpack_beams(beats):
    beams = []
    for word in beats:
        for lane in range(4):
            field = word >> (32 * lane) & MASK32
            beams.append((to_signed(field, 16), to_signed(field >> 16, 16)))
    return beams


def vector_packet(tag, first, last, beams):
    words = [vector_header(tag, first, last)] + data_beats(beams)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


# -----------------------------------------------------------------------------
# Response words
# -----------------------------------------------------------------------------

def selection_words(tag, i, j, exponent, metric):
    first = WORD_SELECTION | (tag & MASK16) << 4 | i << 20 | j << 25 | exponent << 30
    second = WORD_METRIC | (tag & MASK16) << 4 | (metric & MASK44) << 20
    return [first, second]


def read_response_word(tag, address, error, data):
    return WORD_READ | (tag & MASK16) << 4 | (address & 0xFF) << 20 | int(bool(error)) << 28 | (data & MASK32) << 32


def decode_word(word):
    kind = word & 0xF
    fields = {"type": kind, "tag": word >> 4 & MASK16}
    if kind == WORD_SELECTION:
        fields.update(i=word >> 20 & 0x1F, j=word >> 25 & 0x1F, exponent=word >> 30 & 0xF)
    elif kind == WORD_METRIC:
        fields.update(metric=to_signed(word >> 20, 44))
    elif kind == WORD_READ:
        fields.update(address=word >> 20 & 0xFF, error=word >> 28 & 1, data=word >> 32 & MASK32)
    return fields


# -----------------------------------------------------------------------------
# Covariance and selection
# -----------------------------------------------------------------------------

class Covariance:
    def __init__(self, shift):
        self.shift = shift
        self.power = [0] * BEAMS
        self.real = [0] * len(PAIRS)
        self.imag = [0] * len(PAIRS)

    def add_vector(self, beams):
        shift = self.shift

        # correlations, pair order
        for k, (i, j) in enumerate(PAIRS):
            in_i, quad_i = beams[i]
            in_j, quad_j = beams[j]
            real = scale_product(in_i * in_j + quad_i * quad_j, shift)
            imag = scale_product(quad_i * in_j - in_i * quad_j, shift)
            self.real[k] = saturate(self.real[k] + real, 32)
            self.imag[k] = saturate(self.imag[k] + imag, 32)

        # powers
        for i, (in_phase, quadrature) in enumerate(beams):
            power = scale_product(in_phase * in_phase + quadrature * quadrature, shift)
            self.power[i] = saturate(self.power[i] + power, 32)


def block_exponent(power):
    largest = max(power)
    for exponent in range(16):
        if largest < 1 << (16 + exponent):
            return exponent
    raise ValueError("power above 2^31")


def pair_metrics(covariance, noise):
    exponent = block_exponent(covariance.power)
    scaled_noise = noise >> exponent
    scaled_power = [p >> exponent for p in covariance.power]
    metrics = []
    for k, (i, j) in enumerate(PAIRS):
        real = saturate(covariance.real[k] >> exponent, 17)
        imag = saturate(covariance.imag[k] >> exponent, 17)
        metric = (scaled_noise + scaled_power[i]) * (scaled_noise + scaled_power[j]) - (real * real + imag * imag)
        assert -(1 << 34) <= metric < 1 << 34
        metrics.append(metric)
    return exponent, metrics


def select_pair(covariance, noise):
    """Return (k, i, j, exponent, metric) of the best pair."""
    exponent, metrics = pair_metrics(covariance, noise)
    best = 0
    for k in range(1, len(PAIRS)):
        if metrics[k] > metrics[best]:
            best = k
    i, j = PAIRS[best]
    return best, i, j, exponent, metrics[best]


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class BpsModel:
    """Consumes input beats in stream order and returns the response words."""

    def __init__(self, lanes=4):
        if not 3 <= lanes <= 6:
            raise ValueError("LANES must be 3 to 6")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.shift = 0
        self.noise = 0
        self.vector_count = 0
        self.user_count = 0
        self.error_count = 0

        # open user
        self.user_tag = None
        self.user_noise = 0
        self.covariance = None

        # packet parser
        self.state = "header"
        self.header = 0
        self.beats = []

        self.errors = []
        self.selections = []
        self.responses = []

    def register(self, address):
        values = {
            ADDR_ID: 0x4250_0100 | self.lanes,
            ADDR_SHIFT: self.shift,
            ADDR_NOISE: self.noise,
            ADDR_VECTOR_COUNT: self.vector_count,
            ADDR_USER_COUNT: self.user_count,
            ADDR_ERROR_COUNT: self.error_count,
        }
        return values.get(address)

    def user_open(self):
        return self.user_tag is not None

    def run(self, beats):
        words = []
        for data, last in beats:
            words.extend(self.accept(data, last))
        return words

    def accept(self, data, last):
        """Take one beat; return the words it releases, in model order."""
        if data < 0 or data > MASK128:
            raise ValueError("beat wider than 128 bits")
        last = bool(last)

        if self.state == "drop":
            if last:
                self.state = "header"
            return []

        if self.state == "data":
            self.beats.append(data)
            if len(self.beats) < DATA_BEATS:
                if last:
                    return self.malformed("E2", last=True)
                return []
            if not last:
                return self.malformed("E3", last=False)
            self.state = "header"
            return self.vector()

        return self.packet_header(data, last)

    def packet_header(self, data, last):
        kind = data & 0xF
        if kind == TYPE_VECTOR:
            if last:
                return self.malformed("E2", last=True)
            self.header = data
            self.beats = []
            self.state = "data"
            return []
        if kind in (TYPE_WRITE, TYPE_READ):
            if not last:
                return self.malformed("E4", last=False)
            if kind == TYPE_WRITE:
                return self.write(data)
            return self.read(data)
        return self.malformed("E1", last=last)

    def malformed(self, case, last):
        self.errors.append(case)
        self.error_count = (self.error_count + 1) & MASK32
        self.state = "header" if last else "drop"
        return []

    def write(self, header):
        address = header >> 24 & 0xFF
        data = header >> 32 & MASK32
        if address == ADDR_SHIFT:
            self.shift = data & 0xF
        elif address == ADDR_NOISE:
            self.noise = data & MASK16
        else:
            return self.malformed("E8", last=True)
        return []

    def read(self, header):
        tag = header >> 4 & MASK16
        address = header >> 24 & 0xFF
        value = self.register(address)
        if value is None:
            self.errors.append("unknown read")
            self.error_count = (self.error_count + 1) & MASK32
            word = read_response_word(tag, address, 1, 0)
        else:
            word = read_response_word(tag, address, 0, value)
        self.responses.append(word)
        return [word]

    def vector(self):
        tag = self.header >> 4 & MASK16
        first = bool(self.header >> 20 & 1)
        last = bool(self.header >> 21 & 1)

        # user checks against the state before this vector
        if first and self.user_open():
            return self.malformed("E7", last=True)
        if not first and not self.user_open():
            return self.malformed("E5", last=True)
        if not first and tag != self.user_tag:
            return self.malformed("E6", last=True)

        self.vector_count = (self.vector_count + 1) & MASK32
        if first:
            self.user_count = (self.user_count + 1) & MASK32
            self.user_tag = tag
            self.user_noise = self.noise
            self.covariance = Covariance(self.shift)
        self.covariance.add_vector(unpack_beams(self.beats))
        if not last:
            return []

        _, i, j, exponent, metric = select_pair(self.covariance, self.user_noise)
        words = selection_words(tag, i, j, exponent, metric)
        self.selections.append(tuple(words))
        self.user_tag = None
        self.covariance = None
        return words


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def format_beats(beats):
    lines = [f"{len(beats):08x}"]
    lines += [f"{int(bool(last)) << 128 | data:033x}" for data, last in beats]
    return "\n".join(lines) + "\n"


def format_words(words):
    lines = [f"{len(words):08x}"] + [f"{word:016x}" for word in words]
    return "\n".join(lines) + "\n"


def parse_counted(text, digits):
    lines = text.split()
    count = int(lines[0], 16)
    body = lines[1:]
    if len(lines[0]) != 8 or len(body) != count:
        raise ValueError("count line does not match the file")
    if any(len(line) != digits for line in body):
        raise ValueError("line of the wrong width")
    return [int(line, 16) for line in body]


def parse_beats(text):
    values = parse_counted(text, 33)
    if any(value >> 129 for value in values):
        raise ValueError("beat wider than 129 bits")
    return [(value & MASK128, bool(value >> 128)) for value in values]


def parse_words(text):
    return parse_counted(text, 16)


def package_lanes(root):
    """LANES as rtl/bps_pkg.sv sets it."""
    with open(os.path.join(root, "rtl", "bps_pkg.sv")) as handle:
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not found:
        raise ValueError("LANES not found in rtl/bps_pkg.sv")
    return int(found.group(1))
