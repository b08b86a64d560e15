SLICE_START = 0x1
CTU_START = 0x2
RAW = 0x3
SE = 0x4
LEVELS = 0x5
ROW_END = 0x6
SLICE_END = 0x7

FL = 0
TU = 1
EGK = 2
UEGK = 3
UEGK_SIGNED = 4
TERM = 5
TABLE = 6

H264 = 0
HEVC = 1


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def kind_of(word):
    return field(word, 63, 60)


def slice_start(codec, slice_qp, stream):
    return SLICE_START << 60 | codec << 59 | slice_qp << 53 | stream << 51


def ctu_start(row, column, refresh=0):
    return CTU_START << 60 | row << 54 | column << 46 | refresh << 45


def raw(bits, count):
    assert 1 <= count <= 32 and 0 <= bits < (1 << count)
    return RAW << 60 | (count - 1) << 32 | bits


def se(binarization, value, ctx0=0, ctx1=0, shift=0, cap=0, k=0, cmax=0, bypass=0):
    assert 0 <= ctx0 < 1024 and 0 <= ctx1 < 1024 and 0 <= shift < 4 and 0 <= cap < 8
    assert 0 <= k < 16 and 0 <= cmax < 256
    return (SE << 60 | binarization << 57 | bypass << 56 | ctx0 << 46 | ctx1 << 36 | shift << 34
            | cap << 31 | k << 27 | cmax << 19 | (value & 0xFFFF))


def levels(pairs, first):
    assert 1 <= len(pairs) <= 3
    word = LEVELS << 60 | first << 59 | len(pairs) << 57
    for index, (base, remaining) in enumerate(pairs):
        assert 0 <= base < 4 and 0 <= remaining < 65536
        word |= (base << 16 | remaining) << (18 * index)
    return word


def row_end(row):
    return ROW_END << 60 | row << 54


def slice_end():
    return SLICE_END << 60
