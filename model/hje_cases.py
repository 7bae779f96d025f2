# Testbench case generator

import argparse
import os
import random
import sys

import hje_model as model

GENERATOR = "model/hje_cases.py"

# Partition flags read by the testbench
PAUSE = 0x01
REHASH = 0x02
FULL_RATE = 0x04
LATENCY = 0x08
STALL = 0x10
MEASURE = 0x20

# Ready modes of m_axis_tready
READY_HIGH = 0
READY_DROPS = 1
READY_ALTERNATE = 2
READY_GAPS = 3
READY_MIXED = 4

# Valid modes of s_axis_tvalid
VALID_HIGH = 0
VALID_GAPS = 1

IDENTITY = [1 << index for index in range(model.COLUMNS)]


class Step:
    def __init__(self, partition, flags=0, ready=READY_HIGH, valid=VALID_HIGH, columns=None):
        self.partition = partition
        self.flags = flags
        self.ready = ready
        self.valid = valid
        self.columns = columns


def random_columns(rng):
    return [rng.getrandbits(32) | 1 << (3 * index) for index in range(model.COLUMNS)]


def key_in_bucket(rng, columns, bucket, used):
    # Draw keys until one hashes to the bucket
    while True:
        key = rng.getrandbits(32)
        if columns == IDENTITY:
            key = (key & ~(model.BUCKETS - 1)) | bucket
        if key not in used and model.h3_bucket(key, columns) == bucket:
            used.add(key)
            return key


def fresh_key(rng, used):
    while True:
        key = rng.getrandbits(32)
        if key not in used:
            used.add(key)
            return key


def uniform_build(rng, columns, count, used, bucket_limit=8):
    # Draw distinct keys, keeping every bucket at or under the limit
    fill = [0] * model.BUCKETS
    tuples = []
    while len(tuples) < count:
        key = rng.getrandbits(32)
        if key in used:
            continue
        bucket = model.h3_bucket(key, columns)
        if fill[bucket] >= bucket_limit:
            continue
        fill[bucket] += 1
        used.add(key)
        tuples.append((key, rng.getrandbits(32)))
    return tuples


def pack(tuples):
    # Put four tuples in a beat and mark the last beat
    beats = []
    for start in range(0, len(tuples), model.LANES):
        beats.append(model.Beat(tuples[start:start + model.LANES]))
    if not beats:
        beats.append(model.Beat([]))
    beats[-1].last = True
    return beats


def pack_sparse(rng, tuples, empty_share):
    # Leave random lanes empty and end with a beat of any fill
    beats = []
    index = 0
    while index < len(tuples):
        lanes = []
        groups = []
        for _ in range(model.LANES):
            if index < len(tuples) and rng.random() >= empty_share:
                lanes.append(tuples[index])
                groups.append(model.FULL_GROUP)
                index += 1
            else:
                lanes.append((rng.getrandbits(32), rng.getrandbits(32)))
                groups.append(0)
        beats.append(model.Beat(lanes, groups))
    if not beats or rng.random() < 0.3:
        beats.append(model.Beat([(rng.getrandbits(32), rng.getrandbits(32))] * model.LANES, [0] * model.LANES))
    beats[-1].last = True
    return beats


def probe_tuples(rng, keys, count, used, hit_share):
    # Mix keys of the build side with keys it lacks
    tuples = []
    for _ in range(count):
        if keys and rng.random() < hit_share:
            key = rng.choice(keys)
        else:
            key = fresh_key(rng, used)
        tuples.append((key, rng.getrandbits(32)))
    return tuples


def every_key_once(rng, build):
    keys = [key for key, _ in build]
    rng.shuffle(keys)
    return [(key, rng.getrandbits(32)) for key in keys]


def workload_case(rng):
    columns = random_columns(rng)
    steps = []
    used = set()
    build = uniform_build(rng, columns, model.CAPACITY, used)
    build_beats = pack(build)
    keys = [key for key, _ in build]

    # Send the same build side twice with new probe sides
    for _ in range(2):
        probe = rng.sample(keys, 384) + [fresh_key(rng, used) for _ in range(128)]
        rng.shuffle(probe)
        partition = model.Partition(build_beats, pack([(key, rng.getrandbits(32)) for key in probe]))
        steps.append(Step(partition, MEASURE))
    return columns, steps


def drops_case(rng):
    columns = random_columns(rng)
    steps = []
    used = set()
    build = uniform_build(rng, columns, 256, used)
    partition = model.Partition(pack(build), pack(every_key_once(rng, build)))
    steps.append(Step(partition, FULL_RATE, READY_DROPS))
    used = set()
    build = uniform_build(rng, columns, 128, used)
    probe = every_key_once(rng, build) + every_key_once(rng, build)
    partition = model.Partition(pack(build), pack(probe))
    steps.append(Step(partition, PAUSE | FULL_RATE, READY_ALTERNATE))
    return columns, steps


def duplicates_partition(rng, columns):
    used = set()
    build = []

    # Repeat some keys up to twelve times
    repeated = [fresh_key(rng, used) for _ in range(24)]
    for key in repeated:
        for _ in range(rng.randint(1, 12)):
            build.append((key, rng.getrandbits(32)))

    # Fill two buckets far past eight entries
    long_keys = []
    for bucket, size in ((rng.randrange(model.BUCKETS), 37), (rng.randrange(model.BUCKETS), 17)):
        for _ in range(size):
            key = key_in_bucket(rng, columns, bucket, used)
            long_keys.append(key)
            build.append((key, rng.getrandbits(32)))
        duplicate = long_keys[-1]
        build.append((duplicate, rng.getrandbits(32)))

    # Add plain tuples and shuffle
    build += uniform_build(rng, columns, 160, used)
    rng.shuffle(build)

    # Probe repeated keys, long buckets, plain hits and misses
    probe = []
    plain = [key for key, _ in build]
    for _ in range(100):
        choice = rng.random()
        if choice < 0.35:
            key = rng.choice(repeated)
        elif choice < 0.6:
            key = rng.choice(long_keys)
        elif choice < 0.8:
            key = rng.choice(plain)
        else:
            key = fresh_key(rng, used)
        probe.append((key, rng.getrandbits(32)))
    return model.Partition(pack(build), pack(probe))


def gaps_case(rng):
    columns = random_columns(rng)
    steps = [
        Step(duplicates_partition(rng, columns), 0, READY_GAPS, VALID_GAPS),
        Step(duplicates_partition(rng, columns), PAUSE, READY_MIXED, VALID_HIGH),
    ]
    return columns, steps


def latency_case(rng):
    columns = random_columns(rng)
    steps = []
    used = set()
    build = uniform_build(rng, columns, 512, used)
    partition = model.Partition(pack(build), pack(every_key_once(rng, build)[:256]))
    steps.append(Step(partition, LATENCY))
    used = set()
    build = uniform_build(rng, columns, 128, used)
    keys = [key for key, _ in build]
    probe = probe_tuples(rng, keys, 128, used, 0.5)
    steps.append(Step(model.Partition(pack(build), pack(probe)), PAUSE | LATENCY))
    return columns, steps


def neighbour_partition(rng):
    # Lane 0 alternates buckets 4 and 5, lane 1 stays on bucket 9
    used = set()
    beats = []
    keys = []
    for index in range(64):
        lanes = [
            (key_in_bucket(rng, IDENTITY, 4 + index % 2, used), rng.getrandbits(32)),
            (key_in_bucket(rng, IDENTITY, 9, used), rng.getrandbits(32)),
            (key_in_bucket(rng, IDENTITY, 6 + (index // 2) % 2, used), rng.getrandbits(32)),
            (key_in_bucket(rng, IDENTITY, 4 + (index // 2) % 2, used), rng.getrandbits(32)),
        ]
        keys += [key for key, _ in lanes]
        beats.append(model.Beat(lanes))
    beats[-1].last = True
    rng.shuffle(keys)
    probe = [(key, rng.getrandbits(32)) for key in keys[:192]]
    probe += [(key_in_bucket(rng, IDENTITY, rng.choice((4, 5, 9)), used), rng.getrandbits(32)) for _ in range(16)]
    return model.Partition(beats, pack(probe))


def one_bank_partition(rng, columns=IDENTITY, first_bank=0):
    # Give each lane eight buckets of eight tuples and visit them in turn
    used = set()
    buckets = rng.sample(range(1 if first_bank else 0, model.BUCKETS), 32)
    lanes = []
    for lane in range(model.LANES):
        own = buckets[8 * lane:8 * lane + 8]
        tuples = [[(key_in_bucket(rng, columns, bucket, used), rng.getrandbits(32)) for _ in range(8)]
                  for bucket in own]
        lanes.append([tuples[row % 8][row // 8] for row in range(64)])
    beats = [model.Beat([lanes[lane][row] for lane in range(model.LANES)]) for row in range(64)]
    keys = [key for lane in lanes for key, _ in lane]

    # Move every bucket up to start on the first bank with tuples of bucket 0 sent last
    if first_bank:
        lead = [(key_in_bucket(rng, columns, 0, used), rng.getrandbits(32)) for _ in range(first_bank)]
        beats += pack(lead)
        keys += [key for key, _ in lead]
    else:
        beats[-1].last = True
    rng.shuffle(keys)
    probe = [(key, rng.getrandbits(32)) for key in keys]
    partition = model.Partition(beats, pack(probe))
    check_one_bank(partition, columns, first_bank)
    return partition


def check_one_bank(partition, columns, first_bank):
    # Confirm that the four lanes of eight beats in a row meet on one bank
    for index, beat_banks in enumerate(pass_banks(partition, columns)[:64]):
        if set(beat_banks.values()) != {(index // 8 + first_bank) % model.BANKS}:
            raise AssertionError("one-bank case beat %d meets banks %s" % (index, beat_banks))


def pass_banks(partition, columns):
    # Give the bank of every pass-2 tuple by beat and lane
    counts = model.scan_build_pass(partition.build, columns)[0]
    offsets = model.radix_layout(columns, partition, counts)[1]
    pointers = {}
    banks = []
    for beat in partition.build:
        beat_banks = {}
        for lane, (key, _) in beat.valid_tuples():
            bucket = model.h3_bucket(key, columns)
            start = offsets[bucket] + sum(counts[other][bucket] for other in range(lane))
            address = pointers.get((lane, bucket), start)
            pointers[(lane, bucket)] = address + 1
            beat_banks[lane] = address % model.BANKS
        banks.append(beat_banks)
    return banks


def hot_lane_partition(rng):
    # Let each lane in turn stay on one bank for eight beats while the other lanes step through the banks
    used = set()
    buckets = rng.sample(range(model.BUCKETS), 32 * model.LANES)
    beats = []
    for hot in range(model.LANES):
        lanes = []
        for lane in range(model.LANES):
            own = buckets[32 * hot + 8 * lane:32 * hot + 8 * lane + 8]
            tuples = [[(key_in_bucket(rng, IDENTITY, bucket, used), rng.getrandbits(32)) for _ in range(8)]
                      for bucket in own]
            if lane == hot:
                lanes.append([tuples[row % 8][row // 8] for row in range(64)])
            else:
                lanes.append([tuples[row // 8][row % 8] for row in range(64)])
        beats += [model.Beat([lanes[lane][row] for lane in range(model.LANES)]) for row in range(64)]
    beats[-1].last = True
    keys = [key for beat in beats for key, _ in beat.tuples]
    rng.shuffle(keys)
    partition = model.Partition(beats, pack([(key, rng.getrandbits(32)) for key in keys]))

    # Confirm the bank of every lane in every beat
    for index, beat_banks in enumerate(pass_banks(partition, IDENTITY)):
        hot, row = divmod(index, 64)
        wanted = {lane: row // 8 if lane == hot else row % 8 for lane in range(model.LANES)}
        if beat_banks != wanted:
            raise AssertionError("hot-lane case beat %d meets banks %s" % (index, beat_banks))
    return partition


def stale_partitions(rng):
    # Store one key in each of the first 64 buckets, then keep three and probe all 64 over the old bank rows
    used = set()
    tuples = [(key_in_bucket(rng, IDENTITY, bucket, used), rng.getrandbits(32)) for bucket in range(64)]
    first = model.Partition(pack(tuples), pack(every_key_once(rng, tuples)))
    second = model.Partition(pack(tuples[:3]), pack(every_key_once(rng, tuples)))
    return first, second


def banks_case(rng):
    steps = [
        Step(neighbour_partition(rng), 0),
        Step(one_bank_partition(rng), PAUSE | STALL),
        Step(hot_lane_partition(rng), PAUSE | STALL),
    ]
    steps += [Step(partition, PAUSE) for partition in stale_partitions(rng)]
    return IDENTITY, steps


def small_partition(rng, columns, build_count, probe_count, hit_share=0.6):
    used = set()
    build = uniform_build(rng, columns, build_count, used)
    keys = [key for key, _ in build]
    return model.Partition(pack(build), pack(probe_tuples(rng, keys, probe_count, used, hit_share)))


def mismatch_partition(rng, first_keys, second_keys, lane_zero_only=False):
    # Change lane 0's keys in pass 2 and keep the other lanes
    used = set(first_keys) | set(second_keys)
    build = []
    second = []
    for index in range(len(first_keys)):
        others = []
        if not lane_zero_only:
            others = [(key_in_bucket(rng, IDENTITY, 11, used), rng.getrandbits(32))]
            others += [(fresh_key(rng, used), rng.getrandbits(32)) for _ in range(2)]
        payload = rng.getrandbits(32)
        build.append(model.Beat([(first_keys[index], payload)] + others))
        second.append(model.Beat([(second_keys[index], payload)] + others))
    build[-1].last = True
    second[-1].last = True
    keys = list(first_keys) + list(second_keys)
    keys += [key for beat in build for lane, (key, _) in beat.valid_tuples() if lane > 0]
    probe = [(key, rng.getrandbits(32)) for key in keys]
    return model.Partition(build, pack(probe), second)


def errors_case(rng):
    columns = IDENTITY
    steps = []
    steps.append(Step(mismatch_partition(rng, [10, 12], [11, 11]), 0))
    steps.append(Step(small_partition(rng, columns, 64, 32), PAUSE))

    # Keep lane 0's count and key sum equal so that only the CRC tells the passes apart
    first_keys, second_keys = [13, 10, 12], [13, 11, 11]
    if len(first_keys) != len(second_keys) or sum(first_keys) != sum(second_keys):
        raise AssertionError("mismatch case differs in count or key sum")
    steps.append(Step(mismatch_partition(rng, first_keys, second_keys, lane_zero_only=True), PAUSE))

    # Send one tuple past the capacity
    used = set()
    build = uniform_build(rng, columns, model.CAPACITY + 1, used, bucket_limit=8)
    probe = [(key, rng.getrandbits(32)) for key, _ in build[:64]]
    steps.append(Step(model.Partition(pack(build), pack(probe)), PAUSE))

    # Send more than 65,535 tuples so that BUILD_TUPLES holds
    used = set()
    unit = pack(uniform_build(rng, columns, 64, used))
    unit[-1].last = False
    tail = pack(uniform_build(rng, columns, 4, used))
    partition = model.Partition(unit * 1024 + tail, pack(probe[:16]))
    partition.repeat = (len(unit), 1024)
    steps.append(Step(partition, PAUSE))

    # Set part of one group in pass 1 and repeat it in pass 2
    partition = small_partition(rng, columns, 100, 40, 0.9)
    partition.build[5].groups[2] = 0xFE
    steps.append(Step(partition, PAUSE))

    # Leave a lane empty in pass 1 and set part of it in pass 2
    partition = small_partition(rng, columns, 100, 40, 0.9)
    partition.build[7].groups[1] = 0x00
    partition.second = [beat.copy() for beat in partition.build]
    partition.second[7].groups[1] = 0x3C
    steps.append(Step(partition, PAUSE))

    # Set part of one group on the probe side
    partition = small_partition(rng, columns, 200, 120, 0.9)
    partition.probe[12].groups[3] = 0x01
    steps.append(Step(partition, PAUSE))

    steps.append(Step(small_partition(rng, columns, 64, 32), PAUSE))
    return columns, steps


def registers_case(rng):
    columns = random_columns(rng)
    steps = [
        Step(small_partition(rng, columns, 256, 600, 0.25), 0),
        Step(small_partition(rng, columns, 64, 32), PAUSE | REHASH, columns=random_columns(rng)),
    ]
    return columns, steps


def core_reset_case(rng):
    columns = random_columns(rng)
    steps = [
        Step(one_bank_partition(rng, columns, first_bank=7), 0),
        Step(small_partition(rng, columns, 128, 64), PAUSE),
        Step(small_partition(rng, columns, 256, 200, 1.0), PAUSE, READY_DROPS),
        Step(small_partition(rng, columns, 128, 64), PAUSE),
    ]
    return columns, steps


def apb_reset_case(rng):
    columns = random_columns(rng)
    steps = [
        Step(small_partition(rng, columns, 64, 32), 0),
        Step(small_partition(rng, columns, 256, 300, 0.8), PAUSE),
        Step(small_partition(rng, columns, 64, 32), PAUSE),
    ]
    return columns, steps


def pick_count(rng, small, large):
    # Prefer real sizes, with some empty and tiny passes
    draw = rng.random()
    if draw < 0.1:
        return 0
    if draw < 0.25:
        return rng.randint(1, small)
    return rng.randint(small + 1, large)


def random_partition(rng, columns, build_limit=120, probe_limit=100):
    used = set()
    build_count = pick_count(rng, 5, build_limit)
    build = []
    keys = []
    for _ in range(build_count):
        if keys and rng.random() < 0.15:
            key = rng.choice(keys)
        else:
            key = fresh_key(rng, used)
            keys.append(key)
        build.append((key, rng.getrandbits(32)))
    probe_count = pick_count(rng, 4, probe_limit)
    probe = probe_tuples(rng, keys, probe_count, used, 0.7)
    build_beats = pack_sparse(rng, build, rng.choice((0.0, 0.2, 0.5)))
    probe_beats = pack_sparse(rng, probe, rng.choice((0.0, 0.2, 0.5)))
    return model.Partition(build_beats, probe_beats)


def random_case(rng):
    columns = random_columns(rng)
    steps = []
    for index in range(8):
        flags = PAUSE if index and rng.random() < 0.5 else 0
        step_columns = None
        if index and rng.random() < 0.3:
            flags = PAUSE | REHASH
            step_columns = random_columns(rng) if rng.random() < 0.7 else IDENTITY
        ready = rng.choice((READY_HIGH, READY_DROPS, READY_GAPS, READY_MIXED))
        valid = rng.choice((VALID_HIGH, VALID_GAPS))
        steps.append(Step(random_partition(rng, step_columns or columns), flags, ready, valid, step_columns))
        if step_columns is not None:
            columns = step_columns
    return columns, steps


def faulty_partition(rng, columns):
    # Spoil one pass of a random partition in one of several ways
    partition = random_partition(rng, columns, 80, 60)
    build = partition.build
    fault = rng.choice(("first keep", "second keep", "probe keep", "second key", "second lane", "none"))
    full = [(beat, lane) for beat in range(len(build)) for lane in range(model.LANES) if build[beat].valid(lane)]
    empty = [(beat, lane) for beat in range(len(build)) for lane in range(model.LANES) if build[beat].groups[lane] == 0]
    if fault == "first keep":
        beat, lane = rng.randrange(len(build)), rng.randrange(model.LANES)
        build[beat].groups[lane] = rng.choice((0x01, 0x80, 0x7F, 0xFE, 0x0F))
    elif fault == "probe keep":
        beat, lane = rng.randrange(len(partition.probe)), rng.randrange(model.LANES)
        partition.probe[beat].groups[lane] = rng.choice((0x01, 0x80, 0x7F, 0xFE))
    elif fault == "second keep" and empty:
        partition.second = [beat.copy() for beat in build]
        beat, lane = rng.choice(empty)
        partition.second[beat].groups[lane] = rng.choice((0x01, 0x80, 0x3C))
    elif fault == "second key" and full:
        partition.second = [beat.copy() for beat in build]
        beat, lane = rng.choice(full)
        key, payload = partition.second[beat].tuples[lane]
        partition.second[beat].tuples[lane] = (key ^ 1 << rng.randrange(32), payload)
    elif fault == "second lane" and full:
        partition.second = [beat.copy() for beat in build]
        beat, lane = rng.choice(full)
        partition.second[beat].groups[lane] = 0
    return partition


def faults_case(rng):
    columns = random_columns(rng)
    steps = []
    while len(steps) < 8:
        partition = faulty_partition(rng, columns)
        try:
            model.evaluate(columns, partition)
        except ValueError:
            continue
        flags = PAUSE if steps else 0
        steps.append(Step(partition, flags, rng.choice((READY_HIGH, READY_DROPS, READY_GAPS, READY_MIXED)),
                          rng.choice((VALID_HIGH, VALID_GAPS))))
    return columns, steps


CASES = {
    "workload": (workload_case, 11),
    "drops": (drops_case, 12),
    "gaps": (gaps_case, 13),
    "latency": (latency_case, 14),
    "banks": (banks_case, 15),
    "errors": (errors_case, 16),
    "registers": (registers_case, 17),
    "core_reset": (core_reset_case, 18),
    "apb_reset": (apb_reset_case, 19),
    "random1": (random_case, 21),
    "random2": (random_case, 22),
    "faults": (faults_case, 39),
}


def stimulus_line(kind, flags, value):
    return "%02x%08x%064x\n" % (kind, flags, value)


def expected_line(kind, value):
    return "%02x%032x\n" % (kind, value)


def beat_lines(beats, pass_number):
    lines = []
    for beat in beats:
        kind = 0x10 | pass_number | (0x08 if beat.last else 0)
        keep = 0
        data = 0
        for lane in range(model.LANES):
            key, payload = beat.tuples[lane]
            keep |= beat.groups[lane] << (8 * lane)
            data |= (payload << 32 | key) << (64 * lane)
        lines.append(stimulus_line(kind, keep, data))
    return lines


def write_case(name, directory):
    generate, seed = CASES[name]
    rng = random.Random(seed)
    columns, steps = generate(rng)
    header = "// Generated by %s from the reference model (case %s, seed %d); do not edit\n" % (GENERATOR, name, seed)
    stimulus = [header]
    expected = [header]

    # Load the matrix first
    for index, column in enumerate(columns):
        stimulus.append(stimulus_line(0x01, index, column))

    sent = {}
    for number, step in enumerate(steps):
        step_columns = step.columns or columns
        columns = step_columns
        outcome = model.evaluate(step_columns, step.partition)

        # Describe the partition and its timing modes
        stimulus.append(stimulus_line(0x02, step.flags, number << 16 | step.valid << 8 | step.ready))
        if step.flags & REHASH:
            for index, column in enumerate(step_columns):
                stimulus.append(stimulus_line(0x01, index, column))

        # Send a build side once and replay it by partition number
        build = id(step.partition.build)
        repeat = getattr(step.partition, "repeat", None)
        if build in sent:
            stimulus.append(stimulus_line(0x04, 0, sent[build] << 16 | 1))
        elif repeat is not None:
            sent[build] = number
            unit, times = repeat
            stimulus += beat_lines(step.partition.build[:unit], 1)
            stimulus.append(stimulus_line(0x05, 0, (times - 1) << 32 | unit))
            stimulus += beat_lines(step.partition.build[unit * times:], 1)
        else:
            sent[build] = number
            stimulus += beat_lines(step.partition.build, 1)
        if step.partition.second is None:
            stimulus.append(stimulus_line(0x04, 0, sent[build] << 16 | 2))
        else:
            stimulus += beat_lines(step.partition.second, 2)
        stimulus += beat_lines(step.partition.probe, 3)
        stimulus.append(stimulus_line(0x03, 0, 0))

        # Give the outcome, figures and results
        expected.append("// partition %d: cause %d, build %d, probe %d, results %d mandatory %d optional\n" % (
            number, outcome.cause, outcome.build_tuples, outcome.probe_tuples, outcome.mandatory, outcome.optional))
        expected.append("// partition %d: least cycles hist %d, scatter %d, probe %d; latency %d to %d, limit %d\n" % (
            number, outcome.hist_min_cycles, outcome.scatter_min_cycles, outcome.probe_min_cycles,
            model.latency_bound(0), model.latency_bound(model.LANES - 1), model.LATENCY_LIMIT))
        expected.append(expected_line(0x60, outcome.mandatory << 96 | outcome.probe_tuples << 64 |
                                      outcome.build_tuples << 32 | outcome.cause))
        expected.append(expected_line(0x61, outcome.optional << 96 | outcome.probe_min_cycles << 64 |
                                      outcome.scatter_min_cycles << 32 | outcome.hist_min_cycles))
        error_pass, error_beat = outcome.first_error or (0, 0)
        expected.append(expected_line(0x62, model.latency_bound(0) << 64 | error_beat << 32 | error_pass))
        for result in outcome.results:
            expected.append(expected_line(0x41 if result.optional else 0x40, result.word()))
        expected.append(expected_line(0x50, outcome.closing))
        expected.append(expected_line(0x03, 0))
        print("%s partition %d: cause %d, build %d, probe %d, results %d+%d, least cycles %d/%d/%d" % (
            name, number, outcome.cause, outcome.build_tuples, outcome.probe_tuples, outcome.mandatory,
            outcome.optional, outcome.hist_min_cycles, outcome.scatter_min_cycles, outcome.probe_min_cycles))

    stimulus.append(stimulus_line(0xFF, 0, 0))
    expected.append(expected_line(0xFF, 0))
    files = {name + ".stim.hex": stimulus, name + ".expect.hex": expected}
    for file_name, lines in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.writelines(lines)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files in the folder instead")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    target = arguments.out
    if arguments.check:
        import tempfile
        target = tempfile.mkdtemp()
    os.makedirs(target, exist_ok=True)
    stale = []
    for name in names:
        files = write_case(name, target)
        if arguments.check:
            for file_name, lines in files.items():
                path = os.path.join(arguments.out, file_name)
                if not os.path.exists(path) or open(path).read() != "".join(lines):
                    stale.append(path)
    if stale:
        print("stale case files: %s" % " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
