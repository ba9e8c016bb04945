# -----------------------------------------------------------------------------
# pcs_model.py : reference model of one PCS port
# -----------------------------------------------------------------------------
"""Bit-exact reference model of one port of the multi-port USXGMII PCS.

Words are (data, ctrl) pairs of a 64-bit and an 8-bit integer, lane 0 in the
low byte. Blocks are 66-bit integers with the sync header in bits 65:64.
"""

# =============================================================================
# Codes
# =============================================================================

SYNC_DATA = 0b01
SYNC_CTRL = 0b10

BT_CTRL = 0x1E
BT_OS0 = 0x4B
BT_OS04 = 0x55
BT_S0 = 0x78
BT_TERM = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

XGMII_IDLE = 0x07
XGMII_START = 0xFB
XGMII_TERM = 0xFD
XGMII_ERROR = 0xFE
XGMII_SEQ = 0x9C
XGMII_PRE = 0x55
XGMII_SFD = 0xD5

CC_IDLE = 0x00
CC_ERROR = 0x1E

PCH_FRAME = 0b00
PCH_IDLE = 0b10

SPEED_10M = 0
SPEED_100M = 1
SPEED_1G = 2
SPEED_2G5 = 3
REPLICATION = {SPEED_10M: 250, SPEED_100M: 25, SPEED_2G5: 1}

FIFO_DEPTH = 16
LOW_MARK = 4
HIGH_MARK = 12
IDLE_PACKET_WORDS = 32

MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1


# =============================================================================
# Words
# =============================================================================

def lanes(word):
    data, ctrl = word
    return [((ctrl >> n) & 1, (data >> (8 * n)) & 0xFF) for n in range(8)]


def make_word(lane_list):
    data = 0
    ctrl = 0
    for n, (is_ctrl, octet) in enumerate(lane_list):
        data |= octet << (8 * n)
        ctrl |= is_ctrl << n
    return (data, ctrl)


IDLE_WORD = make_word([(1, XGMII_IDLE)] * 8)
ERROR_WORD = make_word([(1, XGMII_ERROR)] * 8)
LOCAL_FAULT_WORD = make_word([(1, XGMII_SEQ), (0, 0), (0, 0), (0, 1)] * 2)
PREAMBLE = [(1, XGMII_START)] + [(0, XGMII_PRE)] * 6 + [(0, XGMII_SFD)]
START_WORD = make_word(PREAMBLE)


def is_idle(word):
    return word == IDLE_WORD


def is_start(word):
    return lanes(word)[0] == (1, XGMII_START)


def terminate_lane(word):
    """Lane of the terminate character, or None."""
    for n, (is_ctrl, octet) in enumerate(lanes(word)):
        if is_ctrl and octet == XGMII_TERM:
            return n
    return None


def deletable(previous, word):
    """An all-idle word may be deleted after an all-idle word or after a
    terminate in lanes 0 to 3, which leaves four idles after the terminate."""
    if not is_idle(word) or previous is None:
        return False
    if is_idle(previous):
        return True
    position = terminate_lane(previous)
    return position is not None and position <= 3


# =============================================================================
# Packet control header
# =============================================================================

def crc8(octets):
    """CRC-8, x^8 + x^2 + x + 1, initial value 0xFF, most significant bit first."""
    crc = 0xFF
    for octet in octets:
        crc ^= octet
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def pch_octets(port, packet_type=PCH_FRAME):
    """The seven octets of lanes 1 to 7 of a start word."""
    header = [((port & 0xF) << 4) | packet_type] + [0] * 5
    return header + [crc8(header)]


def pch_good(octets):
    return crc8(octets[:6]) == octets[6]


# =============================================================================
# Clause 49 coding
# =============================================================================

def _control_code(octet):
    if octet == XGMII_IDLE:
        return CC_IDLE
    if octet == XGMII_ERROR:
        return CC_ERROR
    return None


def _block(sync, payload):
    return (sync << 64) | (payload & MASK64)


def word_type(word):
    """Clause 49 T_TYPE of a word: 'C', 'S', 'T', 'D' or 'E'."""
    block = encode_word(word)
    if block is None:
        return 'E'
    sync = block >> 64
    if sync == SYNC_DATA:
        return 'D'
    kind = block & 0xFF
    if kind == BT_S0:
        return 'S'
    if kind in BT_TERM:
        return 'T'
    return 'C'


def encode_word(word, pch=None):
    """Code one word to a block, or None where it fits no block type. A start
    word carries the given PCH octets in lanes 1 to 7."""
    lane_list = lanes(word)
    controls = [c for c, _ in lane_list]
    octets = [o for _, o in lane_list]

    # Data
    if not any(controls):
        return _block(SYNC_DATA, word[0])

    # Start in lane 0
    if controls == [1, 0, 0, 0, 0, 0, 0, 0] and octets[0] == XGMII_START:
        body = pch if pch is not None else octets[1:]
        payload = BT_S0
        for n, octet in enumerate(body):
            payload |= octet << (8 * (n + 1))
        return _block(SYNC_CTRL, payload)

    # Terminate in lane k
    position = terminate_lane(word)
    if position is not None:
        if controls[:position] != [0] * position:
            return None
        if controls[position:] != [1] * (8 - position):
            return None
        tail = octets[position + 1:]
        if any(o != XGMII_IDLE for o in tail):
            return None
        payload = BT_TERM[position]
        for n in range(position):
            payload |= octets[n] << (8 * (n + 1))
        return _block(SYNC_CTRL, payload)

    # Eight control characters other than /E/
    if all(controls):
        codes = [_control_code(o) for o in octets]
        if None in codes or CC_ERROR in codes:
            return None
        payload = BT_CTRL
        for n, code in enumerate(codes):
            payload |= code << (8 + 7 * n)
        return _block(SYNC_CTRL, payload)

    # Ordered sets
    first = controls[:4] == [1, 0, 0, 0] and octets[0] == XGMII_SEQ
    second = controls[4:] == [1, 0, 0, 0] and octets[4] == XGMII_SEQ
    if first and second:
        payload = BT_OS04
        payload |= octets[1] << 8 | octets[2] << 16 | octets[3] << 24
        payload |= octets[5] << 40 | octets[6] << 48 | octets[7] << 56
        return _block(SYNC_CTRL, payload)
    if first and controls[4:] == [1] * 4:
        codes = [_control_code(o) for o in octets[4:]]
        if None in codes or CC_ERROR in codes:
            return None
        payload = BT_OS0
        payload |= octets[1] << 8 | octets[2] << 16 | octets[3] << 24
        for n, code in enumerate(codes):
            payload |= code << (36 + 7 * n)
        return _block(SYNC_CTRL, payload)
    return None


def error_block():
    payload = BT_CTRL
    for n in range(8):
        payload |= CC_ERROR << (8 + 7 * n)
    return _block(SYNC_CTRL, payload)


def idle_block():
    return encode_word(IDLE_WORD)


def decode_block(block):
    """Word of one block, or None for an invalid block. Start blocks come back
    with their PCH octets in lanes 1 to 7."""
    sync = block >> 64
    payload = block & MASK64
    if sync == SYNC_DATA:
        return (payload, 0x00)
    if sync != SYNC_CTRL:
        return None
    kind = payload & 0xFF
    octet = [(payload >> (8 * n)) & 0xFF for n in range(8)]

    def code(bit):
        value = (payload >> bit) & 0x7F
        if value == CC_IDLE:
            return (1, XGMII_IDLE)
        if value == CC_ERROR:
            return (1, XGMII_ERROR)
        return None

    if kind == BT_S0:
        return make_word([(1, XGMII_START)] + [(0, o) for o in octet[1:]])
    if kind in BT_TERM:
        position = BT_TERM.index(kind)
        pad_low = 8 + 8 * position
        pad_bits = 7 - position
        if (payload >> pad_low) & ((1 << pad_bits) - 1):
            return None
        tail = [code(pad_low + pad_bits + 7 * n) for n in range(7 - position)]
        if any(t != (1, XGMII_IDLE) for t in tail):
            return None
        head = [(0, o) for o in octet[1:position + 1]]
        return make_word(head + [(1, XGMII_TERM)] + tail)
    if kind == BT_CTRL:
        codes = [code(8 + 7 * n) for n in range(8)]
        if None in codes:
            return None
        return make_word(codes)
    if kind == BT_OS04:
        if (payload >> 32) & 0xFF:
            return None
        ordered = [(1, XGMII_SEQ), (0, octet[1]), (0, octet[2]), (0, octet[3]),
                   (1, XGMII_SEQ), (0, octet[5]), (0, octet[6]), (0, octet[7])]
        return make_word(ordered)
    if kind == BT_OS0:
        if (payload >> 32) & 0xF:
            return None
        codes = [code(36 + 7 * n) for n in range(4)]
        if any(c != (1, XGMII_IDLE) for c in codes):
            return None
        return make_word([(1, XGMII_SEQ), (0, octet[1]), (0, octet[2]), (0, octet[3])] + codes)
    return None


class Encoder:
    """Clause 49 transmit coding of one port, with the PCH in start words."""

    def __init__(self, port):
        self.port = port
        self.state = 'C'

    def encode(self, word):
        kind = word_type(word)
        allowed = {
            'C': {'C': 'C', 'S': 'D'},
            'D': {'D': 'D', 'T': 'T'},
            'T': {'C': 'C', 'S': 'D'},
            'E': {'C': 'C', 'D': 'D', 'T': 'T'},
        }[self.state]
        if kind not in allowed:
            self.state = 'E'
            return error_block()
        self.state = allowed[kind]
        return encode_word(word, pch_octets(self.port) if kind == 'S' else None)


def receive_type(block):
    """Clause 49 R_TYPE of a block, or 'E' for None."""
    if block is None:
        return 'E'
    word = decode_block(block)
    return 'E' if word is None else word_type(word)


class Decoder:
    """Clause 49 receive decoding of one port, with the preamble restored.
    A terminate is taken only when the port's next block is a start or a
    control block."""

    def __init__(self):
        self.state = 'C'

    def decode(self, block, next_block=None):
        word = decode_block(block)
        kind = receive_type(block)
        if kind == 'T' and receive_type(next_block) not in ('S', 'C'):
            kind = 'E'
        allowed = {
            'C': {'C': 'C', 'S': 'D'},
            'D': {'D': 'D', 'T': 'T'},
            'T': {'C': 'C', 'S': 'D'},
            'E': {'C': 'C', 'D': 'D', 'T': 'T'},
        }[self.state]
        if kind not in allowed:
            self.state = 'E'
            return ERROR_WORD
        self.state = allowed[kind]
        return START_WORD if kind == 'S' else word


# =============================================================================
# Scrambling
# =============================================================================

class Scrambler:
    """Self-synchronizing x^58 + x^39 + 1 scrambler of one lane. Bit 57 of
    the state is the most recent line bit."""

    def __init__(self):
        self.state = MASK58

    def scramble(self, payload):
        out = 0
        state = self.state
        for n in range(64):
            bit = ((payload >> n) & 1) ^ ((state >> 19) & 1) ^ (state & 1)
            out |= bit << n
            state = (state >> 1) | (bit << 57)
        self.state = state
        return out

    def descramble(self, payload):
        out = 0
        state = self.state
        for n in range(64):
            line = (payload >> n) & 1
            out |= (line ^ ((state >> 19) & 1) ^ (state & 1)) << n
            state = (state >> 1) | (line << 57)
        self.state = state
        return out


def scramble_block(scrambler, block):
    return (block & ~MASK64) | scrambler.scramble(block & MASK64)


def descramble_block(scrambler, block):
    return (block & ~MASK64) | scrambler.descramble(block & MASK64)


def serialize(block):
    """Line bits of one block in transmit order: block[64], block[65], then
    block[0] to block[63]."""
    return [(block >> 64) & 1, (block >> 65) & 1] + [(block >> n) & 1 for n in range(64)]


def deserialize(bits):
    block = bits[0] << 64 | bits[1] << 65
    for n in range(64):
        block |= bits[2 + n] << n
    return block


# =============================================================================
# Replication and decimation
# =============================================================================

def is_frame_start_block(block):
    if block >> 64 != SYNC_CTRL or block & 0xFF != BT_S0:
        return False
    return (block >> 8) & 0x3 == PCH_FRAME


def is_start_block(block):
    return block >> 64 == SYNC_CTRL and block & 0xFF == BT_S0


def is_terminate_block(block):
    return block >> 64 == SYNC_CTRL and block & 0xFF in BT_TERM


class Replicator:
    """Copies of each word in the port's slots. At 1 Gb/s the counts run 2, 3,
    2, 3, restarting with 2 at each frame start and carrying on across
    inserted idles and PCH idle packets."""

    def __init__(self, speed):
        self.speed = speed
        self.next_count = 2

    def copies(self, block):
        if self.speed != SPEED_1G:
            return REPLICATION[self.speed]
        if is_frame_start_block(block):
            self.next_count = 2
        count = self.next_count
        self.next_count = 5 - count
        return count

    def expand(self, blocks):
        slots = []
        for block in blocks:
            slots += [block] * self.copies(block)
        return slots


class Decimator:
    """Keeps the first copy of each word, from whatever phase it starts in. It
    restarts at the first copy of a start or a terminate block and, at 1 Gb/s,
    alternates from the length of that block's run. A block with an invalid
    sync header counts as a copy but does not end such a run."""

    def __init__(self, speed):
        self.speed = speed
        self.copy = 0
        self.long_run = False
        self.measuring = False
        self.previous_start = False
        self.previous_terminate = False

    def _last_copy(self):
        if self.speed == SPEED_1G:
            return 2 if self.long_run else 1
        return REPLICATION[self.speed] - 1

    def push(self, block):
        """One slot's block in, the kept block or None out."""
        start = is_start_block(block)
        terminate = is_terminate_block(block)
        first = ((start and not self.previous_start)
                 or (terminate and not self.previous_terminate))
        if block >> 64 in (SYNC_DATA, SYNC_CTRL):
            self.previous_start = start
            self.previous_terminate = terminate

        # At 1 Gb/s the third block of a start or terminate run is either its
        # last copy or the next word.
        new_word = self.measuring and self.copy == 2 and not start and not terminate
        kept = block if first or self.copy == 0 or new_word else None

        if first:
            self.copy = 0 if self.speed == SPEED_2G5 else 1
            self.long_run = True
            self.measuring = self.speed == SPEED_1G
        elif new_word:
            self.copy = 1
            self.long_run = True
            self.measuring = False
        elif self.copy == self._last_copy():
            self.copy = 0
            self.long_run = not self.long_run
            self.measuring = False
        else:
            self.copy += 1
        return kept


# =============================================================================
# Rate adaptation
# =============================================================================

class TxPort:
    """Transmit FIFO and slot rules of one port: deletion at write, insertion,
    underrun, PCH idle packets and replication."""

    def __init__(self, port, speed=SPEED_2G5):
        self.encoder = Encoder(port)
        self.port = port
        self.fifo = []
        self.previous_written = None
        self.last_kept = None
        self.pair_written = False
        self.deletion_owed = False
        self.last_late_terminate = False
        self.last_sent = IDLE_WORD
        self.words_since_start = 0
        self.replicator = Replicator(speed)
        self.current = None
        self.copies_left = 0
        self.pending_terminate = False
        self.underrun = False
        self.deleted = 0
        self.inserted = 0
        self.overflowed = 0

    def write(self, word):
        """One MAC word in. Returns False where the word was not written.
        While a PCH idle packet is due, the first all-idle word written after
        a written all-idle word is kept for the pair that the packet
        replaces. A pair kept above the high mark owes one deletion, which
        takes the next all-idle word above the high mark unless it directly
        follows a terminate in lanes 4 to 7. A port that owes a deletion
        keeps no pair until it has paid."""
        due = self.words_since_start >= IDLE_PACKET_WORDS
        if not due:
            self.pair_written = False
        after_idle = self.last_kept is not None and is_idle(self.last_kept)
        pair_kept = due and after_idle and not self.pair_written and not self.deletion_owed
        above_high = len(self.fifo) > HIGH_MARK
        owed = self.deletion_owed and is_idle(word) and not self.last_late_terminate
        if above_high and (deletable(self.previous_written, word) or owed) and not pair_kept:
            self.deleted += 1
            self.deletion_owed = False
            return False
        if above_high and pair_kept and is_idle(word):
            self.deletion_owed = True
        block = self.encoder.encode(word)
        if len(self.fifo) == FIFO_DEPTH:
            self.overflowed += 1
            return False
        self.fifo.append((word, block))
        self.previous_written = word
        position = terminate_lane(word)
        self.last_late_terminate = (is_terminate_block(block) and position is not None and position >= 4)
        if due and after_idle and is_idle(word):
            self.pair_written = True
        self.last_kept = word
        return True

    def _inside_frame(self):
        kind = word_type(self.last_sent)
        return kind in ('S', 'D')

    def _next_word(self):
        """The word that takes the port's next run of slots."""
        if self.pending_terminate:
            self.pending_terminate = False
            self.fifo.pop(0)
            word = make_word([(1, XGMII_TERM)] + [(1, XGMII_IDLE)] * 7)
            return word, encode_word(word)
        if self.underrun:
            if self.fifo and is_start(self.fifo[0][0]):
                self.underrun = False
            else:
                if self.fifo:
                    self.fifo.pop(0)
                return IDLE_WORD, idle_block()
        if not self.fifo:
            if self._inside_frame():
                self.underrun = True
                return ERROR_WORD, error_block()
            self.inserted += 1
            return IDLE_WORD, idle_block()
        if len(self.fifo) < LOW_MARK and not self._inside_frame():
            self.inserted += 1
            return IDLE_WORD, idle_block()
        word, block = self.fifo[0]
        if (self.words_since_start >= IDLE_PACKET_WORDS and len(self.fifo) >= 2
                and is_idle(word) and is_idle(self.fifo[1][0]) and not self._inside_frame()):
            self.fifo.pop(0)
            self.pending_terminate = True
            start = make_word([(1, XGMII_START)] + [(0, 0)] * 7)
            return start, encode_word(start, pch_octets(self.port, PCH_IDLE))
        self.fifo.pop(0)
        return word, block

    def slot(self):
        """The block of the port's next slot."""
        if self.copies_left == 0:
            word, block = self._next_word()
            self.words_since_start += 1
            if is_start(word):
                self.words_since_start = 0
            self.last_sent = word
            self.current = block
            self.copies_left = self.replicator.copies(block)
        self.copies_left -= 1
        return self.current


class RxPort:
    """Receive FIFO rules of one port toward the MAC, with the port's Clause 49
    receive state. Idles are inserted only in state C."""

    def __init__(self):
        self.fifo = []
        self.nothing_written = True
        self.decoder = Decoder()
        self.fault = False
        self.cut = False
        self.link = True
        self.inserted = 0

    def write(self, block):
        """A terminate that is the first block written after a reset or an
        event is written as an all-idle block, so state C is kept for the
        next frame's start."""
        if self.nothing_written and is_terminate_block(block):
            block = idle_block()
        self.nothing_written = False
        self.fifo.append(block)

    def restart(self, enabled=True):
        """Enable or speed change. A port left in state D or E sends one error
        word next, then goes on from state C."""
        self.fifo = []
        self.nothing_written = True
        self.cut = self.decoder.state in ('D', 'E')
        self.decoder.state = 'C'
        self.fault = False
        self.link = enabled

    def _ready(self):
        """Blocks that can be read. A terminate is decoded together with its
        next block, so one whose next block is not yet written counts as a
        FIFO running dry."""
        if len(self.fifo) == 1 and receive_type(self.fifo[0]) == 'T':
            return 0
        return len(self.fifo)

    def take(self):
        """The word sent when the scheduler takes the port."""
        if self.cut:
            self.cut = False
            return ERROR_WORD
        inside = self.decoder.state in ('D', 'E')
        if not self.link:
            self.decoder.state = 'C'
            return ERROR_WORD if inside else LOCAL_FAULT_WORD
        if self.fault:
            if self.fifo and is_start_block(self.fifo[0]):
                self.fault = False
            else:
                if self.fifo:
                    self.fifo.pop(0)
                return LOCAL_FAULT_WORD
        if self._ready() == 0 and inside:
            self.fault = True
            self.decoder.state = 'C'
            return ERROR_WORD
        if len(self.fifo) < LOW_MARK and not inside:
            self.inserted += 1
            return IDLE_WORD
        block = self.fifo.pop(0)
        return self.decoder.decode(block, self.fifo[0] if self.fifo else None)
