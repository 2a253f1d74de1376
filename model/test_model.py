# ==============================================================================
# test_model.py    Self-checks of the rake reference model
# ==============================================================================

import filecmp
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import rake_model as rm

BUILD = os.path.join(gen_cases.REPOSITORY, "build", "model")


# ------------------------------------------------------------------------------
# Long code
# ------------------------------------------------------------------------------

def test_c2_tap_form_is_c1_shifted():
    x_jump = rm.matrix_power(rm.X_STEP, rm.C2_SHIFT)
    y_jump = rm.matrix_power(rm.Y_STEP, rm.C2_SHIFT)
    for code_number in (0, 1, 0x5A5A5A, 0xFFFFFF):
        for chip in (0, 1, 38143, 38399):
            x, y = rm.code_state(code_number, chip)
            for _ in range(64):
                shifted = rm.c1_bit(rm.matrix_apply(x_jump, x), rm.matrix_apply(y_jump, y))
                assert rm.c2_bit(x, y) == shifted
                x, y = rm.step_x(x), rm.step_y(y)


def test_step_matrices():
    state = 0x1234567
    assert rm.matrix_apply(rm.X_STEP, state) == rm.step_x(state)
    assert rm.matrix_apply(rm.Y_STEP, state) == rm.step_y(state)
    assert rm.matrix_multiply(rm.X_BACK, rm.X_STEP) == rm.IDENTITY
    assert rm.matrix_power(rm.X_STEP, (1 << 25) - 1) == rm.IDENTITY
    assert rm.matrix_power(rm.Y_STEP, (1 << 25) - 1) == rm.IDENTITY


def test_first_chips_by_hand():
    # n = 0: x(0..23) = 0, x(24) = 1, y all ones, so c1 is 1 for chips 0 to 23,
    # then x(24) = y(24) = 1 gives 0, and x(25) = y(25) = 0 gives 0.
    x, y = rm.frame_start(0)
    bits = []
    for _ in range(27):
        bits.append(rm.c1_bit(x, y))
        x, y = rm.step_x(x), rm.step_y(y)
    assert bits == [1] * 24 + [0, 0, 0]

    # n = 5 puts ones at x(0) and x(2)
    x, y = rm.frame_start(5)
    assert [rm.c1_bit(x, y), rm.c1_bit(rm.step_x(x), y), rm.c1_bit(rm.step_x(rm.step_x(x)), y)] == [0, 1, 0]

    # c2 of chip 0 for n = 0: x taps 0, y taps 1 xor 1 xor 1
    assert rm.c2_bit(*rm.frame_start(0)) == 1


def test_batch_code_by_hand():
    x, y = rm.frame_start(0)
    a, b = rm.batch_code(x, y)
    assert list(a[:4]) == [-1, -1, -1, -1]
    c2 = []
    for _ in range(4):
        c2.append(1 - 2 * rm.c2_bit(x, y))
        x, y = rm.step_x(x), rm.step_y(y)
    assert list(b[:4]) == [-c2[0], c2[0], -c2[2], c2[2]]


def test_user_record_advance():
    for code_number in (0, 0x123456, 0xFFFFFF):
        x, y = rm.code_state(code_number, 100 * rm.BATCH_CHIPS)
        assert rm.advance_code(100, x, y) == (101, *rm.code_state(code_number, 101 * rm.BATCH_CHIPS))
        x, y = rm.code_state(code_number, 149 * rm.BATCH_CHIPS)
        assert rm.advance_code(149, x, y) == (0, *rm.frame_start(code_number))

    # past the frame the position still wraps, Y restarts and X steps back
    x, y = rm.code_state(7, 150 * rm.BATCH_CHIPS)
    assert rm.advance_code(150, x, y) == (0, rm.code_state(7, rm.BATCH_CHIPS)[0], rm.STATE_MASK)


# ------------------------------------------------------------------------------
# Layout and records
# ------------------------------------------------------------------------------

def test_sample_layout():
    samples = np.arange(16).reshape(2, 4, 2) - 8
    word = rm.pack_chip(samples)
    assert (word >> (64 + 16 * 2)) & 0xFF == 4
    assert (word >> (64 + 16 * 2 + 8)) & 0xFF == 5
    assert word & 0xFFFF == ((-7 & 0xFF) << 8) | (-8 & 0xFF)
    assert (rm.unpack_chip(word) == samples).all()


def test_bank_word_bits():
    rng = random.Random(1)
    chips = np.array([[[[rng.randint(-127, 127) for _ in range(2)] for _ in range(4)]
                       for _ in range(2)] for _ in range(64)])
    samples = rm.antenna_samples(chips)
    for sample in range(0, 256, 7):
        for antenna in range(2):
            where = rm.sample_location(antenna, sample)
            word = rm.bank_word_value(samples, where["bank"], where["word"])
            bits = word >> (32 * where["chip"] + 16 * where["slot"])
            chip, phase = divmod(sample, 4)
            assert rm.signed(bits, 8) == chips[chip, antenna, phase, 0]
            assert rm.signed(bits >> 8, 8) == chips[chip, antenna, phase, 1]


def test_finger_stream_every_phase():
    rng = random.Random(2)
    chips = np.array([[[[rng.randint(-127, 127) for _ in range(2)] for _ in range(4)]
                       for _ in range(2)] for _ in range(1536)])
    samples = rm.antenna_samples(chips)
    delays = list(range(0, 40)) + list(range(2008, 2048))
    for batch in (1, 2):
        for antenna in range(2):
            for delay in delays:
                early, on_time, late = rm.finger_stream(samples, antenna, delay, batch)
                on = 1024 * batch + 4 * np.arange(256) + delay
                assert (on_time == samples[antenna][on]).all()
                assert (early == samples[antenna][on - 2]).all()
                assert (late == samples[antenna][on + 2]).all()
                first = rm.stream_first_word(batch, delay)
                assert (first == 64 * batch - 1) == (delay < 2)
                assert (on[-1] + 2) // 16 <= first + 64 <= 64 * batch + rm.TICK_SLOT


def test_finger_location_covers_table():
    places = {rm.finger_location(index) for index in range(rm.FINGERS)}
    assert len(places) == rm.FINGERS
    assert rm.finger_location(16 * 3 + 13) == (1, 7, 1)


def test_record_fields():
    record = rm.finger_record(1, 1, 2047, -32768, 32767, -262144)
    assert rm.finger_fields(record) == {"active": 1, "antenna": 1, "delay": 2047,
                                        "wi": -32768, "wq": 32767, "acc": -262144}
    record = rm.user_record(7, 149, 10, 0x1ABCDEF, 0x0F0F0F0)
    assert rm.user_fields(record) == {"sf": 7, "position": 149, "pilots": 10,
                                      "x": 0x1ABCDEF, "y": 0x0F0F0F0}
    assert [rm.packet_words(code) for code in range(1, 8)] == [16, 8, 4, 2, 1, 1, 1]


# ------------------------------------------------------------------------------
# Finger arithmetic by hand
# ------------------------------------------------------------------------------

def test_descramble_by_hand():
    # (3 - 5j) times the conjugate of (1 - j) is 8 - 2j
    d_i, d_q = rm.descramble(np.array([[3, -5]]), np.array([1]), np.array([-1]))
    assert (d_i[0], d_q[0]) == (8, -2)


def test_weighting_by_hand():
    # (1000 x 300 + 200 x 70) / 2^17 = 2.39, and -300000 / 2^16 = -4.58
    assert rm.weight_symbols(np.array([1000]), np.array([-200]), 300, -70, 8)[0] == 2
    assert rm.weight_symbols(np.array([-1000]), np.array([0]), 300, 0, 4)[0] == -5
    assert rm.weight_symbols(np.array([65024]), np.array([65024]), 32767, 32767, 256)[0] == 1015


def test_weight_update_by_hand():
    assert rm.weight_update(100, -100, 600, -2001, 1) == (-176, -150)
    assert rm.weight_update(100, -100, 600, -2001, -1) == (325, 0)
    assert rm.weight_update(100, -100, 600, -2001, 0) == (100, -100)


def test_pilot_sign_by_hand():
    assert [rm.pilot_sign(0b10, position, 3) for position in (0, 1, 2, 3, 11)] == [1, -1, 1, 0, -1]
    assert rm.pilot_sign(0b1000000000, 149, 10) == -1
    assert rm.pilot_sign(0b1000000000, 149, 9) == 0


def test_timing_error_by_hand():
    # e = (100, -2), l = (25, 0): (10000 + 4 - 625) / 4096 = 2.29
    assert rm.timing_error((400, -8), (100, 3)) == 2
    assert rm.timing_error((100, 3), (400, -8)) == -3


# ------------------------------------------------------------------------------
# Whole slice by hand
# ------------------------------------------------------------------------------

def hand_slice(threshold=0, revision="A0"):
    # User 0 at SF 4 sends DPDCH 10 and DPCCH 20 on every chip, so that each
    # on-time sample descrambles to exactly 2 (10 Cd + 20j). Sample 3 of every
    # chip is zero, so a finger at delay 1 sees zero early and late samples.
    code_number = 0x2C0FFE
    x, y = rm.frame_start(code_number)
    chips = np.zeros((1024 + 4, 2, 4, 2), np.int64)
    for chip in range(len(chips)):
        a = 1 - 2 * rm.c1_bit(x, y)
        if chip % 2 == 0:
            c2 = 1 - 2 * rm.c2_bit(x, y)
        b = a * (-1 if chip % 2 else 1) * c2
        z_i = 10 * (1 if chip % 4 < 2 else -1)
        z_q = 20
        r_i = a * z_i - b * z_q
        r_q = a * z_q + b * z_i
        chips[chip, 0, 0:3] = (r_i, r_q)
        x, y = rm.step_x(x), rm.step_y(y)

    model = rm.RakeModel(revision)
    writes = [(rm.REG_PILOT, 0), (rm.REG_TRACKING, threshold)]
    user = rm.user_record(1, 0, 3, *rm.frame_start(code_number))
    fingers = {0: rm.finger_record(1, 0, 1, 8192, 0, 5),
               1: rm.finger_record(1, 1, 4, 100, -100, 0),
               2: rm.finger_record(0, 1, 7, 1, 1, 1)}
    writes += [(0x1000, user & 0xFFFFFFFF), (0x1004, user >> 32)]
    for number, record in fingers.items():
        writes += [(0x4000 + 8 * number, record & 0xFFFFFFFF), (0x4004 + 8 * number, record >> 32)]
    writes.append((rm.REG_CONTROL, 1))
    for address, data in writes:
        model.host_write(address, data)
    model.load_chips(chips)
    return model, code_number


def test_slice_by_hand():
    model, code_number = hand_slice()
    assert model.tags == 0b0110

    # batch 0 finds every bank stale: a zero packet, records untouched
    assert model.run_batch(0) == [(0x0000, [0] * 16)]
    assert rm.user_fields(model.users[0])["position"] == 1
    assert model.fingers[0] == rm.finger_record(1, 0, 1, 8192, 0, 5)

    # batch 1: S = (80, 0), y = 80 x 8192 / 2^16 = 10, AP = (0, 10240), so
    # E = (5120, 0) and W = 8192 + (5120 - 8192) / 4 = 7424
    assert model.run_batch(1) == [(0x0001, [0x000A000A000A000A] * 16)]
    assert model.fingers[0] == rm.finger_record(1, 0, 1, 7424, 0, 5)
    assert model.fingers[1] == rm.finger_record(1, 1, 4, 75, -75, 0)
    assert model.fingers[2] == rm.finger_record(0, 1, 7, 1, 1, 1)
    assert model.users[0] == rm.user_record(1, 2, 3, *rm.code_state(code_number, 512))
    assert model.oldest_word[1] == 63


def test_held_step_waits_four_batches():
    model, _ = hand_slice()
    model.set_tag(3, rm.BATCH_WORDS * 1 + rm.TICK_SLOT + 1)
    assert [model.bank_valid(3, batch) for batch in range(1, 7)] == [False] * 4 + [True] * 2
    assert [model.bank_valid(1, batch) for batch in range(3)] == [False, True, True]
    assert not model.bank_valid(0, 5)


def write_record(model, address, record):
    model.host_write(address, record & 0xFFFFFFFF)
    model.host_write(address + 4, record >> 32)


def long_slice():
    model, code_number = hand_slice()
    model.load_chips(np.zeros((rm.BATCH_CHIPS * 8 + 768, 2, 4, 2), np.int64))
    return model, code_number


def test_user_start_sets_tags_again():
    model, _ = long_slice()
    model.run_batch(0)
    model.run_batch(1)
    model.host_write(rm.REG_TAGS, 0b1111)
    assert model.tags == 0

    # batch 2 skips both fingers on stale banks and tags them again, but not
    # bank 3 of the inactive finger
    model.run_batch(2)
    assert model.tags == 0b0110
    assert [event for event in model.events if event[0] == 2] == [(2, 0, "skipped"), (2, 1, "skipped")]
    assert [model.bank_valid(1, batch) for batch in range(3, 8)] == [False] * 3 + [True] * 2


def test_user_writes_by_stored_sf():
    model, code_number = long_slice()
    model.run_batch(0)
    live = model.users[0]
    other = rm.user_record(5, 77, 9, 0x1555555, 0x0AAAAAA)

    # live: SF and PILOT only
    write_record(model, rm.USER_BASE, other)
    assert model.users[0] == rm.user_record(5, 1, 9, *rm.code_state(code_number, 256))
    assert model.users[0] & ~rm.USER_CONFIG_MASK == live & ~rm.USER_CONFIG_MASK

    # SF 0 stops the user, and the next write is whole
    write_record(model, rm.USER_BASE, live & ~7)
    assert model.run_batch(1) == []
    write_record(model, rm.USER_BASE, other)
    assert model.users[0] == other


def test_start_holds_activated_user():
    model, _ = long_slice()
    assert [tuser >> 8 for tuser, _ in model.run_batch(0)] == [0]
    model.host_write(rm.REG_START, 3)
    write_record(model, rm.USER_BASE + 8, rm.user_record(7, 40, 3, 0x1000777, rm.STATE_MASK))
    assert [tuser >> 8 for tuser, _ in model.run_batch(1)] == [0]
    assert model.run_batch(2)[1] == (0x0128, [0])
    assert model.batch_number == 3

    # a START that has passed holds the next activation for 256 batches
    write_record(model, rm.USER_BASE + 16, rm.user_record(7, 0, 3, 0x1000777, rm.STATE_MASK))
    assert [tuser >> 8 for tuser, _ in model.run_batch(3)] == [0, 1]


# ------------------------------------------------------------------------------
# B0 bank grant and WINDOW_OVERRUN
# ------------------------------------------------------------------------------

def grant_sequence(revision, cycles, requests, write_banks=0):
    grant = rm.BankGrant(revision)
    return [tuple(lane for lane, won in enumerate(grant.clock(write_banks, requests)) if won)
            for _ in range(cycles)]


def test_a0_grant_is_fixed_priority():
    assert grant_sequence("A0", 4, [2, 2, 2]) == [(0,)] * 4
    assert grant_sequence("A0", 2, [1, 3, 1]) == [(0, 1)] * 2
    assert rm.RakeModel().revision == "A0"


def test_b0_grant_turns_with_every_lane_on_one_bank():
    assert grant_sequence("B0", 7, [1, 1, 1]) == [(0,), (1,), (2,), (0,), (1,), (2,), (0,)]

    # the first granted lane moves the order on, whatever bank it holds
    grant = rm.BankGrant("B0")
    assert grant.clock(0, [0, 2, 2]) == [True, True, False]
    assert grant.first_lane == 1
    assert grant.clock(0, [0, 2, 2]) == [True, True, False]
    assert grant.first_lane == 2
    assert grant.clock(0, [0, 2, 2]) == [True, False, True]
    assert grant.first_lane == 0


def test_b0_grant_writes_first():
    grant = rm.BankGrant("B0")
    grant.first_lane = 1
    assert grant.clock(0b0100, [2, 2, 2]) == [False, False, False]
    assert grant.first_lane == 1
    assert grant.clock(0b0100, [2, 2, 0]) == [False, False, True]
    assert grant.first_lane == 0
    assert grant.clock(0b0001, [2, 2, 0]) == [True, False, False]


def test_b0_grant_wait_bound():
    rng = random.Random(3)
    grant = rm.BankGrant("B0")
    requests = [None] * rm.LANES
    waited = [0] * rm.LANES
    longest = 0
    for _ in range(20000):
        for lane in range(rm.LANES):
            if requests[lane] is None or rng.random() < 0.05:
                requests[lane] = rng.choice([None, 0, 1, 1, 2, 3])
        write_banks = 0b1111 if rng.random() < 0.25 else 0
        granted = grant.clock(write_banks, requests)
        for lane, bank in enumerate(requests):
            if bank is not None and not (write_banks >> bank) & 1 and not granted[lane]:
                waited[lane] += 1
            else:
                waited[lane] = 0
        longest = max(longest, *waited)
    assert longest == rm.LANES - 1


def test_a0_grant_starves_the_last_lane():
    assert all(2 not in lanes for lanes in grant_sequence("A0", 100, [1, 1, 1]))


def test_stale_read_window():
    assert not rm.stale_read(300, 45)
    assert rm.stale_read(301, 45)
    assert not rm.stale_read(4096 + 10, 4096 - 245)
    assert rm.stale_read(4096 + 10, 4096 - 246)
    assert rm.stale_read(64 + 4096 + 100, 64 + 60)


def test_b0_window_overrun():
    fresh, stale = (300, 100), (400, 100)
    model = rm.RakeModel("B0")
    model.status_cycle([fresh, fresh])
    assert model.status_bits() == 0
    model.status_cycle([fresh, stale])
    assert model.status_bits() == rm.STATUS_WINDOW_OVERRUN

    # sticky, cleared by a write of 1 only
    model.status_cycle([])
    model.host_write(rm.REG_STATUS, 0xFFFFFFFB)
    assert model.status_bits() == rm.STATUS_WINDOW_OVERRUN
    model.host_write(rm.REG_STATUS, 0x4)
    assert model.status_bits() == 0

    # set again, and a set wins over a clear in the same cycle
    model.status_cycle([stale])
    model.status_cycle([stale], 0x4)
    assert model.status_bits() == rm.STATUS_WINDOW_OVERRUN
    model.status_cycle([fresh], 0x4)
    assert model.status_bits() == 0
    assert rm.RakeModel("B0").status_bits() == 0


def test_a0_status_bit_2_reads_0():
    model = rm.RakeModel()
    model.status_cycle([(400, 100)])
    assert model.status_bits() == 0


def test_b0_batches_match_a0():
    outcomes = []
    for revision in rm.REVISIONS:
        model, _ = hand_slice(revision=revision)
        outcomes.append((model.run_batch(0), model.run_batch(1), model.users, model.fingers, model.tags))
    assert outcomes[0] == outcomes[1]


# ------------------------------------------------------------------------------
# Scenario files
# ------------------------------------------------------------------------------

def test_generator_is_repeatable():
    folders = [os.path.join(BUILD, "repeat", str(run)) for run in range(2)]
    for folder in folders:
        gen_cases.write_case(gen_cases.build("frame_wrap"), folder)
    names = sorted(os.listdir(folders[0]))
    assert names == ["chips.hex", "packets.hex", "plan.hex", "records.hex", "setup.hex"]
    _, mismatch, errors = filecmp.cmpfiles(folders[0], folders[1], names, shallow=False)
    assert not mismatch and not errors


def test_committed_cases_are_current():
    for name in gen_cases.SCENARIOS:
        folder = os.path.join(BUILD, "current", name)
        gen_cases.write_case(gen_cases.build(name), folder)
        committed = os.path.join(gen_cases.CASES, name)
        names = sorted(os.listdir(folder))
        _, mismatch, errors = filecmp.cmpfiles(committed, folder, names, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from the generator"
