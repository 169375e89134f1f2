# ----------------------------------------------------------------------
# hrc_model.py     word-level reference model of hrc_cipher
# ----------------------------------------------------------------------

MASK32 = 0xFFFF_FFFF
MASK128 = (1 << 128) - 1
FRAME_MASK = (1 << 39) - 1
DATA_MASK = (1 << 25) - 1

DISABLED = 0
WAITING = 1
RUNNING = 2

STREAMS = 3
REVISION = 4
STREAM_BASE = 0x0100
STREAM_STRIDE = 0x40


# ----------------------------------------------------------------------
# AES-128
# ----------------------------------------------------------------------

def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if gf_mul(a, b) == 1:
                inverse[a] = b
                break

    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = make_sbox()


def to_bytes(value):
    return list(value.to_bytes(16, "big"))


def from_bytes(state):
    return int.from_bytes(bytes(state), "big")


def expand_key(key):
    words = [list(key.to_bytes(16, "big")[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = gf_mul(rcon, 2)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])

    round_keys = []
    for r in range(11):
        flat = []
        for w in words[4 * r:4 * r + 4]:
            flat.extend(w)
        round_keys.append(from_bytes(flat))
    return round_keys


def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    # byte index is 4 * column + row
    return [state[(4 * (c + r) + r) % 16] for c in range(4) for r in range(4)]


def mix_columns(state):
    result = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            result.append(gf_mul(a[r], 2) ^ gf_mul(a[(r + 1) % 4], 3)
                          ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return result


def encrypt(key, block):
    round_keys = expand_key(key)
    state = to_bytes(block ^ round_keys[0])

    for r in range(1, 11):
        state = sub_bytes(state)
        state = shift_rows(state)
        if r < 10:
            state = mix_columns(state)
        state = to_bytes(from_bytes(state) ^ round_keys[r])

    return from_bytes(state)


# ----------------------------------------------------------------------
# Counter mode
# ----------------------------------------------------------------------

def counter_block(iv, stream_counter, frame, data):
    upper = (iv ^ (stream_counter & MASK32)) & ((1 << 64) - 1)
    return (upper << 64) | ((frame & FRAME_MASK) << 25) | (data & DATA_MASK)


def keystream_word(key, iv, stream_counter, frame, word):
    block = encrypt(key, counter_block(iv, stream_counter, frame, word // 4))
    return (block >> (96 - 32 * (word % 4))) & MASK32


# ----------------------------------------------------------------------
# Stream state
# ----------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.key_words = [0, 0, 0, 0]
        self.iv_hi = 0
        self.iv_lo = 0
        self.counter = 0
        self.frame_lo = 0
        self.frame_hi = 0
        self.enable = False
        self.keys_valid = False
        self.busy = False
        self.aes_key = None
        self.pending_key = None
        self.state = DISABLED
        self.align_error = False
        self.refused = False
        self.last_frame = None
        self.frame = 0
        self.word = 0

    @property
    def session_key(self):
        value = 0
        for word in self.key_words:
            value = (value << 32) | word
        return value

    @property
    def iv(self):
        return (self.iv_hi << 32) | self.iv_lo

    @property
    def initial_frame(self):
        return ((self.frame_hi & 0x7F) << 32) | self.frame_lo

    def next_frame(self):
        if self.last_frame is None:
            return self.initial_frame
        return (self.last_frame + 1) & FRAME_MASK

    def start_frame(self, frame):
        self.state = RUNNING
        self.frame = frame
        self.word = 0
        self.last_frame = frame

    def take_word(self):
        value = keystream_word(self.aes_key, self.iv, self.counter,
                               self.frame, self.word)
        self.word += 1
        return value


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

class HrcModel:
    def __init__(self, round_units=2):
        self.round_units = round_units
        self.core_reset()

    # Reset
    def core_reset(self):
        self.streams = [Stream() for _ in range(STREAMS)]
        self.frame_len = 0x400
        self.fuse_const = 0
        self.fuse_loaded = False
        self.align_error = False
        self.global_refused = False
        self.bist_done = False
        self.bist_fail = False
        self.bist_flags = 0
        self.bist_owns = False
        self.bist_finished = False
        self.bist_en = False
        self.tracking = False
        self.count = 0
        self.recovering = set()

    def load_fuse(self, constant):
        self.fuse_const = constant & MASK128
        self.fuse_loaded = True

    # Register reads
    def read(self, address):
        if address & 3:
            return 0
        if address == 0x0000:
            return 0x4852_4300 + self.round_units
        if address == 0x0004:
            return self.frame_len
        if address == 0x0008:
            return int(self.fuse_loaded)
        if address == 0x000C:
            return int(self.bist_done) | (int(self.bist_fail) << 1) | (self.bist_flags << 16)
        if address == 0x0010:
            return int(self.align_error) | (int(self.global_refused) << 1)
        if address == 0x0014:
            return REVISION

        s, offset = self.decode(address)
        if s is None:
            return 0
        stream = self.streams[s]
        if offset <= 0x0C:
            return 0
        if offset == 0x10:
            return stream.iv_hi
        if offset == 0x14:
            return stream.iv_lo
        if offset == 0x18:
            return stream.counter
        if offset == 0x1C:
            return stream.frame_lo
        if offset == 0x20:
            return stream.frame_hi
        if offset == 0x24:
            return int(stream.enable)
        if offset == 0x28:
            return (int(stream.keys_valid) | (stream.state << 1)
                    | (int(stream.align_error) << 3) | (int(stream.refused) << 4)
                    | (int(stream.busy) << 5))
        if offset == 0x2C:
            return stream.next_frame() & MASK32
        if offset == 0x30:
            return stream.next_frame() >> 32
        return 0

    def decode(self, address):
        if address < STREAM_BASE or address >= STREAM_BASE + STREAMS * STREAM_STRIDE:
            return None, None
        s = (address - STREAM_BASE) // STREAM_STRIDE
        offset = (address - STREAM_BASE) % STREAM_STRIDE
        if offset > 0x30:
            return None, None
        return s, offset

    # Register writes
    def write(self, address, value):
        """Carry out a write and return False if it was refused."""
        value &= MASK32
        if address & 3:
            return True
        if address == 0x0004:
            if any(stream.enable for stream in self.streams) or (value & 0xFFFF) == 0:
                self.global_refused = True
                return False
            self.frame_len = value & 0xFFFF
            return True
        if address == 0x0010:
            if value & 1:
                self.align_error = False
            if value & 2:
                self.global_refused = False
            return True

        s, offset = self.decode(address)
        if s is None:
            return True
        stream = self.streams[s]

        if offset <= 0x20:
            refused = stream.enable or (offset <= 0x0C and stream.busy)
            if refused:
                stream.refused = True
                return False
            if offset <= 0x0C:
                stream.key_words[offset // 4] = value
                stream.keys_valid = False
            elif offset == 0x10:
                stream.iv_hi = value
            elif offset == 0x14:
                stream.iv_lo = value
            elif offset == 0x18:
                stream.counter = value
            elif offset == 0x1C:
                stream.frame_lo = value
            else:
                stream.frame_hi = value & 0x7F
            return True

        if offset == 0x24:
            return self.write_control(s, bool(value & 1), bool(value & 2))

        if offset == 0x28:
            if value & 0x08:
                stream.align_error = False
            if value & 0x10:
                stream.refused = False
            return True
        return True

    def write_control(self, s, enable, load):
        stream = self.streams[s]
        load_refused = (stream.enable or not self.fuse_loaded or self.bist_owns
                        or any(other.busy for other in self.streams))
        enable_refused = not stream.keys_valid or self.bist_owns

        # An accepted load clears keys valid, so it can never go with an enable.
        if enable and load:
            stream.refused = True
            return False

        if not enable:
            accepted = True
            if stream.enable:
                self.disable(s)
            if load:
                if load_refused:
                    stream.refused = True
                    accepted = False
                else:
                    stream.busy = True
                    stream.keys_valid = False
                    stream.pending_key = stream.session_key ^ self.fuse_const
            return accepted

        if stream.enable:
            return True
        if enable_refused:
            stream.refused = True
            return False
        stream.enable = True
        stream.state = WAITING
        stream.last_frame = None
        return True

    def complete_expansion(self, s):
        stream = self.streams[s]
        if stream.busy:
            stream.busy = False
            stream.aes_key = stream.pending_key
            stream.keys_valid = True

    def disable(self, s):
        stream = self.streams[s]
        stream.enable = False
        stream.state = DISABLED
        self.recovering.discard(s)

        # A disabled stream reads back its initial frame number, not the
        # frame after the last one it began.
        stream.last_frame = None

    # BIST
    def bist_start(self):
        self.bist_en = True
        self.bist_owns = True
        self.bist_finished = False
        self.bist_done = False
        self.bist_fail = False
        self.bist_flags = 0
        for s, stream in enumerate(self.streams):
            if stream.enable:
                self.disable(s)
            stream.keys_valid = False
            stream.busy = False
            stream.aes_key = None

    def bist_finish(self, fail_flags=0):
        self.bist_finished = True
        self.bist_flags = fail_flags & 0x3FF
        self.bist_done = True
        self.bist_fail = self.bist_flags != 0
        if not self.bist_en:
            self.bist_owns = False

    def bist_release(self):
        self.bist_en = False
        if self.bist_finished:
            self.bist_owns = False

    # Data path
    def alignment_error(self):
        self.align_error = True
        self.recovering = set()
        for s, stream in enumerate(self.streams):
            if not stream.enable:
                continue
            stream.align_error = True
            if stream.state == RUNNING:
                self.recovering.add(s)
            stream.state = WAITING

    def accept_word(self, data, sof, ready=None):
        """Accept one upstream word; return (dn0 word, dn1 word, sof).

        ready lists the waiting streams whose block 0 is in the prefetch
        register when the word is accepted (all of them by default).
        """
        ready = set(range(STREAMS)) if ready is None else set(ready)
        data &= MASK32
        error = False

        if sof:
            error = self.tracking and self.count < self.frame_len
            self.tracking = True
            self.count = 1
        elif self.tracking:
            if self.count >= self.frame_len:
                error = True
                self.tracking = False
            else:
                self.count += 1

        if error:
            self.alignment_error()

        if sof:
            for s, stream in enumerate(self.streams):
                if stream.state == RUNNING:
                    stream.start_frame((stream.last_frame + 1) & FRAME_MASK)
                elif stream.state == WAITING and (s in self.recovering or s in ready):
                    stream.start_frame(stream.next_frame())
            self.recovering = set()

        running = [stream.state == RUNNING for stream in self.streams]
        keystream = [stream.take_word() if running[s] else 0
                     for s, stream in enumerate(self.streams)]

        outputs = [output_rule(data, running[0], running[n], keystream[0], keystream[n])
                   for n in (1, 2)]
        return outputs[0], outputs[1], bool(sof)


def output_rule(data, stream0_running, link_running, keystream0, keystream_link):
    """Output data word of one downstream link."""
    if stream0_running and link_running:
        return data ^ keystream0 ^ keystream_link
    if stream0_running:
        return 0
    if link_running:
        return data ^ keystream_link
    return data
