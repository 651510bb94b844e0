# ----------------------------------------------------------------------
# genk_model.py               Reference model of Genk-TDS
# ----------------------------------------------------------------------

# Sizes
NUM_BREAKPOINTS = 15
NUM_STRIPS = 8
NUM_ZONES = 8
NUM_LANES = 4
CONVERTERS = 16
LANE_CONVERTERS = CONVERTERS // NUM_LANES
PIXELS = 2048
BEATS = 256
BEATS_PER_ZONE = BEATS // NUM_ZONES
PIXELS_PER_BEAT = 8
CONVERT_CYCLES = 20
NUM_LEVELS = 7
MEAN_MASK = 0xFFFF
ZONE_SUM_MASK = 0xFFFFFF
LOAD_MASK = 0x7FFFFFF
COUNTER_MASK = 0xFFFFFFFF

# Emitter commands
OP_IDLE = 0
OP_AMBIENT = 1
OP_CLOSE = 2
OP_FIRE = 3

# Status counters
CHECKED = 0
QUALIFIED = 1
GRANTED = 2
DROPPED_BUSY = 3
DROPPED_QUOTA = 4
OUTSIDE = 5
BEATS_ACCEPTED = 6
BEATS_DROPPED = 7
FLAGS = 8
NUM_COUNTERS = 9

# Allocation outcomes of one lane in one cycle
NONE = 0
GRANT = 1
BUSY = 2
QUOTA = 3

FIRING_RANKS = (0, 7, 1, 6, 2, 5, 3, 4)

# Register reset values
RESET_BREAKPOINT = 0xFFFF
RESET_QUOTA = 0xFFFF
RESET_LEVEL = 0x7FFFFFF
RESET_SHIFT = 3
RESET_AMB_TIMEOUT = 1024
RESET_SHOT_LEN = 256
ID_VALUE = 0x4754_0100 | NUM_BREAKPOINTS


# ----------------------------------------------------------------------
# Running mean and threshold
# ----------------------------------------------------------------------

def mean_update(mean, count, shift):
    target = count << 8
    diff = target - mean
    if diff > 0:
        step = (diff + (1 << shift) - 1) >> shift
    else:
        step = diff >> shift
    return (mean + step) & MEAN_MASK


def threshold(mean, breakpoints):
    return sum(1 for value in breakpoints if value <= mean)


def updates_to_reach(start, count, shift, update=mean_update, limit=100000):
    mean = start
    for steps in range(limit):
        if mean == count << 8:
            return steps
        mean = update(mean, count, shift)
    return None


# ----------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------

def zone_loads(zone_sums):
    return [sum(zone_sums[p][z] for p in range(NUM_STRIPS)) & LOAD_MASK
            for z in range(NUM_ZONES)]


def partition_loads(zone_sums):
    return [sum(zone_sums[p][z] for z in range(NUM_ZONES)) & LOAD_MASK
            for p in range(NUM_STRIPS)]


def ranking(loads):
    return sorted(range(NUM_ZONES), key=lambda zone: (-loads[zone], zone))


def firing_order(loads):
    ranks = ranking(loads)
    return [ranks[rank] for rank in FIRING_RANKS]


def firing_word(order):
    word = 0
    for shot, zone in enumerate(order):
        word |= zone << (3 * shot)
    return word


def level_count(load, levels):
    return sum(1 for level in levels if load > level)


def partition_quotas(part_loads, levels, quota_table):
    return [quota_table[level_count(load, levels)] for load in part_loads]


def schedule(zone_sums, levels, quota_table):
    zones = zone_loads(zone_sums)
    parts = partition_loads(zone_sums)
    order = firing_order(zones)
    return {
        "zone_loads": zones,
        "part_loads": parts,
        "firing_order": order,
        "firing_word": firing_word(order),
        "quotas": partition_quotas(parts, levels, quota_table),
    }


def command(opcode, frame, aborted=0, zone=0, shot=0):
    return ((opcode << 28) | (aborted << 27) | (zone << 24) | (shot << 21)
            | (frame & 0xFFFF))


def frame_outcome(reports):
    # reports: (partition, zone, short) in arrival order
    if any(short for _, _, short in reports):
        return "aborted"
    seen = {(p, z) for p, z, _ in reports}
    if len(seen) == NUM_STRIPS * NUM_ZONES:
        return "complete"
    return "waiting"


def shot_starts(first_fire, shot_len):
    length = max(shot_len, 1)
    return [first_fire + shot * (length + 4) for shot in range(NUM_ZONES)]


def next_ambient(close_cycle=None, aborted=False, first_fire=None, shot_len=0):
    if aborted:
        return close_cycle + 32
    return shot_starts(first_fire, shot_len)[-1] + max(shot_len, 1) + 4


# ----------------------------------------------------------------------
# Partition, cycle by cycle at its pins
# ----------------------------------------------------------------------

class Strip:

    def __init__(self):
        self.means = [0] * PIXELS
        self.thresholds = [0] * PIXELS
        self.reset()

    def reset(self):
        # Memories keep their contents
        self.breakpoints = [RESET_BREAKPOINT] * NUM_BREAKPOINTS
        self.shift = RESET_SHIFT
        self.first_refresh = True
        self.ended_short = False
        self.in_refresh = False
        self.next_beat = 0
        self.zone_sum = 0
        self.window_open = False
        self.busy_until = [0] * CONVERTERS
        self.remaining = 0
        self.rotation = 0
        self.counters = [0] * NUM_COUNTERS
        self.counters[FLAGS] = self.flags()

    def flags(self):
        return int(self.first_refresh) | (int(self.ended_short) << 1)

    def configure(self, breakpoints=None, shift=None):
        if breakpoints is not None:
            self.breakpoints = list(breakpoints)
        if shift is not None:
            self.shift = shift

    def load_quota(self, quota):
        self.remaining = quota
        self.rotation = 0

    def count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK

    # Short end of a refresh
    def end_short(self):
        first_outstanding = self.next_beat // BEATS_PER_ZONE
        reports = [(zone, True, 0) for zone in range(first_outstanding, NUM_ZONES)]
        self.in_refresh = False
        self.ended_short = True
        return reports

    def accept(self, beat, data):
        reports = []
        self.count(BEATS_ACCEPTED)
        for byte in range(PIXELS_PER_BEAT):
            pixel = beat * PIXELS_PER_BEAT + byte
            if self.first_refresh:
                mean = data[byte] << 8
            else:
                mean = mean_update(self.means[pixel], data[byte], self.shift)
            self.means[pixel] = mean
            self.thresholds[pixel] = threshold(mean, self.breakpoints)
            self.zone_sum += mean
        if beat % BEATS_PER_ZONE == BEATS_PER_ZONE - 1:
            reports.append((beat // BEATS_PER_ZONE, False, self.zone_sum & ZONE_SUM_MASK))
            self.zone_sum = 0
        if beat == BEATS - 1:
            self.in_refresh = False
            self.first_refresh = False
            self.ended_short = False
        else:
            self.next_beat = beat + 1
        return reports

    def intake(self, amb_open, valid, first, data):
        reports = []
        if self.window_open and not amb_open and self.in_refresh:
            reports += self.end_short()
        if not self.window_open and amb_open:
            self.in_refresh = False
        self.window_open = amb_open
        if not valid:
            return reports
        if not amb_open:
            self.count(BEATS_DROPPED)
        elif first:
            if self.in_refresh:
                reports += self.end_short()
            self.in_refresh = True
            self.next_beat = 0
            self.zone_sum = 0
            reports += self.accept(0, data)
        elif self.in_refresh:
            reports += self.accept(self.next_beat, data)
        else:
            self.count(BEATS_DROPPED)
        return reports

    def allocate(self, cycle, shot_open, events):
        grants = []
        outcomes = [(NONE, 0)] * NUM_LANES
        for step in range(NUM_LANES):
            lane = (self.rotation + step) % NUM_LANES
            valid, count, address = events[lane]
            if not valid:
                continue
            if not shot_open:
                self.count(OUTSIDE)
                continue
            self.count(CHECKED)
            if count < self.thresholds[address]:
                continue
            self.count(QUALIFIED)
            group = range(lane * LANE_CONVERTERS, (lane + 1) * LANE_CONVERTERS)
            free = [converter for converter in group if self.busy_until[converter] <= cycle]
            if not free:
                self.count(DROPPED_BUSY)
                outcomes[lane] = (BUSY, 0)
            elif self.remaining > 0:
                converter = free[0]
                self.busy_until[converter] = cycle + CONVERT_CYCLES
                self.remaining -= 1
                self.count(GRANTED)
                grants.append((converter, address))
                outcomes[lane] = (GRANT, converter % LANE_CONVERTERS)
            else:
                self.count(DROPPED_QUOTA)
                outcomes[lane] = (QUOTA, 0)
        if grants:
            self.rotation = (self.rotation + 1) % NUM_LANES
        return grants, outcomes

    def cycle(self, cycle, amb_open=False, shot_open=False, beat=None, events=None):
        valid, first, data = beat if beat is not None else (False, False, [0] * 8)
        reports = self.intake(amb_open, valid, first, data)
        grants, outcomes = self.allocate(cycle, shot_open, events or [(0, 0, 0)] * NUM_LANES)
        self.counters[FLAGS] = self.flags()
        return grants, outcomes, reports

    def snapshot(self):
        return list(self.counters)


def assignment_word(address):
    return (1 << 11) | address
