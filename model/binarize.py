from .records import (FL, TU, EGK, UEGK, UEGK_SIGNED, TERM, TABLE, SE, LEVELS, field)
from .tables import BIN_TABLES

CONTEXT = "context"
TERMINATE = "terminate"
BYPASS = "bypass"


class RecordError(Exception):
    pass


def fixed_length(value, count):
    return [(value >> (count - 1 - index)) & 1 for index in range(count)]


def truncated_unary(value, cmax):
    return [1] * value + ([0] if value < cmax else [])


def exp_golomb(value, k):
    bins = []
    while value >= (1 << k):
        bins.append(1)
        value -= 1 << k
        k += 1
    bins.append(0)
    bins.extend(fixed_length(value, k))
    return bins


def rice_level(value, k):
    if value < (4 << k):
        return [1] * (value >> k) + [0] + fixed_length(value, k)
    return [1, 1, 1, 1] + exp_golomb(value - (4 << k), k + 1)


def next_rice(k, base, value):
    return min(k + (1 if base + value > 3 * (1 << k) else 0), 4)


def context_of(index, ctx0, ctx1, shift, cap):
    if index == 0:
        return ctx0
    return ctx1 + min(index >> shift, cap)


def _context_bins(values, ctx0, ctx1, shift, cap):
    return [(CONTEXT, value, context_of(index, ctx0, ctx1, shift, cap))
            for index, value in enumerate(values)]


def _bypass_bins(values):
    return [(BYPASS, value, None) for value in values]


def binarize_se(word):
    binarization = field(word, 59, 57)
    bypass = field(word, 56, 56)
    ctx0 = field(word, 55, 46)
    ctx1 = field(word, 45, 36)
    shift = field(word, 35, 34)
    cap = field(word, 33, 31)
    k = field(word, 30, 27)
    cmax = field(word, 26, 19)
    value = field(word, 15, 0)

    if binarization == FL:
        if not 1 <= cmax <= 16:
            raise RecordError("FL length outside 1..16")
        values = fixed_length(value, cmax)
        return _bypass_bins(values) if bypass else _context_bins(values, ctx0, ctx1, shift, cap)

    if binarization == TU:
        if cmax == 0 or value > cmax or (bypass and cmax > 32):
            raise RecordError("TU value or cMax outside range")
        values = truncated_unary(value, cmax)
        return _bypass_bins(values) if bypass else _context_bins(values, ctx0, ctx1, shift, cap)

    if binarization == EGK:
        return _bypass_bins(exp_golomb(value, k))

    if binarization in (UEGK, UEGK_SIGNED):
        if cmax == 0:
            raise RecordError("UEGk uCoff of 0")
        signed = binarization == UEGK_SIGNED
        magnitude = abs(value - 0x10000 if signed and value >= 0x8000 else value)
        bins = _context_bins(truncated_unary(min(magnitude, cmax), cmax), ctx0, ctx1, shift, cap)
        if magnitude >= cmax:
            bins += _bypass_bins(exp_golomb(magnitude - cmax, k))
        if signed and magnitude != 0:
            bins += _bypass_bins([1 if value >= 0x8000 else 0])
        return bins

    if binarization == TERM:
        if value & 1:
            raise RecordError("TERM of 1")
        return [(TERMINATE, 0, None)]

    if binarization == TABLE:
        if k >= len(BIN_TABLES) or value not in BIN_TABLES[k]:
            raise RecordError("value outside the table")
        values, offsets = BIN_TABLES[k][value]
        return [(CONTEXT, bin_value, ctx0 + offset) for bin_value, offset in zip(values, offsets)]

    raise RecordError("binarization 7")


def binarize_levels(word, rice):
    count = field(word, 58, 57)
    if count == 0:
        raise RecordError("LEVELS count of 0")
    if field(word, 59, 59):
        rice = 0
    bins = []
    for index in range(count):
        base = field(word, 18 * index + 17, 18 * index + 16)
        value = field(word, 18 * index + 15, 18 * index)
        bins += _bypass_bins(rice_level(value, rice))
        rice = next_rice(rice, base, value)
    return bins, rice


def binarize(word, rice):
    kind = field(word, 63, 60)
    if kind == SE:
        return binarize_se(word), rice
    if kind == LEVELS:
        return binarize_levels(word, rice)
    return [], rice
