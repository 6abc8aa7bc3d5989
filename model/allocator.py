# =============================================================================
# allocator.py  Finger allocator and its event counters
# =============================================================================

TIMELINE_MASK = 0x3FFF
WINDOW_LOW = 256
WINDOW_HIGH = 16256

IDLE = 0
PENDING = 1
ACTIVE = 2

COUNTER_NAMES = ("refused_window", "refused_busy", "duplicate", "unknown_tag",
                 "replaced", "retired_window", "retired_merged")


def inside_window(combine_delay, delay):
    return WINDOW_LOW <= ((combine_delay - delay) & TIMELINE_MASK) <= WINDOW_HIGH


def delay_distance(a, b):
    forward = (a - b) & TIMELINE_MASK
    return min(forward, TIMELINE_MASK + 1 - forward)


def decode_report(word):
    return {
        "add": (word >> 31) & 1,
        "antenna": (word >> 30) & 1,
        "delay": (word >> 16) & TIMELINE_MASK,
        "energy": (word >> 4) & 0xFFF,
        "tag": word & 0xF,
    }


def encode_report(add, antenna=0, delay=0, energy=0, tag=0):
    return ((add & 1) << 31) | ((antenna & 1) << 30) | ((delay & TIMELINE_MASK) << 16) \
        | ((energy & 0xFFF) << 4) | (tag & 0xF)


class Allocator:
    """Report decisions; the caller applies assign and retire to the fingers."""

    def __init__(self, finger_count):
        self.finger_count = finger_count
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.energy = [0] * finger_count
        self.log = []

    def count(self, name):
        self.counters[name] = min(255, self.counters[name] + 1)
        self.log.append(name)

    def clear_counts(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def process(self, word, fingers, combine_delay):
        """Return a list of actions ('assign', f, antenna, delay, tag) or ('retire', f)."""
        report = decode_report(word)
        if not report["add"]:
            hits = [f for f, finger in enumerate(fingers)
                    if finger.state != IDLE and finger.tag == report["tag"]]
            if not hits:
                self.count("unknown_tag")
                return []
            return [("retire", f) for f in hits]

        antenna, delay, tag = report["antenna"], report["delay"], report["tag"]
        if not inside_window(combine_delay, delay):
            self.count("refused_window")
            return []
        for finger in fingers:
            if finger.state == IDLE:
                continue
            if finger.tag == tag or (finger.antenna == antenna
                                     and delay_distance(finger.delay, delay) <= 1):
                self.count("duplicate")
                return []
        assign = ("assign", None, antenna, delay, tag)
        for f, finger in enumerate(fingers):
            if finger.state == IDLE:
                self.energy[f] = report["energy"]
                return [assign[:1] + (f,) + assign[2:]]
        victim = min(range(self.finger_count), key=lambda f: (self.energy[f], f))
        if report["energy"] > self.energy[victim]:
            self.count("replaced")
            self.energy[victim] = report["energy"]
            return [assign[:1] + (victim,) + assign[2:]]
        self.count("refused_busy")
        return []

    def retire_window(self):
        self.count("retired_window")

    def retire_merged(self):
        self.count("retired_merged")

    def merged(self, fingers, k):
        """Finger k has a stronger non-idle finger on its antenna within 1 of its delay.

        A tie in stored energy goes to the lower index, so the higher one is merged.
        """
        finger = fingers[k]
        for j, other in enumerate(fingers):
            if j == k or other.state == IDLE or other.antenna != finger.antenna:
                continue
            if delay_distance(other.delay, finger.delay) > 1:
                continue
            if self.energy[j] > self.energy[k] or (self.energy[j] == self.energy[k] and j < k):
                return True
        return False


def expected_counters(counters):
    """ALLOC_COUNTS and ALLOC_EVENTS register values from the counter values.

    ALLOC_COUNTS holds REFUSED_WINDOW, REFUSED_BUSY, DUPLICATE and UNKNOWN_TAG
    from bit 0 upwards, ALLOC_EVENTS holds REPLACED, RETIRED_WINDOW and
    RETIRED_MERGED.
    """
    alloc_counts = (counters["refused_window"] | counters["refused_busy"] << 8
                    | counters["duplicate"] << 16 | counters["unknown_tag"] << 24)
    alloc_events = (counters["replaced"] | counters["retired_window"] << 8
                    | counters["retired_merged"] << 16)
    return alloc_counts, alloc_events
