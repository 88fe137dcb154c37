"""Bit-exact reference model of Biela-IRC, from the input streams to the weights stream.

A covariance packet and a channel packet pair in order into one matrix. The covariance
gets its diagonal loading as it is stored, the array inverts it by Gauss-Jordan steps
without row exchange, and the inverse times the channel gives the weights, summed in
two levels, followed by one SINR per layer. Every rounding follows the arithmetic and
summation orders of the specification, so each output beat is predicted bit for bit.
"""

from dataclasses import dataclass, field

from fp24 import (COMPLEX_ONE, MINUS_ONE, join, msub_parts, msub_real, negate, negate_complex,
                  real_part, imag_part, recip)

N = 16
LAYERS = 4
COV_BEATS = 64
CHAN_BEATS = 16
WGT_BEATS = 17
ELEMENT_MASK = (1 << 48) - 1
COMPLEX_MINUS_ONE = MINUS_ONE << 24

FLAG_PIVOT = 1
FLAG_SATURATION = 2
FLAG_COV_FRAMING = 4
FLAG_CHAN_FRAMING = 8


# Beats

def beat_elements(beat):
    return [(beat >> (48 * e)) & ELEMENT_MASK for e in range(4)]


def make_beat(elements):
    beat = 0
    for e, value in enumerate(elements):
        beat |= (value & ELEMENT_MASK) << (48 * e)
    return beat


def covariance_beats(a):
    return [make_beat(a[b // 4][4 * (b % 4):4 * (b % 4) + 4]) for b in range(COV_BEATS)]


def channel_beats(h):
    return [make_beat(h[i]) for i in range(CHAN_BEATS)]


# Packet framing

@dataclass
class Packet:
    beats: list
    framing: bool
    accepted: int = 0


class PacketSplitter:
    """Cuts a stream of (data, tlast) beats into packets of a fixed length."""

    def __init__(self, length):
        self.length = length
        self.current = []
        self.dropping = None
        self.accepted = 0

    def push(self, data, tlast):
        """Take one beat; return a Packet when one is complete, else None."""
        self.accepted += 1
        if self.dropping is not None:
            if tlast:
                packet = self.dropping
                packet.accepted = self.accepted
                self.dropping = None
                self.accepted = 0
                return packet
            return None
        self.current.append(data)
        if tlast or len(self.current) == self.length:
            early = tlast and len(self.current) < self.length
            beats = self.current + [0] * (self.length - len(self.current))
            self.current = []
            if not tlast:
                # late tlast: the packet is complete, but beats up to the next tlast are dropped
                self.dropping = Packet(beats, True)
                return None
            packet = Packet(beats, early, self.accepted)
            self.accepted = 0
            return packet
        return None

    def pending_complete(self):
        """A late-tlast packet whose content is already known."""
        return self.dropping


# Saturation record

class Saturations(list):
    """Every rounding that saturated, as (stage, indices, part), in the order of the model."""

    def cell(self, stage, where, a, b, c):
        d, re_sat, im_sat = msub_parts(a, b, c)
        if re_sat:
            self.append((stage, where, "real"))
        if im_sat:
            self.append((stage, where, "imaginary"))
        return d, re_sat or im_sat

    def real_cell(self, stage, where, a, b, c):
        d, sat = msub_real(a, b, c)
        if sat:
            self.append((stage, where, "real"))
        return d, sat


# Matrix load

def unpack_covariance(beats):
    a = [[0] * N for _ in range(N)]
    for b, beat in enumerate(beats):
        for e, value in enumerate(beat_elements(beat)):
            a[b // 4][4 * (b % 4) + e] = value
    return a


def unpack_channel(beats):
    return [beat_elements(beat) for beat in beats]


def load_diagonal(a, diag_load, saturations=None):
    """Re(a_ii) = round(Re(a_ii) + D) through the real cell with c = -1.0."""
    record = Saturations() if saturations is None else saturations
    a = [row[:] for row in a]
    saturated = False
    for i in range(N):
        re, sat = record.real_cell("loading", (i,), real_part(a[i][i]), join(diag_load, 0),
                                   COMPLEX_MINUS_ONE)
        a[i][i] = join(re, imag_part(a[i][i]))
        saturated |= sat
    return a, saturated


# Elimination

def eliminate(a, trace=None, saturations=None):
    """In-place Gauss-Jordan on the real part of each pivot; returns (X, pivot, saturated)."""
    record = Saturations() if saturations is None else saturations
    a = [row[:] for row in a]
    pivot_flag = False
    saturated = False
    for k in range(N):
        r, bad = recip(real_part(a[k][k]))
        pivot_flag |= bad
        minus_r = join(negate(r), 0)
        plus_r = join(r, 0)

        w = [0] * N
        for j in range(N):
            if j != k:
                w[j], sat = record.cell("scaling", (k, j), 0, a[k][j], minus_r)
                saturated |= sat

        for i in range(N):
            if i == k:
                continue
            for j in range(N):
                if j != k:
                    a[i][j], sat = record.cell("update", (k, i, j), a[i][j], a[i][k], w[j])
                    saturated |= sat
            a[i][k], sat = record.cell("column", (k, i), 0, a[i][k], plus_r)
            saturated |= sat

        for j in range(N):
            if j != k:
                a[k][j] = w[j]
        a[k][k] = plus_r
        if trace is not None:
            trace.append({"step": k, "pivot": real_part(a[k][k]), "reciprocal": r,
                          "matrix": [row[:] for row in a], "saturations": len(record)})
    return a, pivot_flag, saturated


# Weight product

@dataclass
class WeightProduct:
    weights: list
    local: list = field(default_factory=list)
    summed: list = field(default_factory=list)
    saturated: bool = False


def weight_product(x, h, saturations=None):
    """W = X H; local[L][i][c] is level L's sum, summed[L][i][c] is s_L."""
    record = Saturations() if saturations is None else saturations
    saturated = False
    local = [[[0] * LAYERS for _ in range(N)] for _ in range(4)]
    summed = [[[0] * LAYERS for _ in range(N)] for _ in range(4)]
    for i in range(N):
        for c in range(LAYERS):
            for level in range(4):
                p = 0
                for j in range(4 * level, 4 * level + 4):
                    p, sat = record.cell("product", (i, c, j), p, x[i][j], negate_complex(h[j][c]))
                    saturated |= sat
                local[level][i][c] = p
            s = local[3][i][c]
            summed[3][i][c] = s
            for level in (2, 1, 0):
                s, sat = record.cell("sum", (i, c, level), local[level][i][c], s, COMPLEX_MINUS_ONE)
                saturated |= sat
                summed[level][i][c] = s
    weights = [[summed[0][i][c] for c in range(LAYERS)] for i in range(N)]
    return WeightProduct(weights, local, summed, saturated)


# SINR

def sinr(h, w, saturations=None):
    """acc = round(acc + Re(h)Re(w) + Im(h)Im(w)) over rows in order, per layer."""
    record = Saturations() if saturations is None else saturations
    saturated = False
    result = []
    for c in range(LAYERS):
        acc = 0
        for i in range(N):
            conj_minus = join(negate(real_part(w[i][c])), imag_part(w[i][c]))
            acc, sat = record.real_cell("sinr", (c, i), acc, h[i][c], conj_minus)
            saturated |= sat
        result.append(acc)
    return result, saturated


# Whole matrix

@dataclass
class MatrixResult:
    loaded: list
    inverse: list
    product: WeightProduct
    sinr: list
    flags: int
    beats: list
    saturations: list


def solve(cov_beats, chan_beats, diag_load, cov_framing=False, chan_framing=False):
    """One matrix from its packet contents to its 17 output beats."""
    saturations = Saturations()
    a, load_sat = load_diagonal(unpack_covariance(cov_beats), diag_load, saturations)
    h = unpack_channel(chan_beats)
    x, pivot_flag, elim_sat = eliminate(a, saturations=saturations)
    product = weight_product(x, h, saturations)
    sinr_values, sinr_sat = sinr(h, product.weights, saturations)

    flags = 0
    if pivot_flag:
        flags |= FLAG_PIVOT
    if load_sat or elim_sat or product.saturated or sinr_sat:
        flags |= FLAG_SATURATION
    if cov_framing:
        flags |= FLAG_COV_FRAMING
    if chan_framing:
        flags |= FLAG_CHAN_FRAMING

    beats = [make_beat(product.weights[i]) for i in range(N)]
    last = [join(sinr_values[0], flags)] + [join(s, 0) for s in sinr_values[1:]]
    beats.append(make_beat(last))
    return MatrixResult(a, x, product, sinr_values, flags, beats, saturations)


class Block:
    """Streams in, packets paired in order, weight packets out."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.cov = PacketSplitter(COV_BEATS)
        self.chan = PacketSplitter(CHAN_BEATS)
        self.cov_packets = []
        self.chan_packets = []
        self.cov_first = True
        self.diag_copy = 0
        self.outputs = []

    def cov_beat(self, data, tlast, diag_load):
        """One accepted covariance beat; diag_load is the register value at that beat."""
        if self.cov_first and self.cov.dropping is None:
            self.diag_copy = diag_load
        starts_next = self.cov.dropping is None
        packet = self.cov.push(data, tlast)
        if packet is None and self.cov.dropping is not None and starts_next:
            self._cov_done(self.cov.dropping)
        elif packet is not None and starts_next:
            self._cov_done(packet)
        self.cov_first = self.cov.dropping is None and not self.cov.current
        self._pair()

    def _cov_done(self, packet):
        packet.diag_load = self.diag_copy
        self.cov_packets.append(packet)

    def chan_beat(self, data, tlast):
        starts_next = self.chan.dropping is None
        packet = self.chan.push(data, tlast)
        if packet is None and self.chan.dropping is not None and starts_next:
            self.chan_packets.append(self.chan.dropping)
        elif packet is not None and starts_next:
            self.chan_packets.append(packet)
        self._pair()

    def _pair(self):
        while self.cov_packets and self.chan_packets:
            cov = self.cov_packets.pop(0)
            chan = self.chan_packets.pop(0)
            self.outputs.append(solve(cov.beats, chan.beats, cov.diag_load,
                                      cov.framing, chan.framing))
