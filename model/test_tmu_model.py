# Reference model tests

import itertools
import random

import pytest

import tmu_model as m


def header(context, source, tag, handle, reserved=0):
    return m.pack_request(m.Request(m.KIND_HEADER, context, source, tag, handle), reserved)


def post(context, source, tag, descriptor, any_source=0, any_tag=0, reserved=0):
    request = m.Request(m.KIND_POST, context, source, tag, descriptor, any_source, any_tag)
    return m.pack_request(request, reserved)


def same_bin_contexts(context):
    target = m.bin_hash(context)
    return [other for other in range(m.CONTEXTS) if m.bin_hash(other) == target]


# Hash

def hash_rows():
    rows = []
    for i in range(11):
        row = 0
        for position in (i, (i + 5) % 16, (i + 11) % 16, (i + 13) % 16):
            row ^= 1 << position
        rows.append(row)
    return rows


def gf2_rank(rows):
    rank = 0
    rows = list(rows)
    for bit in range(16):
        pivot = next((r for r in rows if (r >> bit) & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [r ^ pivot if (r >> bit) & 1 else r for r in rows]
        rank += 1
    return rank


def test_hash_rank_is_eleven():
    assert gf2_rank(hash_rows()) == 11


def test_hash_bits_use_four_context_bits_one_above_bit_four():
    for row in hash_rows():
        assert bin(row).count("1") == 4
        assert row >> 5


def test_hash_known_values():
    assert m.bin_hash(0x0001) == 0x029
    assert m.bin_hash(0x8000) == 0x414
    assert m.bin_hash(0x0000) == 0x000


def test_hash_is_linear():
    rng = random.Random(3)
    for _ in range(500):
        a = rng.randrange(m.CONTEXTS)
        b = rng.randrange(m.CONTEXTS)
        assert m.bin_hash(a ^ b) == m.bin_hash(a) ^ m.bin_hash(b)


def test_every_bin_reached_by_32_contexts():
    counts = [0] * m.BINS
    for context in range(m.CONTEXTS):
        counts[m.bin_hash(context)] += 1
    assert set(counts) == {32}


def test_prefix_contexts_spread_over_engines_and_srams():
    rng = random.Random(5)
    for _ in range(50):
        low = rng.randrange(1 << 11)
        contexts = [low | (prefix << 11) for prefix in range(32)]
        engines = [m.engine_of(m.bin_hash(c)) for c in contexts]
        srams = [m.sram_of(m.bin_hash(c), m.POSTED_LIST) for c in contexts]
        assert [engines.count(e) for e in range(4)] == [8, 8, 8, 8]
        assert [srams.count(s) for s in range(2)] == [16, 16]


def test_two_words_of_a_bin_in_different_srams():
    for bin_index in range(m.BINS):
        assert m.sram_of(bin_index, m.POSTED_LIST) != m.sram_of(bin_index, m.UNEXPECTED_LIST)


# ECC

def test_ecc_columns():
    assert m.ECC_COLUMNS[:8] == [3, 5, 6, 7, 9, 10, 11, 12]
    assert m.ECC_COLUMNS[-1] == 38
    assert len(set(m.ECC_COLUMNS)) == 32


def test_all_zero_word_is_clean():
    assert m.ecc_encode(0) == 0
    assert m.ecc_decode(0) == (0, False, False)


DATA_WORDS = [0, 0xFFFFFFFF, 0x7FFFFFFF, 0x12345678, 0x0040_0C01, 0x8000_0001]


@pytest.mark.parametrize("data", DATA_WORDS)
def test_clean_word_decodes_clean(data):
    word = m.ecc_word(data)
    assert m.ecc_decode(word) == (word, False, False)


@pytest.mark.parametrize("data", DATA_WORDS)
def test_every_single_error_corrected(data):
    word = m.ecc_word(data)
    for position in range(39):
        fixed, corrected, uncorrectable = m.ecc_decode(word ^ (1 << position))
        assert (fixed, corrected, uncorrectable) == (word, True, False), position


@pytest.mark.parametrize("data", DATA_WORDS)
def test_every_double_error_detected(data):
    word = m.ecc_word(data)
    for first, second in itertools.combinations(range(39), 2):
        _, corrected, uncorrectable = m.ecc_decode(word ^ (1 << first) ^ (1 << second))
        assert uncorrectable and not corrected, (first, second)


def test_inject_outcomes():
    for j in range(7):
        assert m.inject_outcome(1 << j) == 1
    for a, b in itertools.combinations(range(7), 2):
        assert m.inject_outcome((1 << a) | (1 << b)) == 2


# Lists

def result(data):
    return m.unpack_result(data)


def test_header_stored_then_post_hits():
    model = m.TmuModel()
    first = result(model.request(m.KIND_HEADER, header(0x1234, 7, 99, 0xAAAA)))
    assert first["status"] == m.STATUS_STORED
    assert first["handle"] == 0xAAAA and first["descriptor"] == 0
    assert first["bin"] == m.bin_hash(0x1234) and first["context"] == 0x1234 and first["zero"] == 0
    second = result(model.request(m.KIND_POST, post(0x1234, 7, 99, 0xBBBB)))
    assert second["status"] == m.STATUS_HIT and second["kind"] == m.KIND_POST
    assert second["handle"] == 0xAAAA and second["descriptor"] == 0xBBBB
    assert model.used == [0, 0, 0, 0]


def test_post_stored_then_header_hits():
    model = m.TmuModel()
    first = result(model.request(m.KIND_POST, post(0x55, 1, 2, 0xD1)))
    assert first["status"] == m.STATUS_STORED
    assert first["handle"] == 0 and first["descriptor"] == 0xD1
    second = result(model.request(m.KIND_HEADER, header(0x55, 1, 2, 0x11)))
    assert second["status"] == m.STATUS_HIT
    assert second["handle"] == 0x11 and second["descriptor"] == 0xD1


def test_header_hits_oldest_in_posting_order():
    model = m.TmuModel()
    for descriptor in (1, 2, 3):
        model.request(m.KIND_POST, post(9, 4, 5, descriptor))
    hits = [result(model.request(m.KIND_HEADER, header(9, 4, 5, 100)))["descriptor"] for _ in range(3)]
    assert hits == [1, 2, 3]
    assert result(model.request(m.KIND_HEADER, header(9, 4, 5, 100)))["status"] == m.STATUS_STORED


def test_unlink_middle_and_tail():
    model = m.TmuModel()
    for tag in range(5):
        model.request(m.KIND_POST, post(77, 1, tag, 0x100 + tag))
    assert result(model.request(m.KIND_HEADER, header(77, 1, 2, 0)))["descriptor"] == 0x102
    assert result(model.request(m.KIND_HEADER, header(77, 1, 4, 0)))["descriptor"] == 0x104
    assert result(model.request(m.KIND_HEADER, header(77, 1, 0, 0)))["descriptor"] == 0x100
    assert [e.tag for e in model.posted[m.bin_hash(77)]] == [1, 3]


def test_wildcards_on_posted_receive_matched_by_header():
    model = m.TmuModel()
    model.request(m.KIND_POST, post(3, 10, 20, 0xA, any_source=1))
    model.request(m.KIND_POST, post(3, 10, 20, 0xB, any_tag=1))
    model.request(m.KIND_POST, post(3, 0, 0, 0xC, any_source=1, any_tag=1))
    assert result(model.request(m.KIND_HEADER, header(3, 11, 21, 0)))["descriptor"] == 0xC
    assert result(model.request(m.KIND_HEADER, header(3, 11, 20, 0)))["descriptor"] == 0xA
    assert result(model.request(m.KIND_HEADER, header(3, 10, 99, 0)))["descriptor"] == 0xB


def test_wildcard_post_matches_oldest_stored_header():
    model = m.TmuModel()
    model.request(m.KIND_HEADER, header(3, 1, 5, 0x10))
    model.request(m.KIND_HEADER, header(3, 2, 7, 0x20))
    model.request(m.KIND_HEADER, header(3, 3, 7, 0x30))
    assert result(model.request(m.KIND_POST, post(3, 0, 7, 1, any_source=1)))["handle"] == 0x20
    assert result(model.request(m.KIND_POST, post(3, 1, 0, 2, any_tag=1)))["handle"] == 0x10
    assert result(model.request(m.KIND_POST, post(3, 0, 0, 3, any_source=1, any_tag=1)))["handle"] == 0x30


def test_header_reserved_bits_are_not_wildcards():
    model = m.TmuModel()
    model.request(m.KIND_HEADER, header(3, 1, 5, 0x10, reserved=0xFFF))
    assert result(model.request(m.KIND_POST, post(3, 2, 5, 1)))["status"] == m.STATUS_STORED
    assert result(model.request(m.KIND_HEADER, header(3, 2, 6, 0x11, reserved=0x3)))["status"] == m.STATUS_STORED


def test_context_always_compared():
    contexts = same_bin_contexts(0x0101)
    model = m.TmuModel()
    model.request(m.KIND_HEADER, header(contexts[0], 1, 1, 0x10))
    outcome = result(model.request(m.KIND_POST, post(contexts[1], 1, 1, 1, any_source=1, any_tag=1)))
    assert outcome["status"] == m.STATUS_STORED and outcome["bin"] == m.bin_hash(contexts[0])
    assert result(model.request(m.KIND_POST, post(contexts[0], 0, 0, 2, 1, 1)))["handle"] == 0x10


def fill_engine(model, engine):
    bins = [b for b in range(m.BINS) if m.engine_of(b) == engine]
    contexts = {}
    for context in range(m.CONTEXTS):
        contexts.setdefault(m.bin_hash(context), context)
    for index in range(m.ENTRIES):
        context = contexts[bins[index % len(bins)]]
        outcome = result(model.request(m.KIND_POST, post(context, 0, index, index)))
        assert outcome["status"] == m.STATUS_STORED
    return contexts, bins


def test_overflow_at_1024_entries_per_engine():
    model = m.TmuModel()
    contexts, bins = fill_engine(model, 2)
    assert model.used == [0, 0, m.ENTRIES, 0]
    outcome = result(model.request(m.KIND_HEADER, header(contexts[bins[5]], 9, 9, 0x77)))
    assert outcome["status"] == m.STATUS_OVERFLOW
    assert outcome["handle"] == 0x77 and outcome["descriptor"] == 0
    outcome = result(model.request(m.KIND_POST, post(contexts[bins[6]], 9, 9, 0x66)))
    assert outcome["status"] == m.STATUS_OVERFLOW
    assert outcome["handle"] == 0 and outcome["descriptor"] == 0x66
    assert model.overflows == 2
    other = result(model.request(m.KIND_POST, post(contexts[1], 0, 0, 1)))
    assert other["status"] == m.STATUS_STORED
    assert result(model.request(m.KIND_HEADER, header(contexts[bins[0]], 0, 0, 5)))["status"] == m.STATUS_HIT
    assert result(model.request(m.KIND_HEADER, header(contexts[bins[5]], 9, 9, 6)))["status"] == m.STATUS_STORED


def test_single_injected_error_is_corrected_once():
    model = m.TmuModel()
    model.request(m.KIND_POST, post(40, 1, 1, 0xA))
    model.request(m.KIND_POST, post(40, 1, 2, 0xB))
    model.inject(0x01)
    assert result(model.request(m.KIND_HEADER, header(40, 1, 9, 0xC)))["status"] == m.STATUS_STORED
    assert model.inject_mask == 0
    assert result(model.request(m.KIND_HEADER, header(40, 1, 1, 0xD)))["descriptor"] == 0xA
    assert result(model.request(m.KIND_HEADER, header(40, 1, 2, 0xE)))["descriptor"] == 0xB
    assert model.corrected == 1 and not model.ecc_error
    assert result(model.request(m.KIND_POST, post(40, 1, 9, 0xF)))["handle"] == 0xC


def test_double_injected_error_ends_requests_with_error():
    model = m.TmuModel()
    model.inject(0x41)
    assert result(model.request(m.KIND_POST, post(41, 1, 1, 0xA)))["status"] == m.STATUS_STORED
    outcome = result(model.request(m.KIND_HEADER, header(41, 1, 1, 0xB)))
    assert outcome["status"] == m.STATUS_ERROR and outcome["handle"] == 0xB
    assert model.ecc_error and model.used[m.engine_of(m.bin_hash(41))] == 1
    assert result(model.request(m.KIND_HEADER, header(41, 1, 1, 0xB)))["status"] == m.STATUS_ERROR
    assert result(model.request(m.KIND_HEADER, header(42, 1, 1, 0xB)))["status"] == m.STATUS_STORED


def test_reset_clears_lists_and_counters():
    model = m.TmuModel()
    model.request(m.KIND_POST, post(1, 1, 1, 1))
    model.inject(3)
    model.reset()
    assert model.used == [0] * 4 and model.inject_mask == 0
    assert result(model.request(m.KIND_HEADER, header(1, 1, 1, 1)))["status"] == m.STATUS_STORED
