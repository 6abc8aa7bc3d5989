# =============================================================================
# simulation.py  Clock edges, sample FIFO and testbench timing
# =============================================================================

import allocator
import receiver
from receiver import TIMELINE_MASK

NOMINAL_ADC_PS = 30517
FINGERS_PER_BANK = 3

# A register read during the run is answered within this time of the sample
# drive that starts it, with the bus free.
READ_WINDOW_PS = 500000


def gray(value):
    return value ^ (value >> 1)


class Case:
    """Stimulus and timing of one testbench run."""

    def __init__(self, name, finger_count=None):
        self.name = name
        self.adc_period = 30515
        self.core_period = 12206
        self.hclk_period = 20000
        self.adc_first = 5000
        self.core_first = 2000
        self.hclk_first = 1500
        self.core_release_ns = 100
        self.adc_release_ns = None
        self.samples = []
        self.reports = []
        self.writes = []
        self.resets = []
        self.ready = []
        self.end_sample = 0
        self.check_sample = None
        self.reads = []
        self.finger_count = finger_count if finger_count is not None else 2 * FINGERS_PER_BANK
        self.flags = 0
        self.free_order = False

    # time base
    def first_adc_index(self):
        release = self.adc_release_ns * 1000
        return -(-(release - self.adc_first + 1) // self.adc_period)

    def sample_time(self, sample):
        """Rising clk_adc edge (ps) at which sample index `sample` is taken."""
        return self.adc_first + (self.first_adc_index() + 2 + sample) * self.adc_period

    def drive_time(self, sample):
        return self.sample_time(sample) - self.adc_period // 2

    def sample_of_edge(self, index):
        return index - self.first_adc_index() - 2

    def initial_writes(self):
        return [w for w in self.writes if w[0] == 0]

    def choose_adc_release(self):
        writes = len(self.initial_writes())
        self.adc_release_ns = self.core_release_ns + 400 + 400 * writes


class Result:
    pass


def simulate(case, run_b):
    hazards = []
    latency = receiver.Latency(run_b)
    core = receiver.Core(case.finger_count, latency, hazards)
    result = Result()
    result.hazards = hazards
    result.restarts = []
    result.sample_timeline = {}
    result.report_log = []
    result.write_log = []
    accepted = []
    combine_log = []
    dropped = []
    window_retires = []

    def attach(target):
        target.accepted = accepted
        target.combine_log = combine_log
        target.dropped = dropped
        target.window_retires = window_retires
        target.free_order = case.free_order

    attach(core)
    for _, address, data in case.initial_writes():
        core.registers.write(address, data)
    initial_registers = dict(core.registers.values)

    core_low = [(0, case.core_release_ns * 1000)]
    adc_low = [(0, case.adc_release_ns * 1000)]
    asserts = []
    for kind, start, stop in case.resets:
        if kind == 1:
            core_low.append((start * 1000, stop * 1000))
        if kind == 2:
            adc_low.append((start * 1000, stop * 1000))
        if kind in (1, 2):
            asserts.append((start * 1000, kind))
    asserts.sort()

    def is_low(pulses, time):
        return any(start <= time < stop for start, stop in pulses)

    def ready_at(time):
        return not any(low * 1000 <= time < high * 1000 for low, high in case.ready)

    # write side state
    write = {"sync": [0, 0], "rsync": [0, 0], "wptr": 0, "wgray": 0, "toggle": 0}
    memory = [0] * 8
    memory_index = [None] * 8

    def reset_write_side():
        write.update({"sync": [0, 0], "rsync": [0, 0], "wptr": 0, "wgray": 0})

    core_sync = [0, 0]
    end_time = case.sample_time(case.end_sample) + 2 * case.core_period

    reports = sorted(case.reports, key=lambda r: r[0])
    report_next = 0
    report_ready_time = 0
    report_effect = None
    writes = [w for w in case.writes if w[0] > 0]
    write_next = 0
    write_free_time = 0
    write_effect = None
    check_time = case.drive_time(case.check_sample) if case.check_sample is not None else None
    snapshots = []
    read_windows = [(case.drive_time(sample), case.drive_time(sample) + READ_WINDOW_PS, address)
                    for sample, address, _ in case.reads]
    read_values = [set() for _ in case.reads]
    read_next = 0

    adc_index = 0
    core_index = 0
    assert_next = 0
    while True:
        adc_time = case.adc_first + adc_index * case.adc_period
        core_time = case.core_first + core_index * case.core_period
        assert_time = asserts[assert_next][0] if assert_next < len(asserts) else None
        now = min(adc_time, core_time)
        if now > end_time:
            break
        if assert_time is not None and assert_time <= now:
            kind = asserts[assert_next][1]
            assert_next += 1
            reset_write_side()
            if kind == 1:
                if core.output or core.pushes or core.combining is not None:
                    hazards.append("core reset with symbol words in flight")
                result.restarts.append(len(accepted))
                core.reset()
                attach(core)
                core_sync = [0, 0]
                report_effect = None
            continue
        if adc_time == core_time:
            raise ValueError("clk_adc and clk_core edges coincide at %d ps" % now)

        if adc_time < core_time:
            # clk_adc edge
            adc_index += 1
            if is_low(core_low, adc_time) or is_low(adc_low, adc_time):
                continue
            active = write["sync"][1] == 1
            read_gray = write["rsync"][1]
            write["rsync"] = [gray(core.rptr), write["rsync"][0]]
            if active:
                read_binary = 0
                value = read_gray
                while value:
                    read_binary ^= value
                    value >>= 1
                if (write["wptr"] - read_binary) & 15 == 8:
                    write["toggle"] ^= 1
                    hazards.append("sample FIFO overflow")
                else:
                    sample = case.sample_of_edge(adc_index - 1)
                    word = case.samples[sample] if 0 <= sample < len(case.samples) else 0
                    memory[write["wptr"] & 7] = word
                    memory_index[write["wptr"] & 7] = sample
                    write["wptr"] = (write["wptr"] + 1) & 15
                    write["wgray"] = gray(write["wptr"])
            write["sync"] = [1, write["sync"][0]]
            continue

        # clk_core edge
        number = core_index
        core_index += 1
        if is_low(core_low, core_time):
            continue
        in_reset = core_sync[1] == 0
        core_sync = [1, core_sync[0]]
        if in_reset:
            continue

        flush = core.adc_sync[1] == 0
        pop = (gray(core.rptr) != core.wptr_sync[1]) and not core.popped_last and not flush
        sample_valid = core.sample_valid
        for finger in core.fingers:
            finger.edge(core, number, sample_valid, core.sample, core.timeline_reg, core.sample_number)
        core.run_engine(number)
        core.combiner_edge(number, ready_at(core_time))
        if sample_valid and not core.first_seen:
            core.first_seen = True
            core.symbol_counter = ((((-core.registers.combine_delay) & TIMELINE_MASK) + 127) >> 7) & 127
        core.monitor(number)

        # searcher reports
        if report_effect is not None and number >= report_effect[0]:
            word = report_effect[1]
            if not core.registers.run or flush:
                hazards.append("report taken while RUN is 0 or the ADC is broken")
            actions = core.allocator.process(word, core.fingers, core.registers.combine_delay)
            core.apply_actions(actions, number)
            result.report_log.append((number, core.timeline, word, actions))
            report_effect = None
            report_ready_time = core_time
        # srch_ready stays low while a finger that the monitor has found waits
        if report_effect is None and report_next < len(reports) and not core.monitor_found:
            sample, word = reports[report_next]
            if core_time > max(case.drive_time(sample), report_ready_time):
                report_effect = (number + latency.report, word)
                report_next += 1

        # register writes
        if write_effect is not None and core_time >= write_effect[0]:
            _, address, data = write_effect[1]
            if core.registers.write(address, data):
                core.allocator.clear_counts()
            if address == receiver.CTRL and not core.registers.run:
                core.stop_run()
            result.write_log.append((number, core.timeline, address, data))
            write_free_time = core_time + 200000
            write_effect = None
        if write_effect is None and write_next < len(writes):
            entry = writes[write_next]
            start = max(case.drive_time(entry[0]), write_free_time)
            start = case.hclk_first + (-(-(start - case.hclk_first + 1) // case.hclk_period)) * case.hclk_period
            write_effect = (start + latency.write_ps, entry)
            write_next += 1

        if flush:
            core.adc_break()

        # FIFO read side
        if pop:
            slot = core.rptr & 7
            core.sample = memory[slot]
            core.sample_number = memory_index[slot]
            core.sample_valid = True
            core.timeline_reg = core.timeline
            result.sample_timeline[memory_index[slot]] = core.timeline
            core.timeline = (core.timeline + 1) & TIMELINE_MASK
            core.rptr = (core.rptr + 1) & 15
        else:
            core.sample_valid = False
        if flush:
            if not core.flushing and core.pops and core.pops[-1] >= number - 2:
                hazards.append("pop in the two cycles before a FIFO flush")
            core.rptr = 0
        core.flushing = flush
        core.popped_last = pop
        if pop:
            core.pops.append(number)
        core.wptr_sync = [write["wgray"], core.wptr_sync[0]]
        core.adc_sync = [0 if is_low(adc_low, core_time) else 1, core.adc_sync[0]]

        # register reads during the run: every value the register holds in
        # the read's window
        while read_next < len(read_windows) and read_windows[read_next][1] < core_time:
            read_next += 1
        for index in range(read_next, len(read_windows)):
            start, stop, address = read_windows[index]
            if start > core_time:
                break
            if core_time <= stop:
                read_values[index].add(register_value(core, address))

        # end-of-run register checks
        if check_time is not None and core_time > check_time and len(snapshots) == 0:
            snapshots.append(snapshot(core, number))
        if check_time is not None and core_time > check_time + 8000000 and len(snapshots) == 1:
            snapshots.append(snapshot(core, number))

    result.accepted = accepted
    result.combine_log = combine_log
    result.dropped = dropped
    result.window_retires = window_retires
    result.snapshots = snapshots
    result.read_values = read_values
    result.core = core
    result.initial_registers = initial_registers
    return result


def register_value(core, address):
    """Value that a read of one register returns in the current cycle."""
    if receiver.FINGER_STATUS <= address < receiver.FINGER_STATUS + 4 * core.finger_count:
        return core.fingers[(address - receiver.FINGER_STATUS) // 4].status_word()
    counts, events = allocator.expected_counters(core.allocator.counters)
    values = {
        receiver.FIFO_OVERFLOW_COUNT: core.overflow_count,
        receiver.SYMBOL_DROP_COUNT: core.drop_count,
        receiver.ALLOC_COUNTS: counts,
        receiver.ALLOC_EVENTS: events,
        receiver.STATUS: core.status,
        receiver.CTRL: core.registers.values[receiver.CTRL],
    }
    if address in values:
        return values[address]
    return core.registers.values[address]


def snapshot(core, number):
    counts, events = allocator.expected_counters(core.allocator.counters)
    return {
        "edge": number,
        "registers": {
            receiver.FIFO_OVERFLOW_COUNT: core.overflow_count,
            receiver.SYMBOL_DROP_COUNT: core.drop_count,
            receiver.ALLOC_COUNTS: counts,
            receiver.ALLOC_EVENTS: events,
            receiver.STATUS: core.status,
            receiver.COMBINE_DELAY: core.registers.combine_delay,
            receiver.CTRL: core.registers.values[receiver.CTRL],
        },
        "fingers": [f.status_word() for f in core.fingers],
    }
