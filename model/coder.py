from .tables import RANGE_LPS, NEXT_LPS, NEXT_MPS


def next_state(state, bin_value):
    index = state & 63
    mps = state >> 6
    if bin_value == mps:
        return mps << 6 | NEXT_MPS[index]
    if index == 0:
        mps = 1 - mps
    return mps << 6 | NEXT_LPS[index]


# ITU-T H.264 clause 9.3.4.2, bit-serial, writing into the bit list of the slice
class ArithmeticEncoder:

    def __init__(self, bits):
        self.bits = bits
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        self.bits.extend([1 - bit] * self.outstanding)
        self.outstanding = 0

    def renormalize(self):
        shifts = 0
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1
            shifts += 1
        return shifts

    def decision(self, state, bin_value):
        index = state & 63
        lps = RANGE_LPS[index][(self.range >> 6) & 3]
        self.range -= lps
        if bin_value != state >> 6:
            self.low += self.range
            self.range = lps
        return next_state(state, bin_value), self.renormalize()

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        return 1

    def terminate(self, bin_value):
        self.range -= 2
        if not bin_value:
            return self.renormalize()
        self.low += self.range
        self.range = 2
        shifts = self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)
        return shifts


# Second formulation for the tests: a byte-oriented low register with carry propagation into
# buffered bytes. The first bit is suppressed by starting with 23 free bits.
class ByteEncoder:

    def __init__(self):
        self.data = bytearray()
        self.tail = []
        self.low = 0
        self.range = 510
        self.bits_left = 23
        self.buffered = 0
        self.buffered_byte = 0xFF

    def _write_out(self):
        lead = self.low >> (24 - self.bits_left)
        self.bits_left += 8
        self.low &= 0xFFFFFFFF >> self.bits_left
        if lead == 0xFF:
            self.buffered += 1
        elif self.buffered > 0:
            carry = lead >> 8
            self.data.append((self.buffered_byte + carry) & 0xFF)
            self.buffered_byte = lead & 0xFF
            while self.buffered > 1:
                self.data.append((0xFF + carry) & 0xFF)
                self.buffered -= 1
        else:
            self.buffered = 1
            self.buffered_byte = lead

    def _test(self):
        if self.bits_left < 12:
            self._write_out()

    def decision(self, state, bin_value):
        lps = RANGE_LPS[state & 63][(self.range >> 6) & 3]
        self.range -= lps
        if bin_value != state >> 6:
            shifts = 0
            while (lps << shifts) < 256:
                shifts += 1
            self.low = (self.low + self.range) << shifts
            self.range = lps << shifts
            self.bits_left -= shifts
        elif self.range < 256:
            self.low <<= 1
            self.range <<= 1
            self.bits_left -= 1
        self._test()
        return next_state(state, bin_value)

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        self.bits_left -= 1
        self._test()

    def terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.low <<= 7
            self.range = 2 << 7
            self.bits_left -= 7
        elif self.range < 256:
            self.low <<= 1
            self.range <<= 1
            self.bits_left -= 1
        self._test()

    def finish(self):
        if self.low >> (32 - self.bits_left):
            self.data.append((self.buffered_byte + 1) & 0xFF)
            while self.buffered > 1:
                self.data.append(0x00)
                self.buffered -= 1
            self.low -= 1 << (32 - self.bits_left)
        else:
            if self.buffered > 0:
                self.data.append(self.buffered_byte)
            while self.buffered > 1:
                self.data.append(0xFF)
                self.buffered -= 1
        bits = [(byte >> (7 - index)) & 1 for byte in self.data for index in range(8)]
        count = 24 - self.bits_left
        bits += [((self.low >> 8) >> (count - 1 - index)) & 1 for index in range(count)]
        return bits + [1]


# ITU-T H.264 clause 9.3.3.2
class ArithmeticDecoder:

    def __init__(self, bits, position=0):
        self.bits = bits
        self.position = position
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = self.offset << 1 | self._read()

    def _read(self):
        bit = self.bits[self.position] if self.position < len(self.bits) else 0
        self.position += 1
        return bit

    def _renormalize(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self._read()

    def decision(self, state):
        index = state & 63
        mps = state >> 6
        lps = RANGE_LPS[index][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps
        else:
            bin_value = mps
        self._renormalize()
        return bin_value, next_state(state, bin_value)

    def bypass(self):
        self.offset = self.offset << 1 | self._read()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self._renormalize()
        return 0
