from dataclasses import dataclass, replace

STREAMS = 4
X_LIMIT = (1 << 24) - 1
V_LIMIT = (1 << 26) - 1
ROWS_MIN = 2
ROWS_MAX = 34


def log2q(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    return 8 * exponent + (((value << 3) >> exponent) & 7)


def clip3(low, high, value):
    if value < low:
        return low
    if value > high:
        return high
    return value


@dataclass(frozen=True)
class Settings:
    target: int = 0
    buffer: int = 0
    rows: int = 34
    qp_register: int = 0x00330020
    refresh: int = 0

    @property
    def qp_init(self):
        return self.qp_register & 0x3F

    @property
    def qp_min(self):
        return (self.qp_register >> 8) & 0x3F

    @property
    def qp_max(self):
        return (self.qp_register >> 16) & 0x3F

    def registers(self):
        return [self.target, self.buffer, self.rows, self.qp_register, self.refresh]


def buffer_term(v, b):
    if v >= b - (b >> 3):
        return 8
    if v >= (b >> 1) + (b >> 2):
        return 4
    if v >= (b >> 1) + (b >> 3):
        return 2
    if v >= b >> 1:
        return 1
    if v < b >> 3:
        return -2
    if v < b >> 2:
        return -1
    return 0


def stats_word(bits, refresh_bits, qp, complexity_log):
    assert bits < (1 << 24) and refresh_bits < (1 << 24)
    return bits | refresh_bits << 24 | qp << 48 | complexity_log << 54


def unpack_stats(word):
    return (word & 0xFFFFFF, (word >> 24) & 0xFFFFFF, (word >> 48) & 0x3F, (word >> 54) & 0xFF)


class StreamState:
    def __init__(self):
        self.restart()

    def restart(self):
        self.v = 0
        self.x = 0
        self.completed = False
        self.pending = []
        self.need_bits = False
        self.next_row = 0
        self.active = None


class RateController:
    def __init__(self):
        self.registers = [Settings() for _ in range(STREAMS)]
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.stats = {}
        self.results = [[] for _ in range(STREAMS)]
        self.overflow = [False] * STREAMS
        self.v_trace = [[] for _ in range(STREAMS)]

    # RC_ROWS stores its six-bit field held to ROWS_MIN..ROWS_MAX.
    def write_settings(self, stream, settings):
        self.registers[stream] = replace(settings, rows=clip3(ROWS_MIN, ROWS_MAX, settings.rows & 0x3F))

    def restart(self, stream):
        self.streams[stream].restart()

    def reset(self):
        for state in self.streams:
            state.restart()

    def complexity(self, stream, row, value):
        state = self.streams[stream]
        settings = self.registers[stream] if row == 0 else None
        state.pending.append((row, max(value, 1), settings))
        self._issue(stream)

    def extra_bits(self, stream, bits):
        state = self.streams[stream]
        state.x = min(state.x + bits, X_LIMIT)

    def row_bits(self, stream, row, bits, refresh_bits):
        state = self.streams[stream]
        if state.active is None or state.active[0] != row:
            raise ValueError("row count of stream %d row %d without its QP" % (stream, row))
        _, qp, complexity_log, settings = state.active
        state.v = clip3(0, V_LIMIT, state.v + bits + state.x - settings.target)
        state.x = 0
        if state.v > settings.buffer:
            self.overflow[stream] = True
        self.v_trace[stream].append(state.v)
        self.stats[64 * stream + row] = stats_word(bits, refresh_bits, qp, complexity_log)
        if row == settings.rows - 1:
            state.completed = True
        state.need_bits = False
        self._issue(stream)

    def _issue(self, stream):
        state = self.streams[stream]
        if state.need_bits or not state.pending:
            return
        row, value, settings = state.pending.pop(0)
        if row != state.next_row:
            raise ValueError("complexity of stream %d row %d, expected row %d" % (stream, row, state.next_row))
        if settings is None:
            settings = state.active[3]
        if state.completed:
            bits_p, refresh_p, qp_p, log_p = unpack_stats(self.stats[64 * stream + row])
            d = log2q(bits_p) + log2q(value) - log_p - log2q(settings.target)
            base = qp_p + clip3(-4, 4, (3 * d + 2) >> 2)
            offset = clip3(-4, 7, (3 * (log2q(refresh_p) - log2q(settings.refresh)) + 2) >> 2)
        else:
            base = settings.qp_init
            offset = 0
        qp = clip3(settings.qp_min, settings.qp_max, base + buffer_term(state.v, settings.buffer))
        self.results[stream].append(stream << 16 | row << 10 | qp << 4 | (offset & 0xF))
        state.active = (row, qp, log2q(value), settings)
        state.need_bits = True
        state.next_row = 0 if row == settings.rows - 1 else row + 1
