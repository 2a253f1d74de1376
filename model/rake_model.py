# ==============================================================================
# rake_model.py    Bit-exact reference model of the rake slice
# ==============================================================================

import numpy as np

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

USERS            = 128
FINGERS_PER_USER = 16
FINGERS          = USERS * FINGERS_PER_USER
BANKS            = 4
BANK_WORDS       = 256
WORD_INDEX_MOD   = 4096
BATCH_CHIPS      = 256
BATCH_WORDS      = 64
STREAM_WORDS     = 65
TICK_SLOT        = 191
VALID_RUN        = 193
FRAME_BATCHES    = 150
FRAME_CHIPS      = 38400
LAST_POSITION    = FRAME_BATCHES - 1
MAX_DELAY        = 2047

STATE_BITS       = 25
STATE_MASK       = (1 << STATE_BITS) - 1
C2_SHIFT         = 16777232

USER_BASE        = 0x1000
FINGER_BASE      = 0x4000
REG_ID           = 0x0000
REG_CONTROL      = 0x0004
REG_STATUS       = 0x0008
REG_IRQ_ENABLE   = 0x000C
REG_TAGS         = 0x0010
REG_TRACKING     = 0x0014
REG_PILOT        = 0x0018
REG_BANKS        = 0x001C
REG_BATCH        = 0x0020
REG_START        = 0x0024

# SF [2:0] and PILOT [13:11], the fields that a write to a live user changes
USER_CONFIG_MASK = 0x3807

LANES            = 3
REVISIONS        = ("A0", "B0")

STATUS_WINDOW_OVERRUN = 1 << 2


# ------------------------------------------------------------------------------
# Bit helpers
# ------------------------------------------------------------------------------

def parity(value):
    return value.bit_count() & 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


# ------------------------------------------------------------------------------
# Long scrambling code
# ------------------------------------------------------------------------------

X_C2_TAPS = (1 << 4) | (1 << 7) | (1 << 18)
Y_C2_TAPS = (1 << 4) | (1 << 6) | (1 << 17)


def step_x(x):
    return (x >> 1) | (((x ^ (x >> 3)) & 1) << 24)


def step_y(y):
    return (y >> 1) | (((y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1) << 24)


def c1_bit(x, y):
    return (x ^ y) & 1


def c2_bit(x, y):
    return parity(x & X_C2_TAPS) ^ parity(y & Y_C2_TAPS)


def frame_start(code_number):
    return (code_number & 0xFFFFFF) | (1 << 24), STATE_MASK


# A matrix is a tuple of 25 row masks: output bit m is the parity of row m
# ANDed with the input state.

IDENTITY = tuple(1 << m for m in range(STATE_BITS))


def shift_matrix(feedback):
    return tuple(1 << (m + 1) for m in range(STATE_BITS - 1)) + (feedback,)


X_STEP = shift_matrix(0b1001)
Y_STEP = shift_matrix(0b1111)

# X[0] = X'[24] xor X[3] and X[3] = X'[2] undo one step of X
X_BACK = ((1 << 24) | (1 << 2),) + tuple(1 << (m - 1) for m in range(1, STATE_BITS))


def matrix_apply(matrix, state):
    out = 0
    for m, row in enumerate(matrix):
        out |= parity(row & state) << m
    return out


def matrix_multiply(outer, inner):
    rows = []
    for row in outer:
        combined = 0
        for i in range(STATE_BITS):
            if (row >> i) & 1:
                combined ^= inner[i]
        rows.append(combined)
    return tuple(rows)


def matrix_power(matrix, exponent):
    result = IDENTITY
    base = matrix
    while exponent:
        if exponent & 1:
            result = matrix_multiply(base, result)
        base = matrix_multiply(base, base)
        exponent >>= 1
    return result


X_BATCH      = matrix_power(X_STEP, BATCH_CHIPS)
Y_BATCH      = matrix_power(Y_STEP, BATCH_CHIPS)
X_FRAME_BACK = matrix_power(X_BACK, LAST_POSITION * BATCH_CHIPS)


def code_state(code_number, chip):
    x, y = frame_start(code_number)
    return (matrix_apply(matrix_power(X_STEP, chip), x),
            matrix_apply(matrix_power(Y_STEP, chip), y))


def advance_code(position, x, y):
    if position >= LAST_POSITION:
        return 0, matrix_apply(X_FRAME_BACK, x), STATE_MASK
    return position + 1, matrix_apply(X_BATCH, x), matrix_apply(Y_BATCH, y)


def batch_code(x, y):
    c1 = np.empty(BATCH_CHIPS, np.int64)
    c2 = np.empty(BATCH_CHIPS, np.int64)
    for j in range(BATCH_CHIPS):
        c1[j] = 1 - 2 * c1_bit(x, y)
        c2[j] = 1 - 2 * c2_bit(x, y)
        x = step_x(x)
        y = step_y(y)
    alternate = np.tile(np.array([1, -1], np.int64), BATCH_CHIPS // 2)
    b = c1 * alternate * np.repeat(c2[0::2], 2)
    return c1, b


# ------------------------------------------------------------------------------
# Sample layout
# ------------------------------------------------------------------------------

# Chips are kept as an int array of shape (chips, antenna, sample, 2), with
# I at index 0 and Q at index 1 of the last axis.

def pack_chip(samples):
    word = 0
    for antenna in range(2):
        for sample in range(4):
            base = 64 * antenna + 16 * sample
            word |= (int(samples[antenna][sample][0]) & 0xFF) << base
            word |= (int(samples[antenna][sample][1]) & 0xFF) << (base + 8)
    return word


def unpack_chip(word):
    samples = np.empty((2, 4, 2), np.int64)
    for antenna in range(2):
        for sample in range(4):
            base = 64 * antenna + 16 * sample
            samples[antenna, sample, 0] = signed(word >> base, 8)
            samples[antenna, sample, 1] = signed(word >> (base + 8), 8)
    return samples


def antenna_samples(chips):
    chips = np.asarray(chips, np.int64)
    return [chips[:, antenna, :, :].reshape(-1, 2) for antenna in range(2)]


# ------------------------------------------------------------------------------
# Bank mapping
# ------------------------------------------------------------------------------

def bank_of(antenna, delay):
    return 2 * antenna + (delay % 2)


def sample_location(antenna, sample):
    return {
        "bank":    2 * antenna + sample % 2,
        "word":    sample // 16,
        "chip":    (sample // 4) % 4,
        "slot":    (sample // 2) % 2,
        "address": (sample // 16) % BANK_WORDS,
    }


def bank_words(samples, bank, first, count):
    # Word W of bank 2a + q holds samples 16W + 2i + q, i = 0 to 7, at bits
    # [16i + 15 : 16i].
    antenna, phase = divmod(bank, 2)
    index = 16 * (first + np.arange(count))[:, None] + 2 * np.arange(8)[None, :] + phase
    if index.min() < 0 or index.max() >= len(samples[antenna]):
        raise ValueError(f"bank {bank} words {first} to {first + count - 1} were never written")
    return samples[antenna][index]


def bank_word_value(samples, bank, index):
    word = 0
    for i, (sample_i, sample_q) in enumerate(bank_words(samples, bank, index, 1)[0]):
        word |= ((int(sample_i) & 0xFF) | ((int(sample_q) & 0xFF) << 8)) << (16 * i)
    return word


def stream_first_word(batch, delay):
    return BATCH_WORDS * batch + (delay - 2) // 16


def finger_stream(samples, antenna, delay, batch):
    first = stream_first_word(batch, delay)
    words = bank_words(samples, bank_of(antenna, delay), first, STREAM_WORDS)
    flat = words.reshape(-1, 2)
    base = 16 * first + delay % 2
    on_time = 1024 * batch + 4 * np.arange(BATCH_CHIPS) + delay
    position = (on_time - base) // 2
    return flat[position - 1], flat[position], flat[position + 1]


def stale_read(newest_word, word):
    # Absolute slot counts, not taken modulo WORD_INDEX_MOD
    return newest_word - word >= BANK_WORDS


# ------------------------------------------------------------------------------
# Stream bank grant
# ------------------------------------------------------------------------------

def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")


class BankGrant:

    # A request is a bank index, or None for a lane that asks for none.
    # write_banks holds one bit per bank written in the cycle.

    def __init__(self, revision="A0", lanes=LANES):
        check_revision(revision)
        self.revision = revision
        self.lanes = lanes
        self.first_lane = 0

    def order(self):
        if self.revision == "A0":
            return list(range(self.lanes))
        return [(self.first_lane + step) % self.lanes for step in range(self.lanes)]

    def grant(self, write_banks, requests):
        taken = write_banks
        granted = [False] * self.lanes
        for lane in self.order():
            bank = requests[lane]
            if bank is None:
                continue
            granted[lane] = not (taken >> bank) & 1
            taken |= 1 << bank
        return granted

    def clock(self, write_banks, requests):
        granted = self.grant(write_banks, requests)
        winners = [lane for lane in self.order() if granted[lane]]
        if self.revision == "B0" and winners:
            self.first_lane = (winners[0] + 1) % self.lanes
        return granted


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

def user_fields(record):
    return {
        "sf":       field(record, 0, 3),
        "position": field(record, 3, 8),
        "pilots":   field(record, 11, 3) + 3,
        "x":        field(record, 14, 25),
        "y":        field(record, 39, 25),
    }


def user_record(sf_code, position, pilots, x, y):
    return ((sf_code & 7)
            | (position & 0xFF) << 3
            | ((pilots - 3) & 7) << 11
            | (x & STATE_MASK) << 14
            | (y & STATE_MASK) << 39)


def finger_fields(record):
    return {
        "active":  field(record, 0, 1),
        "antenna": field(record, 1, 1),
        "delay":   field(record, 2, 11),
        "wi":      signed(record >> 13, 16),
        "wq":      signed(record >> 29, 16),
        "acc":     signed(record >> 45, 19),
    }


def finger_record(active, antenna, delay, wi, wq, acc):
    return ((active & 1)
            | (antenna & 1) << 1
            | (delay & 0x7FF) << 2
            | (wi & 0xFFFF) << 13
            | (wq & 0xFFFF) << 29
            | (acc & 0x7FFFF) << 45)


def finger_location(record_index):
    user, finger = divmod(record_index, FINGERS_PER_USER)
    return finger % 4, 2 * user + finger // 8, (finger // 4) % 2


def spreading_factor(sf_code):
    return 1 << (sf_code + 1)


def packet_words(sf_code):
    return max(1, BATCH_CHIPS // spreading_factor(sf_code) // 4)


# ------------------------------------------------------------------------------
# Finger arithmetic
# ------------------------------------------------------------------------------

def descramble(received, a, b):
    r_i = received[:, 0]
    r_q = received[:, 1]
    return a * r_i + b * r_q, a * r_q - b * r_i


def dpdch_code():
    return np.where(np.arange(BATCH_CHIPS) % 4 < 2, 1, -1).astype(np.int64)


def despread(d_i, d_q, sf):
    code = dpdch_code()
    return ((code * d_i).reshape(-1, sf).sum(axis=1),
            (code * d_q).reshape(-1, sf).sum(axis=1))


def weight_symbols(s_i, s_q, wi, wq, sf):
    f = sf.bit_length() - 3
    products = np.array([signed(int(v), 33) for v in s_i * wi + s_q * wq], dtype=np.int64)
    return products >> (16 + f)


def pilot_sign(pilot_register, position, pilots):
    slot = position % 10
    if slot >= pilots:
        return 0
    return -1 if (pilot_register >> slot) & 1 else 1


def weight_update(wi, wq, ap_i, ap_q, sign):
    if sign == 0:
        return wi, wq
    ei = saturate((sign * ap_q) // 2, 16)
    eq = saturate((-sign * ap_i) // 2, 16)
    return wi + (ei - wi) // 4, wq + (eq - wq) // 4


def timing_error(ae, al):
    ei, eq = ae[0] // 4, ae[1] // 4
    li, lq = al[0] // 4, al[1] // 4
    return (ei * ei + eq * eq - li * li - lq * lq) // 4096


def check_width(name, values, width):
    top = 1 << (width - 1)
    values = np.asarray(values)
    if values.size and (values.min() < -top or values.max() >= top):
        raise ValueError(f"{name} leaves its {width}-bit range")


# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

class RakeModel:

    def __init__(self, revision="A0"):
        check_revision(revision)
        self.revision = revision
        self.window_overrun = 0
        self.users = [0] * USERS
        self.fingers = [0] * FINGERS
        self.run = 0
        self.threshold = 0
        self.pilot = 0
        self.tags = 0
        self.staging = 0
        self.batch_number = 0
        self.start = 0
        self.held_users = set()
        self.samples = None
        self.chip_count = 0

        # First word slot of each bank's current run of writes, None while
        # its tag is clear. Host writes are taken as made before the next
        # slot: before chip 0 in setup, or after the tick of the last batch.
        self.run_start = [None] * BANKS
        self.next_slot = 0

        self.events = []
        self.trace = []
        self.oldest_word = {}

    # Host access ------------------------------------------------------------

    def set_tag(self, bank, first_slot):
        if not (self.tags >> bank) & 1:
            self.tags |= 1 << bank
            self.run_start[bank] = first_slot

    def host_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            self.status_cycle([], data)
            return
        if address in (REG_ID, REG_IRQ_ENABLE, REG_BANKS, REG_BATCH):
            return
        if address == REG_CONTROL:
            self.run = data & 1
        elif address == REG_TAGS:
            for bank in range(BANKS):
                if (data >> bank) & 1:
                    self.tags &= ~(1 << bank)
                    self.run_start[bank] = None
        elif address == REG_TRACKING:
            self.threshold = data & 0x3FFFF
        elif address == REG_PILOT:
            self.pilot = data & 0x3FF
        elif address == REG_START:
            self.start = data & 0xFF
        elif USER_BASE <= address < USER_BASE + 8 * USERS or \
                FINGER_BASE <= address < FINGER_BASE + 8 * FINGERS:
            if address & 4 == 0:
                self.staging = data
                return
            record = self.staging | data << 32
            if address >= FINGER_BASE:
                self.fingers[(address - FINGER_BASE) // 8] = record
                fields = finger_fields(record)
                if fields["active"]:
                    self.set_tag(bank_of(fields["antenna"], fields["delay"]), self.next_slot)
            else:
                self.write_user((address - USER_BASE) // 8, record)
        else:
            raise ValueError(f"write outside the register map: {address:#06x}")

    def write_user(self, user, record):
        # A live user takes SF and PILOT only. An inactive one takes the whole
        # record and, written while RUN is set, waits for batch START.
        stored = self.users[user]
        if field(stored, 0, 3):
            self.users[user] = (stored & ~USER_CONFIG_MASK) | (record & USER_CONFIG_MASK)
            return
        self.users[user] = record
        if self.run:
            self.held_users.add(user)

    # Status ---------------------------------------------------------------

    def status_cycle(self, reads, clear_data=0):
        # One core cycle of WINDOW_OVERRUN. Reads are the (newest word, word)
        # pairs granted in the cycle, and clear_data is its STATUS write.
        if self.revision == "A0":
            return
        stale = any(stale_read(newest, word) for newest, word in reads)
        cleared = clear_data & STATUS_WINDOW_OVERRUN
        self.window_overrun = int(stale or (self.window_overrun and not cleared))

    def status_bits(self):
        return STATUS_WINDOW_OVERRUN if self.window_overrun else 0

    def read_record(self, address):
        if address >= FINGER_BASE:
            return self.fingers[(address - FINGER_BASE) // 8]
        return self.users[(address - USER_BASE) // 8]

    # Ingress ----------------------------------------------------------------

    def load_chips(self, chips):
        self.samples = antenna_samples(chips)
        self.chip_count = len(chips)

    def bank_valid(self, bank, batch):
        start = self.run_start[bank]
        return start is not None and start <= BATCH_WORDS * batch - 1

    # Batch ------------------------------------------------------------------

    def run_batch(self, batch):
        if not self.run:
            return []
        if self.chip_count < BATCH_CHIPS * batch + 768:
            raise ValueError(f"batch {batch} needs chip {BATCH_CHIPS * batch + 767}")
        valid = [self.bank_valid(bank, batch) for bank in range(BANKS)]
        self.batch_number = (self.batch_number + 1) % 256
        if self.batch_number == self.start:
            self.held_users.clear()

        # tags set in this batch are set after its tick
        self.next_slot = BATCH_WORDS * batch + TICK_SLOT + 1

        packets = []
        for user in range(USERS):
            if field(self.users[user], 0, 3) == 0 or user in self.held_users:
                continue
            packets.append(self.run_user(user, batch, valid))
        return packets

    def run_user(self, user, batch, valid):
        fields = user_fields(self.users[user])
        sf = spreading_factor(fields["sf"])
        position = fields["position"]
        combined = np.zeros(BATCH_CHIPS // sf, np.int64)
        a, b = batch_code(fields["x"], fields["y"])
        sign = pilot_sign(self.pilot, position, fields["pilots"])

        # the lane tags the bank of every active finger as it starts the user
        for finger in range(FINGERS_PER_USER):
            record = finger_fields(self.fingers[FINGERS_PER_USER * user + finger])
            if record["active"]:
                self.set_tag(bank_of(record["antenna"], record["delay"]), self.next_slot)

        for finger in range(FINGERS_PER_USER):
            index = FINGERS_PER_USER * user + finger
            record = finger_fields(self.fingers[index])
            if not record["active"]:
                continue
            if not valid[bank_of(record["antenna"], record["delay"])]:
                self.events.append((batch, index, "skipped"))
                continue
            symbols, self.fingers[index] = self.run_finger(
                index, record, batch, a, b, sf, sign, valid)
            combined += symbols

        tuser = (position & 0xFF) | user << 8
        words = []
        values = combined.astype(np.int64) & 0xFFFF
        for w in range(packet_words(fields["sf"])):
            word = 0
            for m, value in enumerate(values[4 * w:4 * w + 4]):
                word |= int(value) << (16 * m)
            words.append(word)

        position, x, y = advance_code(position, fields["x"], fields["y"])
        self.users[user] = user_record(fields["sf"], position, fields["pilots"], x, y)
        return tuser, words

    def run_finger(self, index, record, batch, a, b, sf, sign, valid):
        antenna = record["antenna"]
        delay = record["delay"]
        early, on_time, late = finger_stream(self.samples, antenna, delay, batch)
        first = stream_first_word(batch, delay)
        self.oldest_word[batch] = min(first, self.oldest_word.get(batch, first))

        # descramble and despread
        sums = []
        for received in (early, on_time, late):
            d_i, d_q = descramble(received, a, b)
            check_width("descrambled sample", np.concatenate((d_i, d_q)), 10)
            sums.append((signed(int(d_i.sum()), 17), signed(int(d_q.sum()), 17)))
        ae, ap, al = sums
        self.trace.append((batch, index, ae, ap, al))
        s_i, s_q = (np.array([signed(int(v), 17) for v in part], dtype=np.int64)
                    for part in despread(*descramble(on_time, a, b), sf))

        # weight
        symbols = weight_symbols(s_i, s_q, record["wi"], record["wq"], sf)
        wi, wq = weight_update(record["wi"], record["wq"], ap[0], ap[1], sign)

        # track
        acc = saturate(record["acc"] + timing_error(ae, al), 19)
        wanted = None
        if self.threshold and acc >= self.threshold:
            wanted = delay - 1
        elif self.threshold and acc <= -self.threshold:
            wanted = delay + 1
        if wanted is None:
            pass
        elif not 0 <= wanted <= MAX_DELAY:
            acc = 0
            self.events.append((batch, index, "out of range"))
        elif valid[bank_of(antenna, wanted)]:
            delay = wanted
            acc = 0
            self.events.append((batch, index, "stepped"))
        else:
            self.set_tag(bank_of(antenna, wanted), self.next_slot)
            self.events.append((batch, index, "held"))

        updated = finger_record(1, antenna, delay, wi, wq, acc)
        return symbols, updated
