# -----------------------------------------------------------------------------
# test_pcs_model.py : known answers for the reference model
# -----------------------------------------------------------------------------
import random

import pytest

import pcs_model as m


def frame_words(length, seed=1):
    """Start word, data and terminate word of a frame of the given octets."""
    rng = random.Random(seed)
    octets = [rng.randrange(256) for _ in range(length)]
    words = [m.START_WORD]
    for base in range(0, length - length % 8, 8):
        words.append(m.make_word([(0, o) for o in octets[base:base + 8]]))
    tail = octets[length - length % 8:]
    lane_list = [(0, o) for o in tail] + [(1, m.XGMII_TERM)]
    lane_list += [(1, m.XGMII_IDLE)] * (8 - len(lane_list))
    words.append(m.make_word(lane_list))
    return words


# =============================================================================
# Packet control header
# =============================================================================

@pytest.mark.parametrize("lane1, crc", [(0x00, 0xAF), (0x10, 0x31), (0x12, 0x63)])
def test_crc_examples(lane1, crc):
    assert m.crc8([lane1, 0, 0, 0, 0, 0]) == crc


def test_pch_fields():
    assert m.pch_octets(0) == [0x00, 0, 0, 0, 0, 0, 0xAF]
    assert m.pch_octets(1) == [0x10, 0, 0, 0, 0, 0, 0x31]
    assert m.pch_octets(1, m.PCH_IDLE) == [0x12, 0, 0, 0, 0, 0, 0x63]


def test_all_zero_start_fails():
    assert not m.pch_good([0] * 7)


# =============================================================================
# Coding
# =============================================================================

def test_idle_and_error_blocks():
    assert m.idle_block() == (0b10 << 64) | 0x1E
    payload = 0x1E
    for n in range(8):
        payload |= 0x1E << (8 + 7 * n)
    assert m.error_block() == (0b10 << 64) | payload


def test_start_block_port1():
    block = m.Encoder(1).encode(m.START_WORD)
    assert block == (0b10 << 64) | 0x31 << 56 | 0x10 << 8 | 0x78


def test_terminate_blocks():
    assert m.encode_word(m.make_word([(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 7)) == (0b10 << 64) | 0x87
    word = m.make_word([(0, 0x11), (0, 0x22), (0, 0x33), (1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 4)
    assert m.encode_word(word) == (0b10 << 64) | 0x33 << 24 | 0x22 << 16 | 0x11 << 8 | 0xB4
    word = m.make_word([(0, n + 1) for n in range(7)] + [(1, m.XGMII_TERM)])
    assert m.encode_word(word) == (0b10 << 64) | 0x07060504030201 << 8 | 0xFF


def test_local_fault_block():
    block = m.encode_word(m.LOCAL_FAULT_WORD)
    assert block == (0b10 << 64) | 0x01 << 56 | 0x01 << 24 | 0x55


def test_data_block():
    word = (0x0123456789ABCDEF, 0x00)
    assert m.encode_word(word) == (0b01 << 64) | 0x0123456789ABCDEF


def test_lane4_start_is_error():
    word = m.make_word([(1, m.XGMII_IDLE)] * 4 + [(1, m.XGMII_START), (0, 0x55), (0, 0x55), (0, 0xD5)])
    assert m.encode_word(word) is None


@pytest.mark.parametrize("length", range(64, 72))
def test_frame_round_trip(length):
    encoder = m.Encoder(2)
    decoder = m.Decoder()
    words = frame_words(length, seed=length) + [m.IDLE_WORD]
    blocks = [encoder.encode(w) for w in words]
    assert blocks[-2] & 0xFF == m.BT_TERM[length % 8]
    assert [decoder.decode(b, n) for b, n in zip(blocks, blocks[1:] + [None])] == words


def test_sequence_errors():
    encoder = m.Encoder(0)
    assert encoder.encode((0, 0)) == m.error_block()
    encoder = m.Encoder(0)
    encoder.encode(m.START_WORD)
    assert encoder.encode(m.START_WORD) == m.error_block()


def test_ordered_set_round_trip():
    single = m.make_word([(1, m.XGMII_SEQ), (0, 0xA5), (0, 0x01), (0, 0x02)] + [(1, m.XGMII_IDLE)] * 4)
    for word in (single, m.LOCAL_FAULT_WORD):
        assert m.decode_block(m.encode_word(word)) == word
    assert m.encode_word(single) & 0xFF == m.BT_OS0


def test_error_characters_make_type_e():
    mixed = m.make_word([(1, m.XGMII_IDLE)] * 3 + [(1, m.XGMII_ERROR)] + [(1, m.XGMII_IDLE)] * 4)
    assert m.word_type(m.ERROR_WORD) == 'E'
    assert m.word_type(mixed) == 'E'
    set_error = m.make_word([(1, m.XGMII_SEQ), (0, 0), (0, 0), (0, 1)] + [(1, m.XGMII_ERROR)] * 4)
    term_error = m.make_word([(0, 1), (1, m.XGMII_TERM)] + [(1, m.XGMII_ERROR)] * 6)
    assert m.word_type(set_error) == 'E'
    assert m.word_type(term_error) == 'E'


def test_error_word_then_data_is_coded_as_data():
    encoder = m.Encoder(0)
    data = [(0x1111111111111111, 0x00), (0x2222222222222222, 0x00)]
    term = m.make_word([(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 7)
    blocks = [encoder.encode(w) for w in [m.IDLE_WORD, m.ERROR_WORD] + data + [term]]
    expected = [m.idle_block(), m.error_block()] + [m.encode_word(w) for w in data + [term]]
    assert blocks == expected


def test_terminate_needs_start_or_control_next():
    encoder = m.Encoder(0)
    words = frame_words(64) + [(0x3333333333333333, 0x00), m.IDLE_WORD]
    blocks = [m.encode_word(w, m.pch_octets(0) if m.is_start(w) else None) for w in words]
    decoder = m.Decoder()
    out = [decoder.decode(b, n) for b, n in zip(blocks, blocks[1:] + [None])]
    assert out[-3] == m.ERROR_WORD
    assert out[-2] == (0x3333333333333333, 0x00)
    assert out[-1] == m.ERROR_WORD


def test_error_block_inside_frame_then_data():
    words = frame_words(64)
    blocks = [m.encode_word(w, m.pch_octets(0) if m.is_start(w) else None) for w in words]
    blocks = blocks[:2] + [m.error_block()] + blocks[3:] + [m.idle_block()]
    decoder = m.Decoder()
    out = [decoder.decode(b, n) for b, n in zip(blocks, blocks[1:] + [None])]
    assert out == words[:2] + [m.ERROR_WORD] + words[3:] + [m.IDLE_WORD]


def test_control_block_with_error_code_is_type_e():
    mixed = (0b10 << 64) | m.CC_ERROR << 15 | m.BT_CTRL
    assert m.receive_type(mixed) == 'E'
    decoder = m.Decoder()
    assert decoder.decode(m.idle_block(), mixed) == m.IDLE_WORD
    assert decoder.decode(mixed, m.idle_block()) == m.ERROR_WORD
    assert decoder.state == 'E'


# =============================================================================
# Scrambling
# =============================================================================

def test_scrambler_reset_value():
    scrambler = m.Scrambler()
    assert scrambler.scramble(0) == 0x03FFFF8000000000


def test_scrambler_round_trip():
    rng = random.Random(5)
    tx = m.Scrambler()
    rx = m.Scrambler()
    for _ in range(20):
        payload = rng.getrandbits(64)
        assert rx.descramble(tx.scramble(payload)) == payload


def test_descrambler_self_synchronizes():
    rng = random.Random(6)
    tx = m.Scrambler()
    rx = m.Scrambler()
    rx.state = rng.getrandbits(58)
    payloads = [rng.getrandbits(64) for _ in range(4)]
    out = [rx.descramble(tx.scramble(p)) for p in payloads]
    assert out[1:] == payloads[1:]


def test_serialize_order():
    block = (0b01 << 64) | 0x1
    bits = m.serialize(block)
    assert bits[:3] == [1, 0, 1]
    assert m.deserialize(bits) == block


# =============================================================================
# Replication and decimation
# =============================================================================

def coded_frame(length, port=0):
    encoder = m.Encoder(port)
    return [encoder.encode(w) for w in frame_words(length) + [m.IDLE_WORD] * 3]


def test_1g_counts_restart_at_start():
    replicator = m.Replicator(m.SPEED_1G)
    idle = m.idle_block()
    assert [replicator.copies(idle) for _ in range(3)] == [2, 3, 2]
    blocks = coded_frame(64)
    assert [replicator.copies(b) for b in blocks[:4]] == [2, 3, 2, 3]


def test_1g_idle_packet_carries_on():
    replicator = m.Replicator(m.SPEED_1G)
    idle_packet = m.encode_word(m.make_word([(1, m.XGMII_START)] + [(0, 0)] * 7), m.pch_octets(0, m.PCH_IDLE))
    assert replicator.copies(m.idle_block()) == 2
    assert replicator.copies(idle_packet) == 3


@pytest.mark.parametrize("speed", [m.SPEED_10M, m.SPEED_100M, m.SPEED_1G, m.SPEED_2G5])
@pytest.mark.parametrize("phase", range(5))
def test_decimation_inverts_replication(speed, phase):
    replicator = m.Replicator(speed)
    idle = m.idle_block()
    lead = [replicator.copies(idle) for _ in range(phase)]
    blocks = coded_frame(67) + coded_frame(64)
    slots = [idle] * sum(lead) + replicator.expand(blocks)
    decimator = m.Decimator(speed)
    kept = [k for k in (decimator.push(s) for s in slots) if k is not None]
    assert kept == [idle] * phase + blocks


@pytest.mark.parametrize("speed", [m.SPEED_10M, m.SPEED_100M, m.SPEED_1G, m.SPEED_2G5])
@pytest.mark.parametrize("offset", [0, 1, 7])
def test_decimation_keeps_words_before_any_start(speed, offset):
    sets = [m.encode_word(m.make_word([(1, m.XGMII_SEQ), (0, 0), (0, 0), (0, n)] * 2)) for n in range(40)]
    replicator = m.Replicator(speed)
    slots = [sets[0]] * offset + replicator.expand(sets)
    decimator = m.Decimator(speed)
    kept = [k for k in (decimator.push(s) for s in slots) if k is not None]
    assert len(kept) >= 38
    assert set(kept) <= set(sets)


@pytest.mark.parametrize("speed, copy", [(m.SPEED_10M, 100), (m.SPEED_100M, 1), (m.SPEED_100M, 24),
                                         (m.SPEED_1G, 1)])
def test_broken_later_copy_of_start(speed, copy):
    replicator = m.Replicator(speed)
    blocks = coded_frame(67)
    slots = replicator.expand(blocks)
    slots[copy] = slots[copy] & m.MASK64
    decimator = m.Decimator(speed)
    kept = [k for k in (decimator.push(s) for s in slots) if k is not None]
    assert kept == blocks


# =============================================================================
# Rate adaptation
# =============================================================================

def test_deletable_rule():
    t3 = m.make_word([(0, 1)] * 3 + [(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 4)
    t4 = m.make_word([(0, 1)] * 4 + [(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 3)
    assert m.deletable(m.IDLE_WORD, m.IDLE_WORD)
    assert m.deletable(t3, m.IDLE_WORD)
    assert not m.deletable(t4, m.IDLE_WORD)
    assert not m.deletable(m.IDLE_WORD, m.START_WORD)


def gap_idles(words):
    """Idle characters between each terminate and the next start."""
    gaps = []
    count = None
    for word in words:
        if m.is_start(word):
            if count is not None:
                gaps.append(count)
            count = None
        position = m.terminate_lane(word)
        if position is not None:
            count = 7 - position
        elif count is not None and m.is_idle(word):
            count += 8
    return gaps


def mac_stream(length, frames, spare_every):
    words = []
    since_spare = 0
    for number in range(frames):
        frame = frame_words(length, seed=number) + [m.IDLE_WORD] * (1 if length % 8 >= 4 else 0)
        words += frame
        since_spare += len(frame)
        if since_spare >= spare_every:
            words.append(m.IDLE_WORD)
            since_spare = 0
    return words


def test_68_byte_frames_slow_lane_keep_gap():
    port = m.TxPort(0)
    words = mac_stream(68, 300, 40)
    sent = []
    credit = 0.0
    for word in words:
        port.write(word)
        credit += 0.99
        while credit >= 1.0:
            credit -= 1.0
            sent.append(m.decode_block(port.slot()))
    assert port.deleted >= 10
    assert port.overflowed == 0
    assert min(gap_idles(sent)) >= 4


def test_64_byte_frames_at_line_rate():
    port = m.TxPort(0)
    words = []
    for number in range(200):
        words += frame_words(64, seed=number) + [m.IDLE_WORD] * (number % 2)
    sent = []
    for word in words:
        port.write(word)
        sent.append(port.slot())
    starts = sum(1 for b in sent if m.is_frame_start_block(b))
    assert port.overflowed == 0
    assert port.deleted == 0
    assert starts >= 199


def test_underrun_sends_one_error_then_idle():
    port = m.TxPort(0)
    for word in frame_words(100)[:6]:
        port.write(word)
    blocks = [port.slot() for _ in range(12)]
    assert blocks.count(m.error_block()) == 1
    after = blocks[blocks.index(m.error_block()) + 1:]
    assert all(b == m.idle_block() for b in after)


def test_idle_packet_after_32_words():
    port = m.TxPort(3)
    blocks = []
    for _ in range(80):
        port.write(m.IDLE_WORD)
        blocks.append(port.slot())
    starts = [n for n, b in enumerate(blocks) if m.is_start_block(b)]
    assert starts
    assert (blocks[starts[0]] >> 8) & 0xFF == 0x32
    assert blocks[starts[0] + 1] == m.encode_word(m.make_word([(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 7))


def test_idle_packet_on_a_port_of_ordered_sets():
    remote_fault = m.make_word([(1, m.XGMII_SEQ), (0, 0), (0, 0), (0, 2)] * 2)
    port = m.TxPort(1)
    blocks = []
    for number in range(400):
        port.write(m.IDLE_WORD if number % 100 in (98, 99) else remote_fault)
        blocks.append(port.slot())
    starts = [n for n, b in enumerate(blocks) if m.is_start_block(b)]
    assert len(starts) == 3
    for n in starts:
        assert blocks[n - 1] == m.encode_word(remote_fault)
        assert blocks[n + 1] == m.encode_word(m.make_word([(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 7))
        assert blocks[n + 2] == m.encode_word(remote_fault)


def test_rx_empty_inside_frame():
    port = m.RxPort()
    encoder = m.Encoder(0)
    for word in frame_words(100)[:6]:
        port.write(encoder.encode(word))
    words = [port.take() for _ in range(12)]
    assert words.count(m.ERROR_WORD) == 1
    after = words[words.index(m.ERROR_WORD) + 1:]
    assert all(w == m.LOCAL_FAULT_WORD for w in after)


def test_rx_terminate_without_next_block_runs_dry():
    port = m.RxPort()
    encoder = m.Encoder(0)
    for word in frame_words(24):
        port.write(encoder.encode(word))
    words = [port.take() for _ in range(6)]
    assert words[:4] == frame_words(24)[:4]
    assert words[4] == m.ERROR_WORD
    assert words[5] == m.LOCAL_FAULT_WORD


def test_rx_no_idle_insertion_in_state_e():
    port = m.RxPort()
    encoder = m.Encoder(0)
    words = frame_words(24)
    blocks = [encoder.encode(w) for w in words]
    for block in blocks[:2] + [m.error_block()] + blocks[3:] + [m.idle_block()]:
        port.write(block)
    out = [port.take() for _ in range(6)]
    assert out == words[:2] + [m.ERROR_WORD] + words[3:] + [m.IDLE_WORD]


@pytest.mark.parametrize("enabled, after", [(True, m.IDLE_WORD), (False, m.LOCAL_FAULT_WORD)])
def test_rx_restart_inside_frame(enabled, after):
    port = m.RxPort()
    encoder = m.Encoder(0)
    for word in frame_words(100):
        port.write(encoder.encode(word))
    assert [port.take() for _ in range(4)] == frame_words(100)[:4]
    port.restart(enabled)
    words = [port.take() for _ in range(4)]
    assert words == [m.ERROR_WORD] + [after] * 3


def test_idle_packet_on_a_port_of_ordered_set_bursts():
    """The MAC sends three ordered sets, then every 461 cycles a burst of 14
    ordered sets and an idle pair, 8 cycles apart, while the port takes a
    word every 28.8 cycles. Each pair is written above the high mark, and it
    is kept while the packet is due."""
    remote_fault = m.make_word([(1, m.XGMII_SEQ), (0, 0), (0, 0), (0, 2)] * 2)
    port = m.TxPort(1)
    writes = {8 * n: remote_fault for n in range(3)}
    for burst in range(1, 40):
        for n in range(16):
            writes[461 * burst + 8 * n] = remote_fault if n < 14 else m.IDLE_WORD
    blocks = []
    next_slot = 0.0
    for cycle in range(40 * 461):
        if cycle in writes:
            port.write(writes[cycle])
        if cycle >= next_slot:
            blocks.append(port.slot())
            next_slot += 28.8
    starts = [n for n, b in enumerate(blocks) if m.is_start_block(b)]
    assert len(starts) >= 5
    for n in starts:
        assert blocks[n + 1] == m.encode_word(m.make_word([(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 7))
    assert port.overflowed == 0


@pytest.mark.parametrize("phase", range(5))
def test_1g_terminate_sets_phase_inside_a_frame(phase):
    """A decimator out of step at 1 Gb/s, as after a realignment inside a
    frame, is in step again from the frame's terminate, so the next frame is
    kept whole."""
    replicator = m.Replicator(m.SPEED_1G)
    first = coded_frame(128)
    second = coded_frame(67)
    slots = replicator.expand(first + second)
    data = [n for n, b in enumerate(slots) if b >> 64 == m.SYNC_DATA]
    slots = slots[data[2] + phase:]
    decimator = m.Decimator(m.SPEED_1G)
    decimator.copy = 1
    decimator.long_run = True
    kept = [k for k in (decimator.push(s) for s in slots) if k is not None]
    assert kept[-len(second):] == second
    terminates = [b for b in first if m.is_terminate_block(b)]
    assert kept.count(terminates[0]) == 1


@pytest.mark.parametrize("enabled", [True, False])
def test_rx_terminate_first_after_restart(enabled):
    """A terminate that is the port's first block written after a restart is
    written as an idle, so the next frame's start is decoded in state C and
    the frame reaches the MAC whole."""
    port = m.RxPort()
    encoder = m.Encoder(0)
    first = frame_words(100)
    second = frame_words(64, seed=2)
    for word in first[:4]:
        port.write(encoder.encode(word))
    assert [port.take() for _ in range(4)] == first[:4]
    port.restart(enabled)
    port.link = True
    for word in first[-1:] + second + [m.IDLE_WORD] * 4:
        port.write(encoder.encode(word))
    words = [port.take() for _ in range(len(second) + 4)]
    assert words[0] == m.ERROR_WORD
    assert words[1] == m.IDLE_WORD
    assert words[2:2 + len(second)] == second


def test_rx_terminate_first_after_reset():
    port = m.RxPort()
    encoder = m.Encoder(0)
    second = frame_words(64, seed=2)
    port.write(m.encode_word(frame_words(100)[-1]))
    for word in second + [m.IDLE_WORD] * 4:
        port.write(encoder.encode(word))
    words = [port.take() for _ in range(len(second) + 3)]
    assert m.ERROR_WORD not in words
    assert words[1:1 + len(second)] == second


@pytest.mark.parametrize("pair_every", [40, 79, 200])
def test_deletion_owed_on_a_port_of_ordered_sets(pair_every):
    """Ordered sets with an idle pair every so many words, 13 words ahead of
    a lane 100 ppm slower than the core. Pairs kept for PCH idle packets owe
    deletions, so the FIFO comes down to the high mark and never overflows,
    and idle packets still form."""
    remote_fault = m.make_word([(1, m.XGMII_SEQ), (0, 0), (0, 0), (0, 2)] * 2)
    port = m.TxPort(1)
    blocks = []
    number = 0
    for _ in range(13):
        port.write(remote_fault)
        number += 1
    for _ in range(20 * pair_every):
        port.write(m.IDLE_WORD if number % pair_every >= pair_every - 2 else remote_fault)
        number += 1
        blocks.append(port.slot())
    starts = [n for n, b in enumerate(blocks) if m.is_start_block(b)]
    assert port.overflowed == 0
    assert port.deleted >= 1
    assert len(port.fifo) <= m.HIGH_MARK + 1
    assert len(starts) >= 5


@pytest.mark.parametrize("spare_every", [200, 369])
def test_deletion_owed_on_a_port_of_long_frames(spare_every):
    """1,518-octet frames, whose terminates stand in lane 6, with gaps under
    a deficit idle count and a spare idle after a gap, 13 words ahead of a
    lane that takes one word in 2,000 less than the MAC sends. Every gap's
    first idle follows a late terminate, so the second idles of pairs are the
    only deletable words. A port that owes a deletion keeps no pair, so at
    least one pair in two loses an idle, the FIFO never overflows, and idle
    packets still form."""
    port = m.TxPort(1)
    frame = frame_words(1518, seed=3)
    assert m.terminate_lane(frame[-1]) == 6
    stream = []
    deficit = 0
    since_spare = 0
    while len(stream) < 24000:
        stream.extend(frame)
        gap = 0
        while deficit + 2 + 8 * gap - 12 < -4:
            gap += 1
        deficit += 2 + 8 * gap - 12
        stream.extend([m.IDLE_WORD] * gap)
        since_spare += len(frame) + gap
        if since_spare >= spare_every:
            since_spare = 0
            stream.append(m.IDLE_WORD)
    for word in stream[:13]:
        port.write(word)
    blocks = []
    for number, word in enumerate(stream[13:]):
        port.write(word)
        if number % 2000 != 1999:
            blocks.append(port.slot())
    idle_packets = [b for b in blocks if m.is_start_block(b) and not m.is_frame_start_block(b)]
    assert port.overflowed == 0
    assert port.deleted >= 12
    assert len(port.fifo) <= m.HIGH_MARK + 1
    assert len(idle_packets) >= 5


def test_no_owed_deletion_after_a_late_terminate():
    """The owed deletion waits for an idle that does not directly follow a
    terminate in lanes 4 to 7."""
    port = m.TxPort(1)
    port.deletion_owed = True
    late = m.make_word([(0, 1)] * 5 + [(1, m.XGMII_TERM)] + [(1, m.XGMII_IDLE)] * 2)
    port.write(m.START_WORD)
    for _ in range(11):
        port.write(m.make_word([(0, 2)] * 8))
    port.write(late)
    assert len(port.fifo) > m.HIGH_MARK
    assert port.write(m.IDLE_WORD)
    assert port.deletion_owed
    assert not port.write(m.IDLE_WORD)
    assert not port.deletion_owed
