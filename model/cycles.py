from .binarize import BYPASS, RecordError, binarize
from .records import SLICE_START, SLICE_END, SE, LEVELS, kind_of

# The broadcast takes 256 cycles, and the engine adds about four: the registered word at the
# table, the boundary register, its own input register and the write of the last state word.
INIT_CYCLES = 260


def bin_groups(bins):
    context_bins = sum(1 for kind, _, _ in bins if kind != BYPASS)
    bypass_bins = len(bins) - context_bins
    if context_bins == 0:
        return max(1, -(-bypass_bins // 4))
    return context_bins + -(-max(0, bypass_bins - 4) // 4)


class CycleModel:
    def __init__(self):
        self.cycles = 0
        self.init_cycles = 0
        self.bins = 0
        self.bypass_bins = 0
        self.rice = 0

    def push(self, word):
        kind = kind_of(word)
        if kind == SLICE_START:
            self.cycles += INIT_CYCLES
            self.init_cycles += INIT_CYCLES
            return
        if kind in (SE, LEVELS):
            try:
                bins, self.rice = binarize(word, self.rice)
            except RecordError:
                self.cycles += 1
                return
            self.cycles += bin_groups(bins)
            self.bins += len(bins)
            self.bypass_bins += sum(1 for kind, _, _ in bins if kind == BYPASS)
            return
        if kind == SLICE_END:
            self.bins += 1
        self.cycles += 1

    def bins_per_cycle(self, with_init=True):
        cycles = self.cycles if with_init else self.cycles - self.init_cycles
        return self.bins / cycles if cycles else 0.0


def predict(records):
    model = CycleModel()
    for word in records:
        model.push(word)
    return model
