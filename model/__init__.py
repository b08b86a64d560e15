from .binarize import RecordError, binarize, exp_golomb, rice_level, truncated_unary
from .coder import ArithmeticDecoder, ArithmeticEncoder, ByteEncoder
from .cycles import CycleModel, predict
from .engine import SliceEngine, UndefinedInput, emulation_prevention, init_contexts, run_engine, word_hex
from .rate import RateController, Settings, log2q
