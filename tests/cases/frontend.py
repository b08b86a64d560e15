import math

from model import records as rec
from model.records import FL, TU, EGK, UEGK, UEGK_SIGNED, TERM, TABLE

# CONTEXT RANGES IN THE INIT TABLE
# H.264 uses its own ctxIdx numbering for cabac_init_idc 0. The HEVC contexts of one init type follow the
# order of ITU-T H.265 Table 9-4, from 512 for initType 1 and from 768 for initType 2.
H264_BASE = 0
HEVC_P_BASE = 512
HEVC_P_CABAC_INIT_BASE = 768

HEVC_LAYOUT = (
    ("sao_merge", 1), ("sao_type", 1), ("split_cu", 3), ("transquant_bypass", 1), ("cu_skip", 3),
    ("pred_mode", 1), ("part_mode", 4), ("prev_intra_luma", 1), ("intra_chroma", 1),
    ("rqt_root_cbf", 1), ("merge_flag", 1), ("merge_idx", 1), ("inter_pred_idc", 5),
    ("ref_idx", 2), ("mvp_flag", 1), ("split_transform", 3), ("cbf_luma", 2), ("cbf_chroma", 4),
    ("mvd_gt0", 1), ("mvd_gt1", 1), ("cu_qp_delta_abs", 2), ("transform_skip", 2),
    ("last_x_prefix", 18), ("last_y_prefix", 18), ("coded_sub_block", 4), ("sig_coeff", 44),
    ("gt1", 24), ("gt2", 6),
)
HEVC_OFFSET = {}
_position = 0
for _name, _count in HEVC_LAYOUT:
    HEVC_OFFSET[_name] = _position
    _position += _count
HEVC_CONTEXTS = _position


class Records:
    def __init__(self):
        self.words = []
        self.names = []

    def add(self, word, name):
        self.words.append(word)
        self.names.append(name)

    def extend(self, other):
        self.words += other.words
        self.names += other.names

    def flag(self, name, ctx, value):
        self.add(rec.se(FL, value, ctx0=ctx, cmax=1), name)

    def fixed(self, name, ctx0, ctx1, value, count, shift=0, cap=0):
        self.add(rec.se(FL, value, ctx0=ctx0, ctx1=ctx1, shift=shift, cap=cap, cmax=count), name)

    def bypass(self, name, value, count):
        while count > 16:
            count -= 16
            self.add(rec.se(FL, (value >> count) & 0xFFFF, cmax=16, bypass=1), name)
        if count:
            self.add(rec.se(FL, value & ((1 << count) - 1), cmax=count, bypass=1), name)

    def unary(self, name, value, cmax, ctx0, ctx1, shift=0, cap=0):
        self.add(rec.se(TU, value, ctx0=ctx0, ctx1=ctx1, shift=shift, cap=cap, cmax=cmax), name)

    def unary_bypass(self, name, value, cmax):
        self.add(rec.se(TU, value, cmax=cmax, bypass=1), name)

    def exp_golomb(self, name, value, k):
        self.add(rec.se(EGK, value, k=k), name)

    def uegk(self, name, value, cutoff, k, ctx0, ctx1, shift=0, cap=0, signed=False):
        self.add(rec.se(UEGK_SIGNED if signed else UEGK, value & 0xFFFF, ctx0=ctx0, ctx1=ctx1,
                        shift=shift, cap=cap, k=k, cmax=cutoff), name)

    def table(self, name, number, value, ctx0):
        self.add(rec.se(TABLE, value, ctx0=ctx0, k=number), name)

    def term(self):
        self.add(rec.se(TERM, 0), "end_of_slice")

    def raw_bits(self, bits, rng, pieces=0):
        position = 0
        while position < len(bits):
            if pieces:
                count = -(-len(bits) // pieces)
            else:
                count = rng.choice((8, 16, 24, 32, 32, 5, 13))
            count = min(len(bits) - position, count)
            value = int("".join(map(str, bits[position:position + count])), 2)
            self.add(rec.raw(value, count), "header")
            position += count


# HEADER BITS
def ue(value):
    code = value + 1
    length = code.bit_length()
    return [0] * (length - 1) + [(code >> (length - 1 - index)) & 1 for index in range(length)]


def se_code(value):
    return ue(2 * value - 1 if value > 0 else -2 * value)


def bits_of(value, count):
    return [(value >> (count - 1 - index)) & 1 for index in range(count)]


def h264_slice_header(first_mb, frame_num, poc_lsb, qp_delta, idr=False):
    bits = bits_of(0x65 if idr else 0x41, 8)
    bits += ue(first_mb) + ue(5) + ue(0) + bits_of(frame_num & 15, 4)
    if idr:
        bits += ue(0)
    bits += bits_of(poc_lsb & 255, 8)
    bits += [0, 0] if not idr else []
    bits += [0, 0] if idr else [0]
    bits += ue(0) + se_code(qp_delta) + ue(0) + se_code(0) + se_code(0)
    while len(bits) % 8:
        bits.append(1)
    return bits


def hevc_slice_header(first, address, address_bits, poc_lsb, qp_delta, cabac_init):
    bits = bits_of(0x0201, 16)
    bits += [1 if first else 0] + ue(0)
    if not first:
        bits += bits_of(address, address_bits)
    bits += ue(1) + bits_of(poc_lsb & 255, 8) + [1] + [1] + [0, 0] + [0] + [cabac_init]
    bits += ue(0) + se_code(qp_delta) + [1]
    bits.append(1)
    while len(bits) % 8:
        bits.append(0)
    return bits


# TRANSFORM AND QUANTIZATION
_DCT = {}


def dct_matrix(size):
    if size not in _DCT:
        rows = []
        for u in range(size):
            scale = math.sqrt((1 if u == 0 else 2) / size)
            rows.append([scale * math.cos(math.pi * (2 * x + 1) * u / (2 * size)) for x in range(size)])
        _DCT[size] = rows
    return _DCT[size]


def residual_block(rng, size, sigma, rho):
    innovation = sigma * math.sqrt(1 - rho * rho)
    block = [[0.0] * size for _ in range(size)]
    for y in range(size):
        for x in range(size):
            left = block[y][x - 1] if x else rng.gauss(0, sigma)
            above = block[y - 1][x] if y else rng.gauss(0, sigma)
            mean = rho * (left + above) - rho * rho * (block[y - 1][x - 1] if x and y else 0.0)
            block[y][x] = mean + rng.gauss(0, innovation)
    return block


def quantized_levels(rng, size, sigma, rho, qp, intra=False):
    matrix = dct_matrix(size)
    block = residual_block(rng, size, sigma, rho)
    rows = [[sum(block[y][x] * matrix[u][x] for x in range(size)) for u in range(size)] for y in range(size)]
    step = 2 ** ((qp - 4) / 6)
    offset = 1 / 3 if intra else 1 / 6
    levels = [[0] * size for _ in range(size)]
    for v in range(size):
        for u in range(size):
            coefficient = sum(rows[y][u] * matrix[v][y] for y in range(size))
            magnitude = int(abs(coefficient) / step + offset)
            levels[v][u] = -magnitude if coefficient < 0 else magnitude
    return levels


# HEVC RESIDUAL CODING (ITU-T H.265 clause 7.3.8.11)
def diagonal_scan(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


GROUP_INDEX = (0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7) + (8,) * 8 + (9,) * 8
MIN_IN_GROUP = (0, 1, 2, 3, 4, 6, 8, 12, 16, 24)
SIG_MAP_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


class HevcResidual:
    def __init__(self, out, base, sign_hiding=True):
        self.out = out
        self.base = base
        self.sign_hiding = sign_hiding

    def ctx(self, name, offset=0):
        return self.base + HEVC_OFFSET[name] + offset

    def last_position(self, position, log2, chroma, name):
        prefix = GROUP_INDEX[position]
        if chroma:
            offset, shift = 15, log2 - 2
        else:
            offset, shift = 3 * (log2 - 2) + ((log2 - 1) >> 2), (log2 + 1) >> 2
        cmax = (log2 << 1) - 1
        self.out.unary(name, prefix, cmax, self.ctx(name, offset), self.ctx(name, offset), shift, 7)
        return prefix

    def last_suffix(self, position, prefix):
        if prefix > 3:
            length = (prefix >> 1) - 1
            self.out.bypass("last_suffix", position - MIN_IN_GROUP[prefix], length)

    def code(self, levels, log2, chroma):
        size = 1 << log2
        blocks = 1 << (log2 - 2)
        sub_scan = diagonal_scan(blocks)
        scan = diagonal_scan(4)
        positions = [(xs * 4 + xp, ys * 4 + yp) for xs, ys in sub_scan for xp, yp in scan]
        last = max(index for index, (x, y) in enumerate(positions) if levels[y][x])
        last_x, last_y = positions[last]

        prefix_x = self.last_position(last_x, log2, chroma, "last_x_prefix")
        prefix_y = self.last_position(last_y, log2, chroma, "last_y_prefix")
        self.last_suffix(last_x, prefix_x)
        self.last_suffix(last_y, prefix_y)

        coded = {}
        previous_greater1 = None
        last_block = last >> 4
        for block in range(last_block, -1, -1):
            xs, ys = sub_scan[block]
            values = [levels[ys * 4 + yp][xs * 4 + xp] for xp, yp in scan]
            nonzero = any(values)

            infer_dc = False
            if 0 < block < last_block:
                right = coded.get((xs + 1, ys), 0) if xs + 1 < blocks else 0
                below = coded.get((xs, ys + 1), 0) if ys + 1 < blocks else 0
                offset = min(right + below, 1) + (2 if chroma else 0)
                self.out.flag("coded_sub_block", self.ctx("coded_sub_block", offset), int(nonzero))
                coded[(xs, ys)] = int(nonzero)
                if not nonzero:
                    continue
                infer_dc = True
            else:
                coded[(xs, ys)] = 1

            start = (last & 15) - 1 if block == last_block else 15
            significant = [(last & 15)] if block == last_block else []
            for n in range(start, -1, -1):
                if n == 0 and infer_dc:
                    significant.append(0)
                    break
                x, y = xs * 4 + scan[n][0], ys * 4 + scan[n][1]
                flag = int(values[n] != 0)
                offset = self.sig_context(x, y, xs, ys, log2, chroma, coded, blocks)
                self.out.flag("sig_coeff", self.ctx("sig_coeff", offset), flag)
                if flag:
                    significant.append(n)
                    infer_dc = False
            if not significant:
                continue

            context_set = 0 if block == 0 or chroma else 2
            if previous_greater1 == 0:
                context_set += 1
            greater1_ctx = 1
            greater1 = {}
            first_greater1 = None
            for n in significant[:8]:
                flag = int(abs(values[n]) > 1)
                self.out.flag("gt1", self.ctx("gt1", context_set * 4 + greater1_ctx + (16 if chroma else 0)), flag)
                greater1[n] = flag
                if flag:
                    greater1_ctx = 0
                    if first_greater1 is None:
                        first_greater1 = n
                elif 0 < greater1_ctx < 3:
                    greater1_ctx += 1
            previous_greater1 = greater1_ctx
            greater2 = {}
            if first_greater1 is not None:
                flag = int(abs(values[first_greater1]) > 2)
                self.out.flag("gt2", self.ctx("gt2", context_set + (4 if chroma else 0)), flag)
                greater2[first_greater1] = flag

            hidden = self.sign_hiding and significant[0] - significant[-1] > 3
            signs = [int(values[n] < 0) for n in significant]
            if hidden:
                signs = signs[:-1]
            value = 0
            for sign in signs:
                value = value << 1 | sign
            self.out.bypass("sign", value, len(signs))

            remaining = []
            for index, n in enumerate(significant):
                base = 1 + greater1.get(n, 0) + greater2.get(n, 0)
                if base == ((3 if n == first_greater1 else 2) if index < 8 else 1):
                    remaining.append((base, abs(values[n]) - base))
            for start in range(0, len(remaining), 3):
                self.out.add(rec.levels(remaining[start:start + 3], int(start == 0)), "remaining_level")

    @staticmethod
    def sig_context(x, y, xs, ys, log2, chroma, coded, blocks):
        if log2 == 2:
            sig = SIG_MAP_4X4[(y << 2) + x]
        elif x + y == 0:
            sig = 0
        else:
            previous = 0
            if xs < blocks - 1:
                previous += coded.get((xs + 1, ys), 0)
            if ys < blocks - 1:
                previous += coded.get((xs, ys + 1), 0) << 1
            xp, yp = x & 3, y & 3
            if previous == 0:
                sig = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
            elif previous == 1:
                sig = 2 if yp == 0 else 1 if yp == 1 else 0
            elif previous == 2:
                sig = 2 if xp == 0 else 1 if xp == 1 else 0
            else:
                sig = 2
            if not chroma:
                if (xs, ys) != (0, 0):
                    sig += 3
                sig += 9 if log2 == 3 else 21
            else:
                sig += 9 if log2 == 3 else 12
        return 27 + sig if chroma else sig


# HEVC CODING TREE (ITU-T H.265 clauses 7.3.8.4 to 7.3.8.10)
class HevcCoder:
    def __init__(self, rng, out, base, qp, sigma=6.0, chroma_sigma=2.5, rho=0.6, skip=0.3,
                 merge=0.4, split64=0.9, split32=0.6, split16=0.3, tu_split=0.3, references=2,
                 min_cb_log2=3, motion=6.0):
        self.rng = rng
        self.out = out
        self.base = base
        self.qp = qp
        self.sigma = sigma
        self.chroma_sigma = chroma_sigma
        self.rho = rho
        self.skip = skip
        self.merge = merge
        self.split = {6: split64, 5: split32, 4: split16, 3: 0.0}
        self.tu_split = tu_split
        self.references = references
        self.min_cb_log2 = min_cb_log2
        self.motion = motion
        self.residual = HevcResidual(out, base)

    def ctx(self, name, offset=0):
        return self.base + HEVC_OFFSET[name] + offset

    def ctu(self, intra):
        self.qp_delta_coded = False
        self.quadtree(6, 0, intra)

    def quadtree(self, log2, depth, intra):
        rng = self.rng
        split = log2 > self.min_cb_log2 and rng.random() < self.split[log2]
        if log2 > self.min_cb_log2:
            self.out.flag("split_cu", self.ctx("split_cu", rng.randrange(3)), int(split))
        if split:
            for _ in range(4):
                self.quadtree(log2 - 1, depth + 1, intra)
        else:
            self.coding_unit(log2, intra)

    def coding_unit(self, log2, intra):
        rng = self.rng
        skip = not intra and rng.random() < self.skip
        self.out.flag("cu_skip", self.ctx("cu_skip", rng.randrange(3)), int(skip))
        if skip:
            self.merge_index(rng.randrange(5) if rng.random() < 0.5 else 0)
            return
        self.out.flag("pred_mode", self.ctx("pred_mode"), int(intra))
        if intra:
            if log2 == self.min_cb_log2:
                self.out.flag("part_mode", self.ctx("part_mode"), 1)
            self.out.flag("prev_intra_luma", self.ctx("prev_intra_luma"), int(rng.random() < 0.6))
            if rng.random() < 0.6:
                self.out.unary_bypass("mpm_idx", rng.randrange(3), 2)
            else:
                self.out.bypass("rem_intra_luma", rng.randrange(32), 5)
            chroma_mode = rng.random() < 0.3
            self.out.flag("intra_chroma", self.ctx("intra_chroma"), int(chroma_mode))
            if chroma_mode:
                self.out.bypass("intra_chroma", rng.randrange(4), 2)
            self.transform_tree(log2, 0, True, True)
            return
        partitions = 1
        if log2 > self.min_cb_log2 or log2 == 3:
            part = rng.choice((0, 0, 0, 1, 2))
            self.out.table("part_mode", 2, part, self.ctx("part_mode"))
            partitions = 1 if part == 0 else 2
        else:
            part = rng.choice((0, 0, 1, 2, 3))
            self.out.table("part_mode", 3, part, self.ctx("part_mode"))
            partitions = (1, 2, 2, 4)[part]
        merged_2nx2n = False
        for index in range(partitions):
            merge = rng.random() < self.merge
            self.out.flag("merge_flag", self.ctx("merge_flag"), int(merge))
            if merge:
                self.merge_index(rng.randrange(5) if rng.random() < 0.5 else 0)
                merged_2nx2n = partitions == 1
                continue
            if self.references > 1:
                self.reference_index(rng.randrange(self.references) if rng.random() < 0.4 else 0)
            self.mvd(self.motion_value(), self.motion_value())
            self.out.flag("mvp_flag", self.ctx("mvp_flag"), rng.randrange(2))
        coded = True
        if not merged_2nx2n:
            coded = rng.random() < 0.85
            self.out.flag("rqt_root_cbf", self.ctx("rqt_root_cbf"), int(coded))
        if coded:
            self.transform_tree(log2, 0, False, True)

    def motion_value(self):
        value = int(self.rng.expovariate(1 / self.motion))
        if self.rng.random() < 0.02:
            value = self.rng.randrange(64, 4000)
        return value if self.rng.random() < 0.5 else -value

    def merge_index(self, value):
        self.out.flag("merge_idx", self.ctx("merge_idx"), int(value > 0))
        if value > 0:
            self.out.unary_bypass("merge_idx", value - 1, 3)

    def reference_index(self, value):
        cmax = self.references - 1
        self.out.unary("ref_idx", min(value, 2), min(cmax, 2), self.ctx("ref_idx"), self.ctx("ref_idx", 1))
        if value >= 2 and cmax > 2:
            self.out.unary_bypass("ref_idx", value - 2, cmax - 2)

    def mvd(self, x, y):
        out = self.out
        out.flag("mvd_flags", self.ctx("mvd_gt0"), int(x != 0))
        out.flag("mvd_flags", self.ctx("mvd_gt0"), int(y != 0))
        if x:
            out.flag("mvd_flags", self.ctx("mvd_gt1"), int(abs(x) > 1))
        if y:
            out.flag("mvd_flags", self.ctx("mvd_gt1"), int(abs(y) > 1))
        for value in (x, y):
            if value:
                if abs(value) > 1:
                    out.exp_golomb("mvd_remainder", abs(value) - 2, 1)
                out.bypass("mvd_sign", int(value < 0), 1)

    def transform_tree(self, log2, depth, intra, parent_chroma):
        rng = self.rng
        split = log2 > 5
        if 2 < log2 <= 5 and depth < 2:
            split = rng.random() < self.tu_split
            self.out.flag("split_transform", self.ctx("split_transform", 5 - log2), int(split))
        chroma_levels = [None, None]
        cbf_chroma = [False, False]
        if log2 > 2 and parent_chroma:
            for component in range(2):
                if not split:
                    chroma_levels[component] = quantized_levels(rng, 1 << (log2 - 1), self.chroma_sigma,
                                                                self.rho, self.qp, intra)
                    cbf_chroma[component] = any(any(row) for row in chroma_levels[component])
                else:
                    cbf_chroma[component] = rng.random() < 0.7
                self.out.flag("cbf_chroma", self.ctx("cbf_chroma", depth), int(cbf_chroma[component]))
        if split:
            for _ in range(4):
                self.transform_tree(log2 - 1, depth + 1, intra, any(cbf_chroma))
            return
        luma = quantized_levels(rng, 1 << log2, self.sigma, self.rho, self.qp, intra)
        cbf_luma = any(any(row) for row in luma)
        if intra or depth > 0 or any(cbf_chroma):
            self.out.flag("cbf_luma", self.ctx("cbf_luma", 1 if depth == 0 else 0), int(cbf_luma))
        elif not cbf_luma:
            luma[0][0] = 1
            cbf_luma = True
        if (cbf_luma or any(cbf_chroma)) and not self.qp_delta_coded:
            delta = rng.choice((0, 0, 0, 1, -1, 2, -3, 7))
            self.out.uegk("cu_qp_delta", delta, 5, 0, self.ctx("cu_qp_delta_abs"),
                          self.ctx("cu_qp_delta_abs", 1), signed=True)
            self.qp_delta_coded = True
        if cbf_luma:
            self.residual.code(luma, log2, False)
        for component in range(2):
            if cbf_chroma[component] and chroma_levels[component] is not None:
                self.residual.code(chroma_levels[component], log2 - 1, True)


# H.264 MACROBLOCK LAYER (ITU-T H.264 clauses 7.3.5 and 9.3.3.1)
ZIGZAG_4X4 = ((0, 0), (1, 0), (0, 1), (0, 2), (1, 1), (2, 0), (3, 0), (2, 1),
              (1, 2), (0, 3), (1, 3), (2, 2), (3, 1), (3, 2), (2, 3), (3, 3))
CBF_OFFSET = {2: 8, 3: 12, 4: 16}
SIG_OFFSET = {2: 29, 3: 44, 4: 47}
LEVEL_OFFSET = {2: 20, 3: 30, 4: 39}


class H264Coder:
    def __init__(self, rng, out, base, qp, sigma=5.0, chroma_sigma=2.0, rho=0.6, skip=0.4,
                 references=2, motion=5.0):
        self.rng = rng
        self.out = out
        self.base = base
        self.qp = qp
        self.sigma = sigma
        self.chroma_sigma = chroma_sigma
        self.rho = rho
        self.skip = skip
        self.references = references
        self.motion = motion
        self.previous_qp_delta = 0

    def ctx(self, index):
        return self.base + index

    def macroblock(self, intra, left_skip, above_skip):
        rng = self.rng
        out = self.out
        skip = not intra and rng.random() < self.skip
        out.flag("mb_skip_flag", self.ctx(11 + int(not left_skip) + int(not above_skip)), int(skip))
        if skip:
            self.previous_qp_delta = 0
            return True
        if intra:
            out.table("mb_type", 0, 4, self.ctx(14))
            out.flag("mb_type", self.ctx(17), 0)
            for _ in range(16):
                predicted = rng.random() < 0.5
                out.flag("intra_pred_mode", self.ctx(68), int(predicted))
                if not predicted:
                    out.fixed("intra_pred_mode", self.ctx(69), self.ctx(69), rng.randrange(8), 3)
            out.unary("intra_chroma_pred_mode", rng.randrange(4), 3, self.ctx(64 + rng.randrange(3)),
                      self.ctx(67))
        else:
            mb_type = rng.choice((0, 0, 0, 1, 2, 3))
            out.table("mb_type", 0, mb_type, self.ctx(14))
            partitions = (1, 2, 2, 4)[mb_type]
            motion_vectors = partitions
            if mb_type == 3:
                motion_vectors = 0
                for _ in range(4):
                    sub = rng.choice((0, 0, 1, 2, 3))
                    out.table("sub_mb_type", 1, sub, self.ctx(21))
                    motion_vectors += (1, 2, 2, 4)[sub]
            if self.references > 1:
                for _ in range(partitions):
                    value = rng.randrange(self.references) if rng.random() < 0.3 else 0
                    out.unary("ref_idx", value, 32, self.ctx(54 + rng.randrange(4)), self.ctx(58), 1, 1)
            for _ in range(motion_vectors):
                for offset in (40, 47):
                    value = int(rng.expovariate(1 / self.motion))
                    if rng.random() < 0.02:
                        value = rng.randrange(100, 8000)
                    value = -value if rng.random() < 0.5 else value
                    out.uegk("mvd", value, 9, 3, self.ctx(offset + rng.randrange(3)), self.ctx(offset + 2),
                             0, 4, signed=True)
        luma = [quantized_levels(rng, 4, self.sigma, self.rho, self.qp, intra) for _ in range(16)]
        chroma_dc = [[self.chroma_value() for _ in range(4)] for _ in range(2)]
        chroma_ac = [[self.chroma_value() if rng.random() < 0.25 else 0 for _ in range(15)] for _ in range(8)]
        pattern = 0
        for block8 in range(4):
            if any(any(any(row) for row in luma[4 * block8 + index]) for index in range(4)):
                pattern |= 1 << block8
        chroma_pattern = 2 if any(any(block) for block in chroma_ac) else 1 if any(any(b) for b in chroma_dc) else 0
        for block8 in range(4):
            out.flag("coded_block_pattern", self.ctx(73 + rng.randrange(4)), (pattern >> block8) & 1)
        out.unary("coded_block_pattern", chroma_pattern, 2, self.ctx(77 + rng.randrange(4)),
                  self.ctx(81 + rng.randrange(4)))
        if pattern or chroma_pattern:
            delta = rng.choice((0, 0, 0, 0, 1, -1, 2, -2, 5, -26, 25))
            mapped = 2 * delta - 1 if delta > 0 else -2 * delta
            out.unary("mb_qp_delta", mapped, 255, self.ctx(60 + int(self.previous_qp_delta != 0)), self.ctx(61),
                      0, 2)
            self.previous_qp_delta = delta
        else:
            self.previous_qp_delta = 0
        for block8 in range(4):
            if pattern >> block8 & 1:
                for index in range(4):
                    levels = luma[4 * block8 + index]
                    self.block([levels[y][x] for x, y in ZIGZAG_4X4], 2)
        if chroma_pattern:
            for component in range(2):
                self.block(chroma_dc[component], 3)
        if chroma_pattern == 2:
            for block in chroma_ac:
                self.block(block, 4)
        return False

    def chroma_value(self):
        if self.rng.random() < 0.5:
            return 0
        value = 1 + int(self.rng.expovariate(0.7))
        return -value if self.rng.random() < 0.5 else value

    def block(self, coefficients, category):
        rng = self.rng
        out = self.out
        coded = any(coefficients)
        out.flag("coded_block_flag", self.ctx(85 + CBF_OFFSET[category] + rng.randrange(4)), int(coded))
        if not coded:
            return
        last = max(index for index, value in enumerate(coefficients) if value)
        for index in range(len(coefficients) - 1):
            position = min(index, 2) if category == 3 else index
            significant = int(coefficients[index] != 0)
            out.flag("significant_coeff", self.ctx(105 + SIG_OFFSET[category] + position), significant)
            if significant:
                out.flag("last_significant_coeff", self.ctx(166 + SIG_OFFSET[category] + position),
                         int(index == last))
                if index == last:
                    break
        greater1 = 0
        equal1 = 0
        for index in range(last, -1, -1):
            value = coefficients[index]
            if not value:
                continue
            first = 0 if greater1 else min(4, 1 + equal1)
            rest = 5 + min(4 - (1 if category == 3 else 0), greater1)
            offset = 227 + LEVEL_OFFSET[category]
            out.uegk("coeff_abs_level_minus1", abs(value) - 1, 14, 0, self.ctx(offset + first),
                     self.ctx(offset + rest))
            out.bypass("coeff_sign_flag", int(value < 0), 1)
            if abs(value) > 1:
                greater1 += 1
            else:
                equal1 += 1
