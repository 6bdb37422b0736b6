# =============================================================================
# test_model.py: hand-computed cases for the reference model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import portree_mlse as model  # noqa: E402
from portree_mlse import (  # noqa: E402
    ConfigWait, Cycle, Detector, ModelError, Packet, PREAMBLE_LENGTH, LANES)


# -----------------------------------------------------------------------------
# Branch metric
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("sample, level, metric", [
    (3, 8, 1),          # (12 - 8)^2 / 16
    (0, 5, 1),          # 25 / 16 rounds down
    (0, 3, 0),
    (0, 63, 248),       # 3969 / 16
    (0, 64, 255),       # 4096 / 16 = 256 saturates
    (31, -128, 255),    # largest error, 252
    (-32, 127, 255),
    (-32, -128, 0),
    (-5, -12, 4),       # (-20 + 12)^2 / 16
])
def test_branch_metric(sample, level, metric):
    assert model.branch_metric(sample, level) == metric


# -----------------------------------------------------------------------------
# Modular compare and ties
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("a, b, less", [
    (3, 5, True),
    (5, 3, False),
    (7, 7, False),
    (1023, 0, True),    # 1023 is one below 0
    (0, 1023, False),
    (10, 520, True),    # difference 510
    (10, 523, False),   # 513 apart reads the other way round
    (600, 90, False),
    (90, 600, True),
])
def test_modular_less(a, b, less):
    assert model.modular_less(a, b) is less


@pytest.mark.parametrize("values, index", [
    ([7, 7, 7, 7], 0),
    ([9, 5, 5, 6], 1),
    ([9, 6, 5, 5], 2),
    ([1020, 3, 1022, 1023], 0),
    ([3, 1020, 1020, 5], 1),
    ([1, 1023, 0, 1023], 1),
])
def test_least_index_ties_and_wrap(values, index):
    assert model.least_index(values) == index


def test_equal_levels_take_state_zero():
    # Every branch equal: every decision and every best state is state 0
    outputs = model.viterbi_steps([4] * 40, [16] * 16)
    assert outputs == [0] * 40


def test_metric_wraps_without_changing_decisions():
    # A large constant error drives the metrics around the modulus
    levels = [4 * 8 * (2 * c - 3) for c in range(4) for p in range(4)]
    samples = [-32] * 160
    outputs = model.viterbi_steps(samples, levels)
    assert outputs[16:] == [0] * 144


# -----------------------------------------------------------------------------
# Refinement
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("cached, pattern_sum, refined", [
    (-128, -256, -128),  # floor(4 / 8) = 0
    (127, 248, 126),     # floor(-2 / 8) = -1, the top of the range
    (-128, 248, -65),    # floor(508 / 8) = 63
    (0, 4, 1),           # 0.5 rounds up
    (0, -4, 0),          # -0.5 rounds up
    (0, -5, -1),         # -0.625
    (40, 100, 43),       # 40 + floor(24 / 8)
    (-60, -140, -62),    # -60 + floor(-16 / 8)
])
def test_refine_level(cached, pattern_sum, refined):
    assert model.refine_level(cached, pattern_sum) == refined


def test_refine_level_matches_closed_form():
    for cached in range(-128, 128):
        for pattern_sum in range(-256, 249, 7):
            refined = model.refine_level(cached, pattern_sum)
            assert refined == (6 * cached + pattern_sum + 4) // 8
            assert -128 <= refined <= 126


# -----------------------------------------------------------------------------
# Preamble
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("position, pattern", [
    (1, 0),     # 0 after 0
    (2, 4),     # 1 after 0
    (3, 1),     # 0 after 1
    (6, 12),    # 3 after 0
    (7, 7),     # 1 after 3
    (15, 15),   # 3 after 3
    (16, 3),    # 0 after 3, across the period
    (128, 3),
])
def test_pattern_of_position(position, pattern):
    assert model.pattern_of_position(position) == pattern


def test_each_pattern_eight_times():
    counts = [0] * 16
    for position in range(1, PREAMBLE_LENGTH):
        counts[model.pattern_of_position(position)] += 1
    assert counts == [8] * 16


def test_position_zero_not_counted():
    samples = [0] * PREAMBLE_LENGTH
    samples[0] = 31
    assert model.pattern_sums(samples) == [0] * 16
    samples[16] = -32
    assert model.pattern_sums(samples)[3] == -32


def test_refined_levels_from_preamble():
    # Pattern k carries the constant sample k - 8 at every position
    samples = [0] + [model.pattern_of_position(n) - 8 for n in range(1, PREAMBLE_LENGTH)]
    cached = [0] * 16
    refined = model.refine_levels(cached, samples)
    assert refined == [(8 * (k - 8) + 4) // 8 for k in range(16)]


# -----------------------------------------------------------------------------
# Emission step and packing
# -----------------------------------------------------------------------------

def clean_window(symbols):
    levels = [4 * 8 * (2 * c - 3) for c in range(4) for p in range(4)]
    samples = [8 * (2 * s - 3) for s in symbols]
    return samples, levels


def test_core_symbol_m_is_output_of_step_m_plus_32():
    symbols = [(7 * t + t // 5) % 4 for t in range(160)]
    samples, levels = clean_window(symbols)
    outputs = model.viterbi_steps(samples, levels)
    assert outputs[:16] == [0] * 16
    for t in range(16, 160):
        assert outputs[t] == symbols[t - 16]
    assert model.decode_window(samples, levels) == symbols[16:144]


def test_word_packing_oldest_in_low_bits():
    symbols = [3] + [0] * 30 + [2]
    assert model.pack_word(symbols) == 0x3 | (0x2 << 62)
    words = model.window_words(list(range(4)) * 32)
    assert words == [0xE4E4E4E4E4E4E4E4] * 4


def test_level_set_packing():
    levels = list(range(-8, 8))
    value = model.pack_levels(levels)
    assert (value >> 8 * 15) & 0xFF == 7
    assert value & 0xFF == 0xF8
    assert model.unpack_levels(value) == levels


# -----------------------------------------------------------------------------
# Framing and configuration
# -----------------------------------------------------------------------------

def row_packet(source, levels):
    words = [(0x02 << 24) | (source << 16)]
    for i in range(4):
        words.append(sum((levels[4 * i + b] & 0xFF) << (8 * b) for b in range(4)))
    return Packet(words)


def cycles(count, marker=None):
    events = []
    for cycle in range(count):
        slot = marker is not None and cycle == marker[0]
        lane, source = marker[1:] if slot else (0, 0)
        events.append(Cycle(True, [0] * LANES, slot, lane, source))
    return events


def burst_cycles(windows, lane=0):
    return -(-(lane + model.burst_length(windows)) // LANES)


def test_payload_windows_latched_at_marker():
    events = [row_packet(9, [0] * 16), Packet([0x01000000 | 2]), ConfigWait()]
    events += cycles(6, (0, 0, 9))
    events += [Packet([0x01000000 | 1])]
    events += cycles(burst_cycles(2) - 6)
    events += [ConfigWait()]
    words = Detector().run(events)[-1].items
    assert sum(isinstance(w, model.Word) for w in words) == 8
    assert words[0].first and words[7].last


def test_payload_windows_zero_ignored():
    events = [row_packet(9, [0] * 16), Packet([0x01000000 | 0]), Packet([0x05000000 | 3]),
              ConfigWait()]
    events += cycles(burst_cycles(8), (0, 0, 9))
    words = [w for w in Detector().run(events)[-1].items if isinstance(w, model.Word)]
    assert len(words) == 4 * model.RESET_PAYLOAD_WINDOWS


def test_marker_at_end_ignored_and_after_end_taken():
    length = model.burst_length(1)
    events = [row_packet(1, [0] * 16), row_packet(2, [0] * 16), Packet([0x01000000 | 1]),
              ConfigWait()]
    events += cycles(1, (0, 5, 1))
    end = 5 + length - 1
    events += cycles(end // LANES - 1)
    events += cycles(1, (0, end % LANES, 2))
    events += cycles(burst_cycles(1) + 1)
    words = [w for w in Detector().run(events)[-1].items if isinstance(w, model.Word)]
    assert [w.source for w in words] == [1] * 4

    events = events[:4] + cycles(1, (0, 5, 1)) + cycles(end // LANES - 1)
    events += cycles(1, (0, end % LANES + 1, 2)) + cycles(burst_cycles(1) + 1)
    words = [w for w in Detector().run(events)[-1].items if isinstance(w, model.Word)]
    assert [w.source for w in words] == [1] * 4 + [2] * 4


def test_lane_24_and_idle_markers_ignored():
    events = [row_packet(1, [0] * 16), ConfigWait()]
    events += [Cycle(True, [0] * LANES, True, 24, 1), Cycle(False, [0] * LANES, True, 0, 1)]
    events += cycles(3)
    assert Detector().run(events)[-1].items == [model.OutputMark(1)]


def test_unwritten_row_is_an_error():
    with pytest.raises(ModelError):
        Detector().run(cycles(2, (0, 0, 77)))
