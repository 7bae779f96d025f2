# Hash-join engine reference model

import binascii
import sys

LANES = 4
BUCKETS = 512
CAPACITY = 2048
BANKS = 8
COLUMNS = 9
FULL_GROUP = 0xFF
COUNTER_LIMIT = 65535
LATENCY_LIMIT = 11

OVERFLOW = 1
MISMATCH = 2
KEEP = 4

FIRST_PASS = 1
SECOND_PASS = 2
PROBE_PASS = 3


def h3_bucket(key, columns):
    bucket = 0
    for index, column in enumerate(columns):
        parity = bin(key & column).count("1") & 1
        bucket |= parity << index
    return bucket


class Beat:
    def __init__(self, tuples, groups=None, last=False):
        # Pad missing lanes with empty groups
        self.tuples = list(tuples) + [(0, 0)] * (LANES - len(tuples))
        if groups is None:
            groups = [FULL_GROUP] * len(tuples) + [0] * (LANES - len(tuples))
        self.groups = list(groups)
        self.last = last

    def valid(self, lane):
        return self.groups[lane] == FULL_GROUP

    def partial(self, lane):
        return self.groups[lane] not in (0, FULL_GROUP)

    def valid_tuples(self):
        return [(lane, self.tuples[lane]) for lane in range(LANES) if self.valid(lane)]

    def has_partial_group(self):
        return any(self.partial(lane) for lane in range(LANES))

    def copy(self):
        return Beat(self.tuples, self.groups, self.last)


class Partition:
    def __init__(self, build, probe, second=None):
        self.build = build
        self.second = second
        self.probe = probe

    def pass2(self):
        if self.second is None:
            return self.build
        return self.second


class Result:
    def __init__(self, sequence, key, probe_payload, build_payload, optional):
        self.sequence = sequence
        self.key = key
        self.probe_payload = probe_payload
        self.build_payload = build_payload
        self.optional = optional

    def word(self):
        return (self.sequence << 96) | (self.probe_payload << 64) | (self.build_payload << 32) | self.key


class Outcome:
    pass


def lane_crc(keys):
    data = b"".join(key.to_bytes(4, "little") for key in keys)
    return binascii.crc32(data) & 0xFFFFFFFF


def scan_build_pass(beats, columns):
    # Collect per-lane counts, keys and buckets of one build pass
    counts = [[0] * BUCKETS for _ in range(LANES)]
    keys = [[] for _ in range(LANES)]
    tuples = 0
    keep_beat = None
    overflow_beat = None
    for index, beat in enumerate(beats):
        if beat.has_partial_group() and keep_beat is None:
            keep_beat = index
        for lane, (key, _) in beat.valid_tuples():
            counts[lane][h3_bucket(key, columns)] += 1
            keys[lane].append(key)
            tuples += 1
        if tuples > CAPACITY and overflow_beat is None:
            overflow_beat = index
    return counts, keys, tuples, keep_beat, overflow_beat


def error_causes(columns, partition, stop_at_first):
    # Return the causes and the pass and beat in which the first was found
    first = None
    causes = 0
    pass1 = scan_build_pass(partition.build, columns)
    pass2 = scan_build_pass(partition.pass2(), columns)
    found = []
    if pass1[4] is not None:
        found.append((FIRST_PASS, pass1[4], OVERFLOW))
    if pass1[3] is not None:
        found.append((FIRST_PASS, pass1[3], KEEP))
    if pass2[3] is not None:
        found.append((SECOND_PASS, pass2[3], KEEP))
    same = all(len(pass1[1][lane]) == len(pass2[1][lane]) and
               lane_crc(pass1[1][lane]) == lane_crc(pass2[1][lane]) for lane in range(LANES))
    if not same:
        found.append((SECOND_PASS, len(partition.pass2()) - 1, MISMATCH))
    for index, beat in enumerate(partition.probe):
        if beat.has_partial_group():
            found.append((PROBE_PASS, index, KEEP))
            break
    found.sort(key=lambda item: (item[0], item[1]))
    for pass_number, beat, cause in found:
        if first is None:
            first = (pass_number, beat)
        elif stop_at_first and (pass_number, beat) != first:
            break
        causes |= cause
    return causes, first


def radix_layout(columns, partition, counts):
    # Give each bucket its offset and length, lane 0's tuples first
    lengths = [sum(counts[lane][bucket] for lane in range(LANES)) for bucket in range(BUCKETS)]
    offsets = []
    running = 0
    for bucket in range(BUCKETS):
        offsets.append(running)
        running += lengths[bucket]
    pointers = [[0] * BUCKETS for _ in range(LANES)]
    for bucket in range(BUCKETS):
        position = offsets[bucket]
        for lane in range(LANES):
            pointers[lane][bucket] = position
            position += counts[lane][bucket]

    # Store pass 2 at the bumped pointers
    array = [None] * CAPACITY
    bank_writes = [0] * BANKS
    for beat in partition.pass2():
        for lane, (key, payload) in beat.valid_tuples():
            bucket = h3_bucket(key, columns)
            address = pointers[lane][bucket]
            pointers[lane][bucket] += 1
            array[address] = (key, payload)
            bank_writes[address % BANKS] += 1

    # Pack two buckets per directory word
    directory = []
    for word in range(BUCKETS // 2):
        halves = []
        for bucket in (2 * word, 2 * word + 1):
            halves.append((lengths[bucket] & 0xFFF) << 11 | (offsets[bucket] & 0x7FF))
        directory.append(halves[1] << 32 | halves[0])
    return lengths, offsets, array, bank_writes, directory


def probe_key(key, columns, directory, array):
    # Fetch eight candidates per step from all banks and compare them
    bucket = h3_bucket(key, columns)
    half = (directory[bucket >> 1] >> (32 * (bucket & 1))) & 0xFFFFFFFF
    offset = half & 0x7FF
    length = (half >> 11) & 0xFFF
    fetches = []
    base = offset
    remaining = length
    while True:
        hits = []
        for bank in range(BANKS):
            candidate = (bank - base) % BANKS
            row = (base >> 3) + (1 if bank < (base & 7) else 0)
            if candidate < remaining:
                address = row * BANKS + bank
                stored_key, stored_payload = array[address]
                if stored_key == key:
                    hits.append((address, stored_payload))
        hits.sort()
        fetches.append(hits)
        remaining -= BANKS
        base += BANKS
        if remaining <= 0:
            break
    return fetches


def evaluate(columns, partition):
    outcome = Outcome()

    # Find the causes under both readings of the drop rule
    causes, first = error_causes(columns, partition, stop_at_first=False)
    causes_stopped, _ = error_causes(columns, partition, stop_at_first=True)
    if causes != causes_stopped:
        raise ValueError("case depends on whether detection goes on after the first error")
    outcome.cause = causes
    outcome.first_error = first

    pass1 = scan_build_pass(partition.build, columns)
    outcome.build_tuples = min(pass1[2], COUNTER_LIMIT)

    # Build the layout when the build side is clean
    build_error = first is not None and first[0] in (FIRST_PASS, SECOND_PASS)
    outcome.layout = None
    if not build_error:
        outcome.layout = radix_layout(columns, partition, pass1[0])

    # Join every probe tuple
    results = []
    sequence = 0
    probe_slots = 0
    for index, beat in enumerate(partition.probe):
        for lane, (key, payload) in beat.valid_tuples():
            if build_error:
                allowed = None
            elif first is not None and first[0] == PROBE_PASS and index > first[1]:
                allowed = None
            else:
                allowed = "optional" if first is not None else "mandatory"
            if outcome.layout is not None:
                fetches = probe_key(key, columns, outcome.layout[4], outcome.layout[2])
                probe_slots += sum(max(1, len(hits)) for hits in fetches)
                if allowed is not None:
                    for hits in fetches:
                        for _, build_payload in hits:
                            results.append(Result(sequence, key, payload, build_payload, allowed == "optional"))
            sequence += 1
    outcome.probe_tuples = sequence
    outcome.results = results
    outcome.closing = sequence << 96
    outcome.mandatory = sum(1 for result in results if not result.optional)
    outcome.optional = sum(1 for result in results if result.optional)

    # Check the layout's join against a plain nested loop
    if outcome.layout is not None and first is None:
        expected = []
        sequence = 0
        build_tuples = [item for beat in partition.pass2() for item in beat.valid_tuples()]
        for beat in partition.probe:
            for _, (key, payload) in beat.valid_tuples():
                for _, (build_key, build_payload) in build_tuples:
                    if build_key == key:
                        expected.append((sequence, build_payload))
                sequence += 1
        got = [(result.sequence, result.build_payload) for result in results]
        if sorted(expected) != sorted(got):
            raise AssertionError("radix layout join differs from the nested loop")

    # Give the least cycles of each phase the specification allows
    outcome.hist_min_cycles = len(partition.build)
    bank_load = max(outcome.layout[3]) if outcome.layout is not None else 0
    outcome.scatter_min_cycles = max(len(partition.pass2()), bank_load)
    outcome.probe_min_cycles = max(probe_slots, outcome.probe_tuples)
    return outcome


def latency_bound(lane_rank):
    # Give the latency the specification states for the key in this valid lane of its beat
    return 7 + lane_rank


if __name__ == "__main__":
    import hje_cases
    sys.exit(hje_cases.main())
