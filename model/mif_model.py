"""Reference model of what Adrastea-MIF shows at its ports."""

from dataclasses import dataclass, field

BANKS = 4
ROWS = 8192
COLUMNS = 512
BURST_WORDS = 8
BURST_BYTES = 32
WINDOW_COLUMNS = 10
WINDOW_ROWS = 48
WINDOW_WORDS = 20
SRAMS = 4

LUMA = 0
CHROMA = 1

READ = 0
START = 1
ADVANCE = 2


@dataclass
class CoreConfig:
    mbw: int = 80
    mbh: int = 45
    luma_base: list = field(default_factory=lambda: [256 * f for f in range(4)])
    chroma_base: list = field(default_factory=lambda: [256 * f + 128 for f in range(4)])

    def stride(self):
        return (self.mbw + 15) // 16


@dataclass
class MemConfig:
    cl3: int = 1
    trcd: int = 3
    trp: int = 3
    tras: int = 7
    trc: int = 10
    trrd: int = 2
    twr: int = 2
    trfc: int = 10
    trefi: int = 750
    init_wait: int = 20000

    def cas_latency(self):
        return 3 if self.cl3 else 2

    def mode_register(self):
        return (self.cas_latency() << 4) | 0b011


# ADDRESS MAP

def burst_address(cfg, frame, plane, mbx, mby, pair):
    """Bank, row and column of one burst, as the interface note's address map gives them."""
    if plane == LUMA:
        gx, gy = mbx // 4, mby // 2
        slot = 4 * (mby % 2) + mbx % 4
        column = 64 * slot + 8 * pair
        base = cfg.luma_base[frame]
    else:
        gx, gy = mbx // 4, mby // 4
        slot = 4 * (mby % 4) + mbx % 4
        column = 32 * slot + 8 * (pair % 4)
        base = cfg.chroma_base[frame]
    bank = (gx + 2 * gy) % BANKS
    row = (base + gy * cfg.stride() + gx // 4) % ROWS
    return bank, row, column


def pairs_per_macroblock(plane):
    return 8 if plane == LUMA else 4


@dataclass
class Rectangle:
    frame: int
    plane: int
    mbx: int
    mby: int
    pair: int
    cols: int
    pairs: int

    def bursts(self):
        """Bursts (mbx, mby, pair) in raster order: row pair by row pair, column by column."""
        per_mb = pairs_per_macroblock(self.plane)
        first = self.pair % per_mb
        result = []
        for step in range(self.pairs + 1):
            absolute = first + step
            mby = self.mby + absolute // per_mb
            pair = absolute % per_mb
            for column in range(self.cols + 1):
                result.append((self.mbx + column, mby, pair))
        return result

    def beats(self):
        return 4 * (self.cols + 1) * (self.pairs + 1)


# BURST DATA

def burst_bytes_to_beats(data):
    """Four 64-bit beats of a 32-byte burst, beat k holding bytes 8k to 8k+7."""
    assert len(data) == BURST_BYTES
    return [int.from_bytes(bytes(data[8 * k:8 * k + 8]), "little") for k in range(4)]


def burst_bytes_to_words(data):
    """Eight 32-bit SDRAM words, word w holding bytes 4w to 4w+3."""
    assert len(data) == BURST_BYTES
    return [int.from_bytes(bytes(data[4 * w:4 * w + 4]), "little") for w in range(BURST_WORDS)]


def luma_burst_pixels(image, mbx, mby, pair):
    """The 32 bytes of a luma burst taken from image(x, y)."""
    x0, y0 = 16 * mbx, 16 * mby + 2 * pair
    return [image(x0 + i, y0) for i in range(16)] + [image(x0 + i, y0 + 1) for i in range(16)]


# SEARCH WINDOW

def clamp(value, limit):
    return min(max(value, 0), limit - 1)


class SearchWindow:
    """Window state after START and ADVANCE, and the pixels a READ returns."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.frame = 0
        self.mbx = 0
        self.mby = 0
        self.base = 0

    def start(self, frame, mbx, mby):
        self.frame, self.mbx, self.mby, self.base = frame, mbx, mby, 0

    def advance(self):
        self.mbx += 1
        self.base = (self.base + 1) % WINDOW_COLUMNS

    def column_macroblocks(self, column):
        """Frame macroblocks (clamped) behind window column 0 to 9 (9 is the prefetch)."""
        mbx = clamp(self.mbx - 4 + column, self.cfg.mbw)
        return [(mbx, clamp(self.mby - 1 + j, self.cfg.mbh)) for j in range(3)]

    def pixel_source(self, x, y):
        """Frame pixel behind window pixel (x, y)."""
        column, offset = divmod(x, 16)
        mbx, mby = self.column_macroblocks(column)[y // 16]
        return 16 * mbx + offset, 16 * mby + y % 16

    def read(self, image, x, y):
        assert 0 <= x <= 128 and 0 <= y < WINDOW_ROWS
        value = 0
        for i in range(16):
            value |= image(*self.pixel_source(x + i, y)) << (8 * i)
        return value

    def physical_word(self, logical_word):
        return (logical_word + 2 * self.base) % WINDOW_WORDS

    def read_words(self, x, y):
        """(SRAM, address) of each word a READ at (x, y) touches."""
        first = x // 8
        last = (x + 15) // 8
        result = []
        for logical in range(first, last + 1):
            word = self.physical_word(logical)
            result.append((word % SRAMS, 5 * y + word // SRAMS))
        return result


def fill_bursts(window, column):
    """The 24 luma bursts of one window column, in the order a fill requests them."""
    return [(mbx, mby, pair) for (mbx, mby) in window.column_macroblocks(column) for pair in range(8)]


# THROUGHPUT AT 720P30

def macroblock_bursts():
    """Bursts a macroblock on the encoder's fetch pattern: window column, MC worst case, write.

    A 21 by 21 luma reference spans 11 row pairs and, at an offset above 11 pixels, three
    macroblock columns. The 9 by 9 Cb and Cr references share their bursts and span five
    chroma row pairs of two columns.
    """
    window_column = 3 * 8
    mc_luma = Rectangle(0, LUMA, 0, 0, 0, 2, 10).bursts()
    mc_chroma = Rectangle(0, CHROMA, 0, 0, 0, 1, 4).bursts()
    reconstruction = 8 + 4
    return window_column + len(mc_luma) + len(mc_chroma) + reconstruction


def mem_cycles_per_macroblock(mbw=80, mbh=45, frame_rate=30, mem_hz=100e6):
    return mem_hz / (mbw * mbh * frame_rate)
