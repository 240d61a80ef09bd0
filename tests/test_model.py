import itertools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mif_model as m  # noqa: E402


def frame_bursts(cfg, frame, plane):
    rows = cfg.mbh
    for mbx, mby in itertools.product(range(cfg.mbw), range(rows)):
        for pair in range(m.pairs_per_macroblock(plane)):
            yield m.burst_address(cfg, frame, plane, mbx, mby, pair)


def test_no_two_bursts_share_an_address_at_reset_bases():
    cfg = m.CoreConfig()
    seen = {}
    for frame in range(4):
        for plane in (m.LUMA, m.CHROMA):
            for address in frame_bursts(cfg, frame, plane):
                assert address not in seen, (frame, plane, address, seen.get(address))
                seen[address] = (frame, plane)
    assert len(seen) == 4 * 80 * 45 * (8 + 4)


def test_rows_stay_inside_the_device():
    cfg = m.CoreConfig(luma_base=[8100, 0, 0, 0])
    rows = {m.burst_address(cfg, 0, m.LUMA, mbx, mby, 0)[1] for mbx in range(80) for mby in range(45)}
    assert max(rows) < m.ROWS
    assert 0 in rows


def test_neighbouring_groups_lie_in_other_banks():
    cfg = m.CoreConfig()
    for plane, height in ((m.LUMA, 2), (m.CHROMA, 4)):
        for mbx, mby in itertools.product(range(0, 76, 4), range(0, 40, height)):
            bank = m.burst_address(cfg, 0, plane, mbx, mby, 0)[0]
            right = m.burst_address(cfg, 0, plane, mbx + 4, mby, 0)[0]
            below = m.burst_address(cfg, 0, plane, mbx, mby + height, 0)[0]
            assert bank != right and bank != below


def test_one_group_fills_one_row():
    cfg = m.CoreConfig()
    columns = {m.burst_address(cfg, 1, m.LUMA, mbx, mby, p)[2]
               for mbx in range(4) for mby in range(2) for p in range(8)}
    assert columns == set(range(0, 512, 8))


def test_rectangle_order_and_size():
    rect = m.Rectangle(0, m.LUMA, 5, 3, 6, 1, 10)
    bursts = rect.bursts()
    assert len(bursts) == 22
    assert rect.beats() == 88
    assert bursts[:4] == [(5, 3, 6), (6, 3, 6), (5, 3, 7), (6, 3, 7)]
    assert bursts[4] == (5, 4, 0)


def test_chroma_rectangle_wraps_at_four_pairs():
    bursts = m.Rectangle(0, m.CHROMA, 0, 0, 3, 0, 2).bursts()
    assert bursts == [(0, 0, 3), (0, 1, 0), (0, 1, 1)]


def test_beats_split_bytes_little_endian():
    data = list(range(32))
    beats = m.burst_bytes_to_beats(data)
    assert beats[0] == 0x0706050403020100
    assert m.burst_bytes_to_words(data)[7] == 0x1F1E1D1C


def test_window_read_touches_three_srams_at_most():
    window = m.SearchWindow(m.CoreConfig())
    for base in range(m.WINDOW_COLUMNS):
        window.base = base
        for x in range(129):
            words = window.read_words(x, 47)
            srams = [s for s, _ in words]
            assert len(srams) == len(set(srams)) <= 3
            assert all(address < 240 for _, address in words)


def test_window_clamps_at_frame_edges():
    window = m.SearchWindow(m.CoreConfig())
    window.start(0, 1, 0)
    assert window.column_macroblocks(0) == [(0, 0), (0, 0), (0, 1)]
    window.start(0, 78, 44)
    assert window.column_macroblocks(9) == [(79, 43), (79, 44), (79, 44)]


def test_read_after_advance_sees_prefetched_column():
    image = lambda x, y: (x * 7 + y * 13) & 0xFF  # noqa: E731
    window = m.SearchWindow(m.CoreConfig())
    window.start(0, 10, 5)
    before = window.read(image, 16, 20)
    window.advance()
    assert window.read(image, 0, 20) == before
    assert window.physical_word(0) == 2


def test_fill_column_is_24_bursts():
    window = m.SearchWindow(m.CoreConfig())
    window.start(0, 40, 20)
    bursts = m.fill_bursts(window, 9)
    assert len(bursts) == 24
    assert bursts[0] == (45, 19, 0)


def test_throughput_margin_at_720p30():
    cycles = m.mem_cycles_per_macroblock()
    assert 925 < cycles < 927
    bursts = m.macroblock_bursts()
    assert bursts == 79
    assert bursts * 10 + 20 < cycles


def test_mode_register_encoding():
    assert m.MemConfig().mode_register() == 0x33
    assert m.MemConfig(cl3=0).mode_register() == 0x23


def test_model_rejects_a_read_beyond_the_window():
    window = m.SearchWindow(m.CoreConfig())
    with pytest.raises(AssertionError):
        window.read(lambda x, y: 0, 129, 0)
