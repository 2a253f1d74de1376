#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py    Writes the testbench scenario files
# ==============================================================================

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rake_model as rm

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

PULSE        = np.array([1, 2, 3, 4, 3, 2, 1], np.int64)
PULSE_PEAK   = 3
REAL_RATE    = 300
BACK_TO_BACK = 1024
BATCH_LIMIT  = 76800


# ------------------------------------------------------------------------------
# Scenario description
# ------------------------------------------------------------------------------

@dataclass
class Path:
    antenna: int
    delay: int
    gain: tuple


@dataclass
class Finger:
    antenna: int
    delay: int
    weight: tuple = (0, 0)
    acc: int = 0
    active: int = 1
    path: Path = None


@dataclass
class User:
    index: int
    sf_code: int
    position: int
    pilots: int
    code_number: int
    beta_c: int = 2
    beta_d: int = 4
    paths: list = field(default_factory=list)
    fingers: list = field(default_factory=list)
    x: int = None
    y: int = None


@dataclass
class Scenario:
    name: str
    seed: int
    users: list
    pilot: int
    threshold: int
    spacing: int
    batches: int
    figure_batch: int
    finger_users: list
    noise: int = 6
    level: int = 20
    check: object = None


def pulse_gain(offset):
    return int(PULSE[PULSE_PEAK + offset]) if abs(offset) <= PULSE_PEAK else 0


DIRECTIONS = ((10, 0), (9, 4), (7, 7), (4, 9), (0, 10), (-4, 9), (-7, 7), (-9, 4),
              (-10, 0), (-9, -4), (-7, -7), (-4, -9), (0, -10), (4, -9), (7, -7), (9, -4))


def random_gain(rng, amplitude):
    step_i, step_q = rng.choice(DIRECTIONS)
    return amplitude * step_i // 10, amplitude * step_q // 10


def sign_of_bit(register, bit):
    return -1 if (register >> bit) & 1 else 1


# ------------------------------------------------------------------------------
# Transmitter and channel
# ------------------------------------------------------------------------------

def user_chips(user, chip_count, pilot, rng):
    # The code is run from the user's own frame position, restarting at the
    # frame boundary, independently of the model's record advance.
    x, y = rm.code_state(user.code_number, rm.BATCH_CHIPS * user.position)
    frame_chip = rm.BATCH_CHIPS * user.position
    c1 = np.empty(chip_count, np.int64)
    c2 = np.empty(chip_count, np.int64)
    for chip in range(chip_count):
        if frame_chip == rm.FRAME_CHIPS:
            x, y = rm.frame_start(user.code_number)
            frame_chip = 0
        c1[chip] = 1 - 2 * rm.c1_bit(x, y)
        c2[chip] = 1 - 2 * rm.c2_bit(x, y)
        x, y = rm.step_x(x), rm.step_y(y)
        frame_chip += 1
    alternate = np.where(np.arange(chip_count) % 2, -1, 1)
    code_i = c1
    code_q = c1 * alternate * c2[np.arange(chip_count) & ~1]

    # DPDCH on I, DPCCH on Q
    sf = rm.spreading_factor(user.sf_code)
    batches = (chip_count + rm.BATCH_CHIPS - 1) // rm.BATCH_CHIPS
    data = np.array([rng.choice((-1, 1)) for _ in range(batches * rm.BATCH_CHIPS // sf)])
    control = []
    for batch in range(batches):
        slot = (user.position + batch) % rm.FRAME_BATCHES % 10
        if slot < user.pilots:
            control.append(sign_of_bit(pilot, slot))
        else:
            control.append(rng.choice((-1, 1)))
    chip = np.arange(chip_count)
    z_i = user.beta_d * np.where(chip % 4 < 2, 1, -1) * data[chip // sf]
    z_q = user.beta_c * np.array(control)[chip // rm.BATCH_CHIPS]
    return z_i * code_i - z_q * code_q, z_i * code_q + z_q * code_i


def synthesize(scenario, chip_count, rng):
    sample_count = 4 * chip_count
    received = np.zeros((2, 2, sample_count), np.int64)
    for user in scenario.users:
        if not user.paths:
            continue
        s_i, s_q = user_chips(user, chip_count, scenario.pilot, rng)
        shaped = []
        for part in (s_i, s_q):
            upsampled = np.zeros(sample_count, np.int64)
            upsampled[0::4] = part
            shaped.append(np.convolve(upsampled, PULSE))
        for path in user.paths:
            h_i, h_q = path.gain
            start = path.delay - PULSE_PEAK
            low = max(0, -start)
            high = min(len(shaped[0]), sample_count - start)
            target = slice(start + low, start + high)
            received[path.antenna, 0, target] += h_i * shaped[0][low:high] - h_q * shaped[1][low:high]
            received[path.antenna, 1, target] += h_i * shaped[1][low:high] + h_q * shaped[0][low:high]

    # Scale to the target level, add noise and quantize. A sample of
    # (-128, -128) is moved to (-128, -127), because it descrambles to 256,
    # which a 9-bit lane value cannot hold.
    settled = received[:, :, 4 * rm.BATCH_CHIPS:]
    scale = (scenario.level << 16) // math.isqrt(int((settled * settled).sum()) // settled.size)
    received = (received * scale + (1 << 15)) >> 16
    noise = np.array([sum(rng.randint(-scenario.noise, scenario.noise) for _ in range(4))
                      for _ in range(received.size)], np.int64).reshape(received.shape)
    received = np.clip(received + noise, -128, 127)
    corner = (received[:, 0] == -128) & (received[:, 1] == -128)
    received[:, 1][corner] = -127

    chips = np.empty((chip_count, 2, 4, 2), np.int64)
    for antenna in range(2):
        for part in range(2):
            chips[:, antenna, :, part] = received[antenna, part].reshape(chip_count, 4)
    return chips, scale


def receiver_weight(user, finger, scale, rng):
    # A converged weight is the pilot estimate 256 beta_c g h, scaled like the
    # samples and given an error of up to a quarter, so the packets carry
    # combined symbols from batch 1 on.
    path = finger.path
    gain = pulse_gain(finger.delay - path.delay) * user.beta_c * 256 * rng.randint(48, 80)
    h_i, h_q = path.gain
    return (rm.saturate((gain * h_i * scale >> 16) // 64, 16),
            rm.saturate((gain * h_q * scale >> 16) // 64, 16))


# ------------------------------------------------------------------------------
# Setup, pacing and the model run
# ------------------------------------------------------------------------------

def chip_count(scenario):
    return rm.BATCH_CHIPS * (scenario.batches - 1) + 768 + 4


def chip_cycle(scenario, chip):
    if chip < BACK_TO_BACK:
        return chip
    return BACK_TO_BACK - 1 + (chip - BACK_TO_BACK + 1) * scenario.spacing


def setup_writes(scenario):
    writes = [(rm.REG_PILOT, scenario.pilot), (rm.REG_TRACKING, scenario.threshold)]
    records = []
    for user in scenario.users:
        records.append((rm.USER_BASE + 8 * user.index,
                        rm.user_record(user.sf_code, user.position, user.pilots, user.x, user.y)))
    for user in scenario.users:
        for number, finger in enumerate(user.fingers):
            index = rm.FINGERS_PER_USER * user.index + number
            records.append((rm.FINGER_BASE + 8 * index,
                            rm.finger_record(finger.active, finger.antenna, finger.delay,
                                             finger.weight[0], finger.weight[1], finger.acc)))
    for address, record in records:
        writes.append((address, record & 0xFFFFFFFF))
        writes.append((address + 4, record >> 32))
    writes.append((rm.REG_CONTROL, 1))
    return writes


def batch_budget(scenario):
    # Cycles from a tick to the end of its batch, taken as every finger and
    # user of the batch done one after another in one lane, and never beyond
    # the batch period at the real chip rate.
    users = [user for user in scenario.users if user.sf_code]
    fingers = sum(finger.active for user in users for finger in user.fingers)
    words = sum(rm.packet_words(user.sf_code) for user in users)
    return min(100 * fingers + 50 * len(users) + 2 * words + 1000, BATCH_LIMIT)


def check_pacing(scenario, model, chips):
    budget = batch_budget(scenario)
    batches = scenario.batches
    assert chips >= rm.BATCH_CHIPS * (batches - 1) + 768, "last listed tick not reached"
    assert chips <= rm.BATCH_CHIPS * batches + 767, "an unlisted batch would tick"
    held = {batch for batch, _, kind in model.events if kind == "held"}
    for batch in range(batches):
        tick = chip_cycle(scenario, rm.BATCH_CHIPS * batch + 767)
        end = tick + budget
        if batch + 2 < batches:
            later = chip_cycle(scenario, rm.BATCH_CHIPS * (batch + 2) + 767)
            assert later >= end, f"tick of batch {batch + 2} could be dropped"
        if batch in model.oldest_word:
            overwrite = 4 * (model.oldest_word[batch] + rm.BANK_WORDS) + 3
            if overwrite < chips:
                assert chip_cycle(scenario, overwrite) >= end, f"batch {batch} could read a stale word"
        if batch in held:
            last_slot = 4 * (rm.BATCH_WORDS * batch + rm.TICK_SLOT + rm.BATCH_WORDS) + 3
            if last_slot < chips:
                assert chip_cycle(scenario, last_slot) >= end, f"held tag of batch {batch} set late"
    return budget


def check_correlation(scenario, model, chips):
    # Every transmitting user must despread well above the noise in every
    # batch that runs, which ties the model's code advance and frame restart
    # to the transmitter's own code run. Noise alone gives |AP|^2 of about
    # 2 x 256 x 2 sigma^2 on each finger, and the largest of 16 such fingers
    # stays below 10 times that but for about one case in a thousand.
    noise = 1024 * float((chips.astype(np.float64) ** 2).mean())
    for user in scenario.users:
        if not user.paths or not user.sf_code:
            continue
        for batch in range(1, scenario.batches):
            best = max(ap[0] ** 2 + ap[1] ** 2 for run, index, _, ap, _ in model.trace
                       if run == batch and index // rm.FINGERS_PER_USER == user.index)
            assert best > 10 * noise, f"user {user.index} does not despread in batch {batch}"


def run_model(scenario, writes, chips):
    model = rm.RakeModel()
    for address, data in writes:
        model.host_write(address, data)
    model.load_chips(chips)
    packets = []
    for batch in range(scenario.batches):
        packets.extend(model.run_batch(batch))
    return model, packets


# ------------------------------------------------------------------------------
# Scenario builders
# ------------------------------------------------------------------------------

def place_paths(rng, base, count, spread):
    while True:
        offsets = sorted(rng.sample(range(spread), count))
        if all(b - a >= 4 for a, b in zip(offsets, offsets[1:])):
            return [base + offset for offset in offsets]


def new_user(rng, index, sf_code, position, pilots=None, code_number=None):
    user = User(index, sf_code, position,
                pilots if pilots is not None else rng.randint(3, 10),
                code_number if code_number is not None else rng.getrandbits(24),
                beta_c=rng.choice((3, 4)), beta_d=rng.choice((2, 3, 4)))
    # Past the frame, the states are those the code reaches without a restart.
    user.x, user.y = rm.code_state(user.code_number, rm.BATCH_CHIPS * position)
    return user


def multipath_user(rng, user, base, loud, errors, spread=148):
    delays = place_paths(rng, base, 8, spread)
    profile = (40, 14, 8, 6, 5, 4, 3, 2)
    for antenna in range(2):
        for number, delay in enumerate(delays):
            path = Path(antenna, delay, random_gain(rng, profile[number]))
            if loud:
                user.paths.append(path)
            error = errors(rng, number)
            if not 0 <= delay + error <= rm.MAX_DELAY:
                error = 0
            user.fingers.append(Finger(antenna, delay + error, path=path if loud else None))


def workload():
    rng = random.Random(0x5741)
    sf_codes = [1] * 40 + [2] * 36 + [3] * 28 + [4] * 10 + [5] * 6 + [6] * 4 + [7] * 4
    rng.shuffle(sf_codes)
    wrap_user = 40
    loud = {11, wrap_user, 77, 101, 124}

    def errors(rng, path):
        return rng.choice((0, -1, 1)) if path < 2 else 0

    users = []
    for index in range(rm.USERS):
        position = 148 if index == wrap_user else rng.randrange(147)
        user = new_user(rng, index, sf_codes[index], position)
        multipath_user(rng, user, rng.randrange(1900), index in loud,
                       errors if index in loud else (lambda rng, path: 0))
        for finger in user.fingers:
            finger.acc = rng.randint(-30, 30)
            if index not in loud:
                finger.weight = random_gain(rng, 20000)
        users.append(user)
    return Scenario("workload", 0x5741, users, pilot=0b1011001101, threshold=75,
                    spacing=REAL_RATE, batches=3, figure_batch=2,
                    finger_users=sorted(loud | set(range(0, rm.USERS, 8)) | {127}),
                    check=check_workload)


def check_workload(result):
    fingers = [finger for user in result["scenario"].users for finger in user.fingers]
    assert len(fingers) == rm.FINGERS and all(finger.active for finger in fingers)
    assert {finger.delay % 4 for finger in fingers} == set(range(4))
    assert {(finger.delay - 2) % 16 for finger in fingers} == set(range(16))
    banks = [sum(rm.bank_of(finger.antenna, finger.delay) == bank for finger in fingers)
             for bank in range(rm.BANKS)]
    assert min(banks) > 0.2 * rm.FINGERS, f"banks unbalanced: {banks}"
    tusers = {tuser for tuser, _ in result["packets"]}
    assert {40 << 8 | 148, 40 << 8 | 149, 40 << 8 | 0} <= tusers
    stepped = {index for _, index, kind in result["model"].events if kind == "stepped"}
    assert 0 < len(stepped) < rm.FINGERS


def phases():
    rng = random.Random(0x5742)
    delays = []
    for antenna in range(2):
        for residue in range(16):
            for word in (0, 127, rng.randrange(1, 64), rng.randrange(64, 127)):
                delays.append((antenna, 16 * word + residue))
    rng.shuffle(delays)
    indices = (0, 1, 31, 32, 63, 64, 126, 127)
    sf_codes = (1, 7, 2, 3, 4, 5, 6, 1)
    extremes = ((32767, -32768), (-32768, 32767), (-32768, -32768), (32767, 32767))
    users = []
    for number, index in enumerate(indices):
        user = new_user(rng, index, sf_codes[number], rng.randrange(147))
        for finger_number, (antenna, delay) in enumerate(delays[16 * number:16 * number + 16]):
            error = rng.choice((0, 0, -1, 1))
            if not 0 <= delay - error <= 2048:
                error = 0
            amplitude = 64 if finger_number == 0 else rng.choice((16, 8, 4, 4, 2, 2, 2))
            path = Path(antenna, delay - error, random_gain(rng, amplitude))
            user.paths.append(path)
            finger = Finger(antenna, delay, path=path)
            choice = rng.randrange(8)
            if choice == 0:
                finger.weight = extremes[rng.randrange(4)]
            if choice in (1, 2):
                finger.acc = 262143 - rng.randrange(8)
            elif choice in (3, 4):
                finger.acc = -262144 + rng.randrange(8)
            else:
                finger.acc = rng.randint(-1000, 1000)
            user.fingers.append(finger)
        users.append(user)

    # An inactive user whose active fingers must be passed over
    idle = new_user(rng, 50, 0, 10)
    for finger in range(4):
        idle.fingers.append(Finger(finger % 2, rng.randrange(2048), weight=(1000, -1000)))
    users.append(idle)
    return Scenario("phases", 0x5742, users, pilot=0b0110100101, threshold=0,
                    spacing=64, batches=3, figure_batch=2,
                    finger_users=[user.index for user in users], level=52, check=check_phases)


def check_phases(result):
    users = result["scenario"].users
    fingers = [finger for user in users if user.sf_code for finger in user.fingers]
    for antenna in range(2):
        delays = {finger.delay for finger in fingers if finger.antenna == antenna}
        assert {delay % 16 for delay in delays} == set(range(16))
        assert {0, 1, 2047} <= delays
    assert {1, 7} <= {user.sf_code for user in users}
    assert not any(tuser >> 8 & 0x7F == 50 for tuser, _ in result["packets"])
    accumulators = {rm.finger_fields(value)["acc"] for _, value in result["records"]}
    assert {262143, -262144} <= accumulators
    assert (result["chips"] == -128).any() and (result["chips"] == 127).any()


def frame_wrap():
    rng = random.Random(0x5743)
    plans = (
        (3,   2, 147, 8,  None),
        (17,  1, 148, 3,  0xFFFFFF),
        (64,  3, 149, 10, 0),
        (100, 5, 150, 5,  None),
        (120, 7, 0,   4,  None),
        (121, 6, 149, 9,  0x800001),
    )
    users = []
    for index, sf_code, position, pilots, code_number in plans:
        user = new_user(rng, index, sf_code, position, pilots, code_number)
        multipath_user(rng, user, rng.randrange(1900), position != 150,
                       lambda rng, path: rng.choice((0, 0, 1)), spread=40)
        user.fingers = user.fingers[0:2] + user.fingers[8:10]
        user.paths = [finger.path for finger in user.fingers if finger.path is not None]
        users.append(user)
    return Scenario("frame_wrap", 0x5743, users, pilot=0b1100011010, threshold=60,
                    spacing=16, batches=3, figure_batch=2,
                    finger_users=[user.index for user in users], noise=3, check=check_frame_wrap)


def check_frame_wrap(result):
    records = dict(result["records"])
    for user in result["scenario"].users:
        fields = rm.user_fields(records[rm.USER_BASE + 8 * user.index])
        if user.position == 150:
            continue
        chip = rm.BATCH_CHIPS * ((user.position + 3) % rm.FRAME_BATCHES)
        assert (fields["x"], fields["y"]) == rm.code_state(user.code_number, chip)


def tracking():
    rng = random.Random(0x5744)

    # User 5 has every finger on bank 0. Fingers 0 and 1 sit one sample
    # late, so they want bank 1, whose tag is clear. Finger 1 starts low and
    # first wants the step in batch 2, when the tag is already set.
    held = new_user(rng, 5, 3, 20, 6)
    for delay, offset, acc in ((600, -1, 0), (640, -1, -100), (700, 0, 0), (760, 0, -30)):
        path = Path(0, delay + offset, random_gain(rng, 40))
        held.paths.append(path)
        held.fingers.append(Finger(0, delay, path=path, acc=acc))

    # User 9 uses banks 2 and 3, so its steps apply at once, and it has a
    # wanted step out of range at each end.
    moving = new_user(rng, 9, 1, 31, 4)
    for delay, offset, acc in ((1201, 1, -60), (1250, 0, 0), (2047, 1, 0), (0, -1, 0)):
        path = Path(1, delay + offset, random_gain(rng, 20))
        moving.paths.append(path)
        moving.fingers.append(Finger(1, delay, path=path, acc=acc))

    # User 12 holds an inactive record on bank 1, which must not set its tag.
    quiet = new_user(rng, 12, 5, 77, 10)
    for antenna, delay in ((0, 300), (1, 330)):
        path = Path(antenna, delay, random_gain(rng, 24))
        quiet.paths.append(path)
        quiet.fingers.append(Finger(antenna, delay, path=path))
    quiet.fingers.append(Finger(0, 301, weight=(2000, 2000), active=0))

    return Scenario("tracking", 0x5744, [held, moving, quiet], pilot=0b0000110001,
                    threshold=70, spacing=16, batches=6, figure_batch=5,
                    finger_users=[5, 9, 12], noise=2, check=check_tracking)


def check_tracking(result):
    events = {(batch, index): kind for batch, index, kind in result["model"].events}
    history = [[events.get((batch, index)) for batch in range(1, 6)] for index in (80, 81)]
    assert history[0] == ["held"] * 4 + ["stepped"]
    assert history[1] == [None] + ["held"] * 3 + ["stepped"]
    assert events.get((1, 144)) == "stepped"
    assert "out of range" in events.values()
    assert result["model"].tags == 0xF


SCENARIOS = {
    "workload":   workload,
    "phases":     phases,
    "frame_wrap": frame_wrap,
    "tracking":   tracking,
}


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def build(name):
    scenario = SCENARIOS[name]()
    rng = random.Random(scenario.seed + 1)
    chips_total = chip_count(scenario)
    chips, scale = synthesize(scenario, chips_total, rng)
    for user in scenario.users:
        for finger in user.fingers:
            if finger.path is not None and finger.weight == (0, 0):
                finger.weight = receiver_weight(user, finger, scale, rng)
    writes = setup_writes(scenario)
    model, packets = run_model(scenario, writes, chips)
    budget = check_pacing(scenario, model, chips_total)
    check_correlation(scenario, model, chips)

    tracked = {index // rm.FINGERS_PER_USER for _, index, kind in model.events if kind != "skipped"}
    addresses = [rm.USER_BASE + 8 * user for user in range(rm.USERS)]
    for user in sorted(set(scenario.finger_users) | tracked):
        for finger in range(rm.FINGERS_PER_USER):
            addresses.append(rm.FINGER_BASE + 8 * (rm.FINGERS_PER_USER * user + finger))
    records = [(address, model.read_record(address)) for address in addresses]

    result = {
        "scenario": scenario,
        "chips":    chips,
        "writes":   writes,
        "packets":  packets,
        "records":  records,
        "model":    model,
        "budget":   budget,
    }
    if scenario.check:
        scenario.check(result)
    return result


def write_case(result, folder):
    scenario = result["scenario"]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "setup.hex"), "w") as out:
        for address, data in result["writes"]:
            out.write(f"{address:04x} {data:08x}\n")
    with open(os.path.join(folder, "chips.hex"), "w") as out:
        for chip in result["chips"]:
            out.write(f"{rm.pack_chip(chip):032x}\n")
    with open(os.path.join(folder, "plan.hex"), "w") as out:
        for value in (len(result["chips"]), BACK_TO_BACK, scenario.spacing,
                      scenario.batches, scenario.figure_batch):
            out.write(f"{value:08x}\n")
    with open(os.path.join(folder, "packets.hex"), "w") as out:
        out.write(f"{len(result['packets']):08x}\n")
        for tuser, words in result["packets"]:
            out.write(f"{tuser:04x} {len(words):02x}\n")
            for word in words:
                out.write(f"{word:016x}\n")
    with open(os.path.join(folder, "records.hex"), "w") as out:
        out.write(f"{len(result['records']):08x}\n")
        for address, value in result["records"]:
            out.write(f"{address:04x} {value:016x}\n")


def summary(result):
    scenario = result["scenario"]
    model = result["model"]
    kinds = {}
    for _, _, kind in model.events:
        kinds[kind] = kinds.get(kind, 0) + 1
    words = sum(len(words) for _, words in result["packets"])
    return (f"{scenario.name:11s} chips {len(result['chips']):5d}  "
            f"packets {len(result['packets']):4d} ({words} words)  "
            f"records {len(result['records']):4d}  setup {len(result['writes']):5d}  "
            f"budget {result['budget']:6d}  tags {model.tags:x}  "
            + "  ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench scenario files.")
    parser.add_argument("--out", default=CASES, help="folder that receives one folder per scenario")
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    for name in arguments.scenarios:
        result = build(name)
        write_case(result, os.path.join(arguments.out, name))
        print(summary(result))


if __name__ == "__main__":
    main()
