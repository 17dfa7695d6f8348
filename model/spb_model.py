from collections import defaultdict, namedtuple

# WORD FORMATS
KIND_HIT = 0b01
KIND_CONFIG = 0b10
KIND_POINT = 0b01
KIND_STATUS = 0b10

ZONE_STRIPS = 4096
CROSSINGS = 4096
BAND = 37
ROWS = 128
SLOTS = 3
QUEUE_DEPTH = 8
GUARD = 6
CANDIDATES = 3                           # W/2 entries per family and bank
COSINE = 65514
INVERSE_SINE = 611
FLUSH_CYCLES = 30
LANES = 4
POINTS_PER_CROSSING = 12
COUNTER_LIMIT = 0xFFFF

# CONFIGURATION ADDRESSES
RELEASE_DELAY = 0x01
HALF_WIDTH = 0x02
TOLERANCE = 0x03
MERGE_RADIAL = 0x04
MERGE_X = 0x05
SYNC = 0x10
STATUS_REQUEST = 0x11

RESET_CONFIG = {
    "release_delay": 16,
    "half_width": 16,
    "tolerance": 40,
    "merge_radial": 2,
    "merge_x": 40,
}

# STATUS COUNTERS
RESERVED = 0
LATE = 1
EARLY = 2
FLUSH_CHECK = 3
QUEUE_FULL = 4
ROW_FULL = 5
BAND_DROP = 6
FLUSH_PARTITION = 7
LANE_OVERFLOW = 8

# PAIRS
H01, H23, PAIR_U, PAIR_V = range(4)
TILTED_PAIRS = (PAIR_U, PAIR_V)

Hit = namedtuple("Hit", "plane band crossing strip charge")
Entry = namedtuple("Entry", "strip charge crossing")
Point = namedtuple("Point", "crossing radial x quality")
Snapshot = namedtuple("Snapshot", "half_width tolerance merge_radial merge_x")


def hit_word(crossing, strip, charge):
    return (KIND_HIT << 30) | ((crossing % CROSSINGS) << 18) | (strip << 4) | charge


def config_word(address, value):
    return (KIND_CONFIG << 30) | (address << 24) | value


def point_word(point):
    x = point.x & 0x1FFF
    return (KIND_POINT << 46) | (point.crossing << 34) | (point.radial << 20) | (x << 7) | point.quality


def status_word(counter, index, count):
    return (KIND_STATUS << 46) | (counter << 34) | (index << 30) | (count << 14)


def zone_of(strip):
    return strip >> 12


# WINDOW CHECK
def window_offset(crossing, counter, delay):
    return (crossing - counter + delay) % CROSSINGS


def window_class(offset):
    if GUARD <= offset <= ROWS - 1:
        return "accepted"
    if offset < GUARD or offset >= CROSSINGS // 2:
        return "late"
    return "early"


# ZONE FILTER
def filter_targets(plane, strip):
    """Partitions that take a hit, each with its band flag."""
    zone = zone_of(strip)
    targets = [(zone, False)]
    if plane >= 4:
        if zone > 0 and strip < ZONE_STRIPS * zone + BAND:
            targets.append((zone - 1, True))
        if zone < 3 and strip >= ZONE_STRIPS * (zone + 1) - BAND:
            targets.append((zone + 1, True))
    return targets


# PAIRING ARITHMETIC
def scaled_strip(horizontal):
    return (horizontal * COSINE + 2048) // 4096


def difference(horizontal, tilted):
    return 16 * tilted - scaled_strip(horizontal)


def estimate_u(d):
    return (d * INVERSE_SINE + 128) // 256


def estimate_v(d):
    return (-d * INVERSE_SINE + 128) // 256


def pair_hit(horizontal, u_entries, v_entries, half_width, tolerance):
    """Best agreeing (i, j, eU, eV) for one horizontal strip, or None."""
    limit = 16 * half_width
    u_estimates = []
    for entry in u_entries:
        d = difference(horizontal, entry.strip)
        u_estimates.append(estimate_u(d) if abs(d) <= limit else None)
    v_estimates = []
    for entry in v_entries:
        d = difference(horizontal, entry.strip)
        v_estimates.append(estimate_v(d) if abs(d) <= limit else None)

    best = None
    for i, e_u in enumerate(u_estimates):
        if e_u is None:
            continue
        for j, e_v in enumerate(v_estimates):
            if e_v is None:
                continue
            spread = abs(e_u - e_v)
            if spread > tolerance:
                continue
            if best is None or spread < best[0]:
                best = (spread, i, j, e_u, e_v)
    if best is None:
        return None
    return best[1:]


def close(first, second, snapshot):
    return (abs(first.radial - second.radial) <= snapshot.merge_radial
            and abs(first.x - second.x) <= snapshot.merge_x)


# PARTITION
class Partition:
    def __init__(self, zone):
        self.zone = zone
        self.clear()

    def clear(self):
        self.counts = [defaultdict(lambda: [0, 0]) for _ in range(4)]
        self.data = [defaultdict(dict) for _ in range(4)]
        self.queue = [0] * 4
        self.write_register = [False] * 4
        self.banks = [([], []), ([], [])]
        self.bank_index = 0

    def take_slot(self, pair, hit, drops):
        count = self.counts[pair][hit.crossing % ROWS]
        if pair not in TILTED_PAIRS:
            if count[0] < SLOTS:
                count[0] += 1
                return count[0] - 1
            drops[ROW_FULL] += 1
            return None

        # own count in [0], band count in [1]
        own, band = count
        if hit.band:
            if own + band < SLOTS:
                count[1] += 1
                return SLOTS - 1 - band
            drops[BAND_DROP] += 1
            return None
        if own + band < SLOTS:
            count[0] += 1
            return own
        if band > 0:
            count[0] += 1
            count[1] -= 1
            drops[BAND_DROP] += 1
            return own
        drops[ROW_FULL] += 1
        return None

    def port(self, lanes):
        """Port registers of one cycle, with lanes mapping plane to Hit."""
        drops = defaultdict(int)
        for pair in range(4):
            entered = 0
            for plane in (2 * pair, 2 * pair + 1):
                hit = lanes.get(plane)
                if hit is None:
                    continue
                if self.queue[pair] + entered >= QUEUE_DEPTH:
                    drops[QUEUE_FULL] += 1
                    continue
                slot = self.take_slot(pair, hit, drops)
                if slot is None:
                    continue
                self.data[pair][hit.crossing % ROWS][slot] = hit
                entered += 1
            moving = self.queue[pair] > 0
            self.queue[pair] += entered - (1 if moving else 0)
            self.write_register[pair] = moving
        return drops

    def flush(self, lanes):
        """Discards everything in flight and returns the number of words."""
        discarded = len(lanes) + sum(self.queue) + sum(self.write_register)
        self.counts = [defaultdict(lambda: [0, 0]) for _ in range(4)]
        self.queue = [0] * 4
        self.write_register = [False] * 4
        self.banks = [([], []), ([], [])]
        return discarded

    def valid_slots(self, pair, row):
        own, band = self.counts[pair][row]
        if pair not in TILTED_PAIRS:
            return list(range(own))
        return [slot for slot in range(SLOTS) if slot < own or slot >= SLOTS - band]

    def read_row(self, crossing):
        row = crossing % ROWS
        words = []
        for pair in range(4):
            words.append([self.data[pair][row][slot] for slot in self.valid_slots(pair, row)])
            self.counts[pair][row] = [0, 0]
        return words

    def fill_bank(self, crossing, u_hits, v_hits):
        previous = (crossing - 1) % CROSSINGS
        other_u, other_v = self.banks[1 - self.bank_index]
        families = []
        for hits, other in ((u_hits, other_u), (v_hits, other_v)):
            entries = [Entry(hit.strip, hit.charge, hit.crossing) for hit in hits]
            entries += [entry for entry in other if entry.crossing == previous]
            families.append(entries[:CANDIDATES])
        self.banks[self.bank_index] = tuple(families)
        bank = self.banks[self.bank_index]
        self.bank_index = 1 - self.bank_index
        return bank

    def release(self, crossing, snapshot):
        h01, h23, u_hits, v_hits = self.read_row(crossing)
        u_entries, v_entries = self.fill_bank(crossing, u_hits, v_hits)

        # pairing, index 3 x lane + slot
        points = [None] * 6
        for lane, hits in enumerate((h01, h23)):
            for slot, hit in enumerate(hits):
                best = pair_hit(hit.strip, u_entries, v_entries,
                                snapshot.half_width, snapshot.tolerance)
                if best is None:
                    continue
                i, j, e_u, e_v = best
                quality = hit.charge + u_entries[i].charge + v_entries[j].charge
                points[3 * lane + slot] = Point(hit.crossing, hit.strip, (e_u + e_v) // 2, quality)

        # near-duplicate merge
        kept = []
        for index, point in enumerate(points):
            if point is None:
                continue
            earlier = [other for other in points[:index] if other is not None]
            if any(close(other, point, snapshot) for other in earlier):
                continue
            kept.append(point)
        return kept


# BLOCK
class Block:
    def __init__(self):
        self.partitions = [Partition(zone) for zone in range(4)]
        self.cycle = 0
        self.k0 = None
        self.reset_races = []
        self.accepted = defaultdict(int)
        self.releases = []
        self.clear()

    def clear(self):
        self.config = dict(RESET_CONFIG)
        self.counter = 0
        self.phase = 0
        self.flush_start = None
        self.flush_end = None
        self.previous_top_flush = False
        self.input_register = (0, 0)
        self.port_schedule = defaultdict(lambda: defaultdict(dict))
        self.output_schedule = defaultdict(dict)
        self.drops = defaultdict(list)
        self.pending = None
        self.decoded = None
        for partition in self.partitions:
            partition.clear()

    def top_flush(self, cycle):
        return self.flush_start is not None and self.flush_start <= cycle <= self.flush_end

    def counter_value(self, index, cycle):
        total = sum(amount for drop_cycle, amount in self.drops[index] if drop_cycle + 3 <= cycle)
        return min(total, COUNTER_LIMIT)

    def record(self, index, cycle, amount):
        if amount:
            self.drops[index].append((cycle, amount))

    # OUTPUT LANES
    def lanes(self, cycle):
        """Lane words of a cycle and whether the pending status word goes out."""
        lanes = dict(self.output_schedule.get(cycle, {}))
        sent = False
        if self.pending is not None:
            free = [lane for lane in range(LANES) if lane not in lanes]
            if free:
                counter, index = self.pending
                count = self.counter_value(index, cycle - 1) if index <= LANE_OVERFLOW else 0
                lanes[free[0]] = status_word(counter, index, count)
                sent = True
        return lanes, sent

    @staticmethod
    def pack(lanes):
        valid = 0
        word = 0
        for lane, value in lanes.items():
            valid |= 1 << lane
            word |= value << (48 * lane)
        return valid, word

    def step(self, rst_n, plane_valid, plane_word):
        """Returns (point_valid, point_word) as seen in this cycle."""
        cycle = self.cycle
        self.cycle += 1

        # asynchronous reset
        # The lanes keep what edge i put there until rst_n falls inside cycle i,
        # which comes after the compare of that cycle.
        if not rst_n:
            lanes = {}
            if self.k0 is not None and cycle >= self.k0:
                lanes, _ = self.lanes(cycle)
                if lanes:
                    self.reset_races.append(cycle)
            self.clear()
            self.k0 = None
            return self.pack(lanes)
        if self.k0 is None:
            self.k0 = cycle + 2
        if cycle < self.k0:
            return 0, 0

        top_flush = self.top_flush(cycle)
        partition_flush = self.previous_top_flush
        self.previous_top_flush = top_flush

        # output registers and status slot
        lanes, sent = self.lanes(cycle)
        self.output_schedule.pop(cycle, None)
        if self.decoded is not None:
            self.pending = self.decoded
        elif sent:
            self.pending = None
        self.decoded = None

        # partition port registers
        arrivals = self.port_schedule.pop(cycle, {})
        for partition in self.partitions:
            port_lanes = arrivals.get(partition.zone, {})
            if partition_flush:
                self.record(FLUSH_PARTITION, cycle, partition.flush(port_lanes))
            else:
                for index, amount in partition.port(port_lanes).items():
                    self.record(index, cycle, amount)

        # release
        if self.phase == 0 and cycle != self.k0 and not top_flush:
            self.release(cycle)

        # check of the input register
        valid, words = self.input_register
        changes = {}
        sync = None
        status = None
        for plane in range(8):
            if not (valid >> plane) & 1:
                continue
            word = (words >> (32 * plane)) & 0xFFFFFFFF
            kind = word >> 30
            if kind == KIND_CONFIG:
                address = (word >> 24) & 0x3F
                value = word & 0xFFFFFF
                if address == RELEASE_DELAY:
                    changes["release_delay"] = max(value & 0x7F, GUARD)
                elif address == HALF_WIDTH:
                    changes["half_width"] = value & 0x1F
                elif address == TOLERANCE:
                    changes["tolerance"] = value & 0xFF
                elif address == MERGE_RADIAL:
                    changes["merge_radial"] = value & 0xF
                elif address == MERGE_X:
                    changes["merge_x"] = value & 0xFF
                elif address == SYNC:
                    sync = value & 0xFFF
                elif address == STATUS_REQUEST:
                    status = (self.counter, value & 0xF)
            elif kind == KIND_HIT:
                self.check_hit(cycle, plane, word, top_flush)
            else:
                self.record(RESERVED, cycle, 1)
        self.decoded = status

        # timer and flush
        if sync is not None:
            self.counter = sync
            self.phase = 0
        else:
            self.phase = (self.phase + 1) % 3
            if self.phase == 0:
                self.counter = (self.counter + 1) % CROSSINGS
        if sync is not None or "release_delay" in changes:
            if not self.top_flush(cycle):
                self.flush_start = cycle + 1
            self.flush_end = cycle + FLUSH_CYCLES
        self.config.update(changes)

        self.input_register = (plane_valid, plane_word)
        return self.pack(lanes)

    def check_hit(self, cycle, plane, word, top_flush):
        crossing = (word >> 18) & 0xFFF
        strip = (word >> 4) & 0x3FFF
        charge = word & 0xF
        if top_flush:
            self.record(FLUSH_CHECK, cycle, 1)
            return
        offset = window_offset(crossing, self.counter, self.config["release_delay"])
        verdict = window_class(offset)
        if verdict == "late":
            self.record(LATE, cycle, 1)
            return
        if verdict == "early":
            self.record(EARLY, cycle, 1)
            return
        self.accepted[crossing] += 1
        for zone, band in filter_targets(plane, strip):
            hit = Hit(plane, band, crossing, strip, charge)
            self.port_schedule[cycle + 3][zone][plane] = hit

    def release(self, cycle):
        crossing = (self.counter - self.config["release_delay"]) % CROSSINGS
        snapshot = Snapshot(self.config["half_width"], self.config["tolerance"],
                            self.config["merge_radial"], self.config["merge_x"])
        sent = [partition.release(crossing, snapshot) for partition in self.partitions]

        # boundary dedupe and lane merge
        merged = []
        for zone, points in enumerate(sent):
            for point in points:
                if zone > 0 and any(close(other, point, snapshot) for other in sent[zone - 1]):
                    continue
                merged.append(point)
        for k, point in enumerate(merged[:POINTS_PER_CROSSING]):
            self.output_schedule[cycle + 20 + k // LANES][k % LANES] = point_word(point)
        self.record(LANE_OVERFLOW, cycle + 19, max(0, len(merged) - POINTS_PER_CROSSING))

        shown = min(len(merged), POINTS_PER_CROSSING)
        last = cycle + 20 + (shown - 1) // LANES if shown else None
        self.releases.append((cycle, crossing, shown, last))


def run(stimulus, length):
    """Stimulus maps cycle to (rst_n, plane_valid, plane_word)."""
    block = Block()
    outputs = []
    rst_n = 0
    for cycle in range(length):
        if cycle in stimulus:
            rst_n, plane_valid, plane_word = stimulus[cycle]
        else:
            plane_valid, plane_word = 0, 0
        outputs.append(block.step(rst_n, plane_valid, plane_word))
    return block, outputs
