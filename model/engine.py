from .binarize import CONTEXT, TERMINATE, RecordError, binarize
from .coder import ArithmeticEncoder
from .records import (SLICE_START, CTU_START, RAW, SE, LEVELS, ROW_END, SLICE_END, field,
                      kind_of)
from .tables import CONTEXTS, LOADED_CONTEXTS


# Raised for record sequences whose outcome the specification leaves open. The cases never contain one.
class UndefinedInput(Exception):
    pass


def signed8(value):
    return value - 256 if value & 0x80 else value


def init_pair(words, position):
    word = words[position >> 2]
    lane = position & 3
    return signed8((word >> (16 * lane + 8)) & 0xFF), signed8((word >> (16 * lane)) & 0xFF)


def init_state(m, n, slice_qp):
    qp = min(max(slice_qp, 0), 51)
    pre = min(max(((m * qp) >> 4) + n, 1), 126)
    if pre > 63:
        return 1 << 6 | (pre - 64)
    return 63 - pre


def init_contexts(words, slice_qp):
    states = [None] * CONTEXTS
    for position in range(LOADED_CONTEXTS):
        states[position] = init_state(*init_pair(words, position), slice_qp)
    return states


def emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def pack_bits(bits):
    bits = bits + [0] * (-len(bits) % 8)
    return bytes(int("".join(map(str, bits[index:index + 8])), 2) for index in range(0, len(bits), 8))


def pack_words(data):
    words = []
    for index in range(0, len(data), 4):
        chunk = data[index:index + 4]
        value = int.from_bytes(chunk + bytes(4 - len(chunk)), "big")
        last = index + 4 >= len(data)
        words.append((value, 1 if last else 0, len(chunk) - 1))
    return words


def word_hex(word):
    value, last, count = word
    return last << 34 | count << 32 | value


class SliceEngine:
    def __init__(self, init_words, trace=False):
        self.init_words = list(init_words)
        self.trace = trace
        self.words = []
        self.events = []
        self.slices = []
        self.records = 0
        self.errors = []
        self.context_bins = 0
        self.terminate_bins = 0
        self.bypass_bins = 0
        self.reset()

    def reset(self):
        self.in_slice = False
        self.stream = None
        self.states = [None] * CONTEXTS
        self.rice = 0
        self.refresh = False
        self.row_bits = 0
        self.refresh_bits = 0
        self.bits = None
        self.coder = None

    @property
    def total_bins(self):
        return self.context_bins + self.terminate_bins + self.bypass_bins

    def push(self, word):
        self.records += 1
        kind = kind_of(word)
        handler = {
            SLICE_START: self._slice_start, CTU_START: self._ctu_start, RAW: self._raw,
            SE: self._bins, LEVELS: self._bins, ROW_END: self._row_end, SLICE_END: self._slice_end,
        }.get(kind)
        try:
            if handler is None:
                raise RecordError("kind %x" % kind)
            handler(word)
        except RecordError as error:
            self.errors.append((self.records - 1, str(error)))

    def _count(self, bits):
        self.row_bits += bits
        self.slice_bits += bits
        if self.refresh:
            self.refresh_bits += bits

    def _slice_start(self, word):
        if self.in_slice:
            raise UndefinedInput("SLICE_START inside a slice")
        self.in_slice = True
        self.codec = field(word, 59, 59)
        self.slice_qp = field(word, 58, 53)
        self.stream = field(word, 52, 51)
        self.states = init_contexts(self.init_words, self.slice_qp)
        self.refresh = False
        self.bits = []
        self.coder = ArithmeticEncoder(self.bits)
        self.coded_bin = False
        self.slice_bits = 0
        self.raw_bits = 0
        if self.trace:
            self.slices.append({"slice_qp": self.slice_qp, "bins": []})

    def _ctu_start(self, word):
        if not self.in_slice:
            raise RecordError("CTU_START outside a slice")
        self.refresh = bool(field(word, 45, 45))

    def _raw(self, word):
        if not self.in_slice or self.coded_bin:
            raise RecordError("RAW after the first bin")
        count = field(word, 36, 32) + 1
        value = field(word, 31, 0)
        self.bits.extend((value >> (count - 1 - index)) & 1 for index in range(count))
        self.raw_bits += count

    def _bins(self, word):
        if not self.in_slice:
            raise RecordError("record outside a slice")
        bins, rice = binarize(word, self.rice)
        for kind, value, context in bins:
            if kind == CONTEXT and (context >= LOADED_CONTEXTS or self.states[context] is None):
                raise UndefinedInput("context %d is not loaded" % context)
        self.rice = rice
        self.coded_bin = True
        for kind, value, context in bins:
            if kind == CONTEXT:
                self.states[context], shifts = self.coder.decision(self.states[context], value)
                self.context_bins += 1
            elif kind == TERMINATE:
                shifts = self.coder.terminate(value)
                self.terminate_bins += 1
            else:
                shifts = self.coder.bypass(value)
                self.bypass_bins += 1
            self._count(shifts)
        if self.trace:
            self.slices[-1]["bins"].extend(bins)

    def _row_end(self, word):
        if self.stream is None:
            raise RecordError("ROW_END before the first slice")
        self.events.append(("row", self.stream, field(word, 59, 54), self.row_bits, self.refresh_bits))
        self.row_bits = 0
        self.refresh_bits = 0

    def _slice_end(self, word):
        if not self.in_slice:
            raise RecordError("SLICE_END outside a slice")
        self._count(self.coder.terminate(1))
        self.terminate_bins += 1
        data = emulation_prevention(pack_bits(self.bits))
        self.words.extend(pack_words(data))
        self.events.append(("extra", self.stream, 8 * len(data) - self.slice_bits))
        if self.trace:
            self.slices[-1]["bins"].append((TERMINATE, 1, None))
            self.slices[-1].update(raw_bits=self.raw_bits, bits=list(self.bits), data=data)
        self.in_slice = False
        self.bits = None
        self.coder = None


def run_engine(init_words, records, trace=False):
    engine = SliceEngine(init_words, trace)
    for word in records:
        engine.push(word)
    return engine
