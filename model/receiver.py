# =============================================================================
# receiver.py  Clock-edge model of the NOIA-RAKE core
# =============================================================================

import collections

import allocator as alloc
import codes
from fixedpoint import saturate, wrap

IDLE, PENDING, ACTIVE = alloc.IDLE, alloc.PENDING, alloc.ACTIVE
TIMELINE_MASK = 0x3FFF
PHASE_MASK = 0xFFFFFF
FIFO_DEPTH = 8
OUTPUT_DEPTH = 8
ROOM_WAIT = 63

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

CTRL = 0x004
STATUS = 0x008
COMBINE_DELAY = 0x00C
CODE_SELECT = 0x010
CODE_ENABLE = 0x014
SCRAMBLE_SEED = 0x018
CARRIER_GAIN = 0x01C
CODE_LOOP_THRESHOLD = 0x020
LOCK_THRESHOLD = 0x024
ENGINE_CONTROL = 0x028
OUTPUT_SHIFT = 0x02C
TIMELINE = 0x030
FIFO_OVERFLOW_COUNT = 0x034
SYMBOL_DROP_COUNT = 0x038
ALLOC_COUNTS = 0x03C
ALLOC_EVENTS = 0x040
FINGER_STATUS = 0x080

REGISTER_DEFAULTS = {
    CTRL:                0x00000000,
    COMBINE_DELAY:       0x00001000,
    CODE_SELECT:         0x04030201,
    CODE_ENABLE:         0x0000000F,
    SCRAMBLE_SEED:       0x000003FF,
    CARRIER_GAIN:        0x00000C08,
    CODE_LOOP_THRESHOLD: 0x00001000,
    LOCK_THRESHOLD:      0x00000200,
    ENGINE_CONTROL:      0x00000E02,
    OUTPUT_SHIFT:        0x0000000A,
}

REGISTER_MASKS = {
    CTRL:                0x00000005,
    COMBINE_DELAY:       0x00003FFF,
    CODE_SELECT:         0xFFFFFFFF,
    CODE_ENABLE:         0x0000000F,
    SCRAMBLE_SEED:       0x000003FF,
    CARRIER_GAIN:        0x00000F0F,
    CODE_LOOP_THRESHOLD: 0x0000FFFF,
    LOCK_THRESHOLD:      0x0000FFFF,
    ENGINE_CONTROL:      0x00001F07,
    OUTPUT_SHIFT:        0x0000001F,
}


class Registers:
    def __init__(self):
        self.values = dict(REGISTER_DEFAULTS)
        self.refresh()

    def write(self, address, data):
        """Apply a write; return True when CTRL.CLEAR_COUNTS was written 1."""
        if address in REGISTER_MASKS:
            self.values[address] = data & REGISTER_MASKS[address]
            self.refresh()
        return address == CTRL and (data >> 1) & 1 == 1

    def refresh(self):
        value = self.values
        self.run = value[CTRL] & 1
        self.merge_retire = (value[CTRL] >> 2) & 1
        self.combine_delay = value[COMBINE_DELAY]
        self.code_enable = value[CODE_ENABLE]
        self.kp = value[CARRIER_GAIN] & 0xF
        self.ki = (value[CARRIER_GAIN] >> 8) & 0xF
        self.code_threshold = value[CODE_LOOP_THRESHOLD]
        self.lock_threshold = value[LOCK_THRESHOLD]
        self.alpha = value[ENGINE_CONTROL] & 0x7
        self.comp_shift = (value[ENGINE_CONTROL] >> 8) & 0x1F
        self.output_shift = value[OUTPUT_SHIFT]
        bits = codes.code_set(value[CODE_SELECT], value[SCRAMBLE_SEED])
        self.prompt_bits = [tuple(bits[j][c] for j in range(5)) for c in range(64)]
        self.pilot_bits = bits[0]


# -----------------------------------------------------------------------------
# Finger
# -----------------------------------------------------------------------------

COS = codes.cosine_table()
SIN = codes.sine_table()
EARLY = 5
LATE = 6


def sample_fields(word, antenna):
    shift = 12 * antenna
    return wrap(word >> shift, 6), wrap(word >> (shift + 6), 6)


class Finger:
    def __init__(self, index):
        self.index = index
        self.state = IDLE
        self.antenna = 0
        self.delay = 0
        self.tag = 0
        self.locked = 0
        self.edge_number = 0
        self.clear_path()
        self.dump_i = [0] * 7
        self.dump_q = [0] * 7
        self.delay_changes = []
        self.lock_changes = []

    def clear_path(self):
        self.acc_i = [0] * 7
        self.acc_q = [0] * 7
        self.nco_phase = 0
        self.nco_freq = 0
        self.integ = 0
        self.disc = 0
        self.dll = 0
        self.lock_count = 0
        self.skip = False
        self.repeat = False
        self.ignore = False
        self.first = True
        self.cancel()

    def cancel(self):
        self.x_valid = False
        self.y_valid = False
        self.y_end = False
        self.dump_now = False
        self.loop1 = False
        self.loop2 = False

    def end_in_flight(self):
        return (self.dump_now or self.loop1 or self.loop2 or (self.y_valid and self.y_end)
                or (self.x_valid and (self.x_pos & 127) >= 126))

    def assign(self, antenna, delay, tag):
        self.state = PENDING
        self.antenna = antenna
        self.delay = delay
        self.tag = tag
        self.clear_path()
        self.set_locked(0)

    def set_locked(self, locked):
        if locked != self.locked:
            self.locked = locked
            self.lock_changes.append(self.edge_number)

    def status_word(self):
        return (self.state | self.locked << 2 | self.antenna << 3 | self.tag << 4
                | self.delay << 8)

    def edge(self, core, number, sample_valid, sample, timeline, sample_number):
        self.edge_number = number
        registers = core.registers
        phase = self.nco_phase
        frequency = self.nco_freq
        delay = self.delay
        skip = self.skip
        repeat = self.repeat
        ignore = self.ignore

        # carrier loop filter
        if self.loop2:
            self.loop2 = False
            step = self.disc << 8
            self.integ = saturate(self.integ + (step >> registers.ki), 24)
            self.nco_freq = saturate(self.integ + (step >> registers.kp), 24)

        # discriminator, code loop, lock
        if self.loop1:
            self.loop1 = False
            self.loop2 = True
            pilot_i = self.dump_i[0]
            pilot_q = self.dump_q[0]
            self.disc = saturate((pilot_i * pilot_q) >> 10, 16)
            error = (abs(self.dump_i[LATE]) + abs(self.dump_q[LATE])
                     - abs(self.dump_i[EARLY]) - abs(self.dump_q[EARLY]))
            accumulator = wrap(self.dll + error, 20)
            if accumulator > registers.code_threshold:
                self.repeat = True
                accumulator = 0
            elif accumulator < -registers.code_threshold:
                self.skip = True
                accumulator = 0
            self.dll = accumulator
            if abs(pilot_i) + abs(pilot_q) >= registers.lock_threshold:
                self.lock_count = min(self.lock_count + 1, 7)
            else:
                self.lock_count = max(self.lock_count - 1, 0)
            self.set_locked(1 if self.lock_count >= 4 else 0)

        # dump
        if self.dump_now:
            self.dump_now = False
            self.dump_i = self.acc_i
            self.dump_q = self.acc_q
            self.acc_i = [0] * 7
            self.acc_q = [0] * 7
            first = self.first
            self.first = False
            self.loop1 = True
            core.engine_dump(self, number, self.end_symbol, first)

        # despread
        if self.y_valid:
            self.y_valid = False
            pos = self.y_pos
            chip = (pos >> 1) & 63
            y_i = self.y_i
            y_q = self.y_q
            acc_i = self.acc_i
            acc_q = self.acc_q
            if pos & 1 == 0:
                bits = registers.prompt_bits[chip]
                for j in range(5):
                    if bits[j]:
                        acc_i[j] = wrap(acc_i[j] - y_i, 14)
                        acc_q[j] = wrap(acc_q[j] - y_q, 14)
                    else:
                        acc_i[j] = wrap(acc_i[j] + y_i, 14)
                        acc_q[j] = wrap(acc_q[j] + y_q, 14)
            else:
                pilot = registers.pilot_bits
                for j, bit in ((LATE, pilot[chip]), (EARLY, pilot[(chip + 1) & 63])):
                    if bit:
                        acc_i[j] = wrap(acc_i[j] - y_i, 14)
                        acc_q[j] = wrap(acc_q[j] - y_q, 14)
                    else:
                        acc_i[j] = wrap(acc_i[j] + y_i, 14)
                        acc_q[j] = wrap(acc_q[j] + y_q, 14)
            if self.y_end:
                self.dump_now = True
                self.end_symbol = (pos >> 7) & 127
                self.end_sample = self.y_sample

        # derotation and code loop step
        if self.x_valid:
            self.x_valid = False
            table = self.x_phase >> 16
            cosine = COS[table]
            sine = SIN[table]
            x_i = self.x_i
            x_q = self.x_q
            self.y_i = saturate((x_i * cosine + x_q * sine + 32) >> 6, 8)
            self.y_q = saturate((x_q * cosine - x_i * sine + 32) >> 6, 8)
            self.y_pos = self.x_pos
            self.y_sample = self.x_sample
            self.y_valid = True
            self.nco_phase = self.x_phase
            low = self.x_pos & 127
            end = low == 127 or (skip and low == 126)
            self.y_end = end
            if end and skip:
                self.delay = (delay - 1) & TIMELINE_MASK
                self.skip = False
                self.delay_changes.append(number)
            elif end and repeat:
                self.delay = (delay + 1) & TIMELINE_MASK
                self.ignore = True
                self.repeat = False
                self.delay_changes.append(number)

        # sample input
        if sample_valid and self.state != IDLE:
            pos = (timeline - delay) & TIMELINE_MASK
            process = False
            if self.state == PENDING:
                if pos & 127 == 0:
                    self.state = ACTIVE
                    process = True
            elif ignore:
                self.ignore = False
            else:
                process = True
            if process:
                self.x_valid = True
                self.x_i, self.x_q = sample_fields(sample, self.antenna)
                self.x_pos = pos
                self.x_sample = sample_number
                self.x_phase = (phase + frequency) & PHASE_MASK


# -----------------------------------------------------------------------------
# Symbol engine
# -----------------------------------------------------------------------------

class EngineState:
    def __init__(self):
        self.pilot_i = 0
        self.pilot_q = 0
        self.noise = 0


def engine_symbol(state, finger_dump_i, finger_dump_q, first, alpha, comp_shift):
    """Weight and compensated symbols of one dump; updates the finger's filter state."""
    p4_i = finger_dump_i[0] << 2
    p4_q = finger_dump_q[0] << 2
    if first:
        state.pilot_i = p4_i
        state.pilot_q = p4_q
        strength = abs(p4_i) + abs(p4_q)
        state.noise = strength >> 3
    else:
        error = abs(p4_i - state.pilot_i) + abs(p4_q - state.pilot_q)
        state.pilot_i = wrap(state.pilot_i + ((p4_i - state.pilot_i) >> alpha), 16)
        state.pilot_q = wrap(state.pilot_q + ((p4_q - state.pilot_q) >> alpha), 16)
        noise = state.noise + ((error - state.noise) >> alpha)
        state.noise = max(0, wrap(noise, 18))
        strength = abs(state.pilot_i) + abs(state.pilot_q)
    weight = min(255, (strength << 4) // max(state.noise, 1))
    symbols = []
    for j in range(1, 5):
        d_i = finger_dump_i[j]
        d_q = finger_dump_q[j]
        z_i = d_i * state.pilot_i + d_q * state.pilot_q
        z_q = d_q * state.pilot_i - d_i * state.pilot_q
        symbols.append((saturate(z_i >> comp_shift, 12), saturate(z_q >> comp_shift, 12)))
    return weight, symbols


def symbol_word(code, count, sequence, value_i, value_q):
    return (code << 30 | count << 26 | (sequence & 15) << 22
            | (value_i & 0x7FF) << 11 | (value_q & 0x7FF))


# -----------------------------------------------------------------------------
# Core: FIFO read side, fingers, engine, combiner, allocator
# -----------------------------------------------------------------------------

class Latency:
    """Cycle counts the design leaves open; a case must not depend on them."""

    def __init__(self, run_b):
        self.report = 40 if run_b else 2
        self.write_ps = 600000 if run_b else 60000
        self.engine = 100 if run_b else 4
        self.combine = 64 if run_b else 8
        self.monitor = 1 if run_b else 32


class Core:
    def __init__(self, finger_count, latency, hazards):
        self.finger_count = finger_count
        self.latency = latency
        self.hazards = hazards
        self.reset()

    def reset(self):
        self.registers = Registers()
        self.fingers = [Finger(f) for f in range(self.finger_count)]
        self.allocator = alloc.Allocator(self.finger_count)
        self.engine = [EngineState() for _ in range(self.finger_count)]
        self.engine_events = []
        self.ram = [dict() for _ in range(self.finger_count)]
        self.valid = [[False] * 128 for _ in range(self.finger_count)]
        self.rptr = 0
        self.wptr_sync = [0, 0]
        self.adc_sync = [1, 1]
        self.popped_last = False
        self.timeline = 0
        self.sample_valid = False
        self.sample = 0
        self.sample_number = None
        self.timeline_reg = 0
        self.first_seen = False
        self.symbol_counter = 0
        self.combining = None
        self.output = collections.deque()
        self.pushes = []
        self.room_wait = 0
        self.drop_count = 0
        self.overflow_count = 0
        self.status = 0
        self.monitor_due = {}
        self.monitor_found = set()
        self.merge_waiting = set()
        self.free_order = False
        self.pops = []
        self.flushing = False

    # engine
    def engine_dump(self, finger, number, symbol, first):
        registers = self.registers
        weight, symbols = engine_symbol(self.engine[finger.index], finger.dump_i, finger.dump_q,
                                        first, registers.alpha, registers.comp_shift)
        self.engine_events.append((number + self.latency.engine, finger.index, symbol,
                                   weight, symbols, (finger.end_sample, finger.tag)))

    def run_engine(self, number):
        remaining = []
        for event in self.engine_events:
            if event[0] > number:
                remaining.append(event)
                continue
            _, f, symbol, weight, symbols, origin = event
            if self.combining is not None and self.combining[1] == symbol:
                self.hazards.append("engine write of slot %d during its combine" % symbol)
            self.ram[f][symbol] = (weight, symbols, origin)
            self.valid[f][symbol] = True
        self.engine_events = remaining

    # combiner
    def combiner_edge(self, number, ready):
        # Room is judged on the words held before this edge's pop, as the
        # design's count of reserved words is
        held = len(self.output) + len(self.pushes)
        if self.output and ready:
            self.accepted.append(self.output.popleft())
        if self.pushes:
            keep = []
            for when, word in self.pushes:
                if when <= number:
                    self.output.append(word)
                else:
                    keep.append((when, word))
            self.pushes = keep
        if self.combining is not None and number >= self.combining[0]:
            symbol = self.combining[1]
            for f in range(self.finger_count):
                self.valid[f][symbol] = False
            self.combining = None
        if not self.first_seen or self.combining is not None:
            return
        registers = self.registers
        difference = (self.timeline - registers.combine_delay - 128 * self.symbol_counter) & TIMELINE_MASK
        if difference >= 8192:
            self.room_wait = 0
            return
        symbol = self.symbol_counter
        enabled = [j for j in range(4) if (registers.code_enable >> j) & 1]
        free = OUTPUT_DEPTH - held

        # A due symbol without room waits up to ROOM_WAIT cycles for it, and
        # is dropped in the next cycle that still finds none. The design
        # judges the due rule on the sample in hand, one sample after this
        # model does, so the wait is counted from then.
        if free < len(enabled):
            late = (self.timeline_reg - registers.combine_delay - 128 * symbol) & TIMELINE_MASK
            if late >= 8192:
                return
            if self.room_wait < ROOM_WAIT:
                self.room_wait += 1
                return
        self.room_wait = 0
        for event in self.engine_events:
            if event[2] == symbol:
                self.hazards.append("slot %d combined before its engine write" % symbol)
        self.symbol_counter = (symbol + 1) & 127
        self.combine_log.append((number, symbol))
        if free < len(enabled):
            self.drop_count = min(255, self.drop_count + 1)
            self.status |= 4
            self.dropped.append(symbol)
            self.combining = (number + 1, symbol)
            return
        contributors = [f for f in range(self.finger_count) if self.valid[f][symbol]]
        words = []
        for j in enabled:
            sum_i = 0
            sum_q = 0
            for f in contributors:
                weight, symbols, _ = self.ram[f][symbol]
                sum_i += weight * symbols[j][0]
                sum_q += weight * symbols[j][1]
            words.append(symbol_word(j, len(contributors), symbol,
                                     saturate(sum_i >> registers.output_shift, 11),
                                     saturate(sum_q >> registers.output_shift, 11)))
        span = self.latency.combine
        for i, word in enumerate(words):
            self.pushes.append((number + span * (i + 1) // len(words), word))
        self.combining = (number + span + 1, symbol)
        self.combine_log[-1] = (number, symbol, [(f, self.ram[f][symbol]) for f in contributors],
                                words, self.timeline)

    # allocator actions
    def apply_actions(self, actions, number):
        for action in actions:
            finger = self.fingers[action[1]]
            if finger.state != IDLE and finger.end_in_flight():
                self.hazards.append("finger %d changed with a symbol end in flight" % finger.index)
            delays = [finger.delay] if finger.state != IDLE else []
            if action[0] == "assign":
                delays.append(action[3])
            for delay in delays:
                position = (self.timeline - delay) & 127
                # A retirement whose finger has no symbol end in flight may
                # come just after the boundary, because nothing of that
                # symbol is left to cancel.
                low = 0 if action[0] == "retire" else 16
                if not low <= position <= 112:
                    self.hazards.append("report at timeline %d within 16 of the boundary of delay %d"
                                        % (self.timeline, delay))
            if self.monitor_due and not self.free_order:
                self.hazards.append("report action while finger %d waits for the monitor"
                                    % min(self.monitor_due))
            if action[0] == "assign":
                finger.assign(action[2], action[3], action[4])
            else:
                finger.state = IDLE
                finger.cancel()
            self.monitor_due.pop(action[1], None)
            self.monitor_found.discard(action[1])
            self.merge_waiting.discard(action[1])

    def monitor(self, number):
        """Window and merge judgements, and the retirement that they call for.

        A finger is retired `latency.monitor` cycles after it is first seen
        outside the window or merged. One finger is retired per cycle, the
        lowest index first, and every other waiting finger then waits as long
        again, because the design needs a full round of judgements after an
        action. A merged finger stays due when MERGE_RETIRE is cleared.

        The monitor has found a waiting finger from one cycle before its
        first due cycle, and from then on no report is taken until every
        found finger is retired. Before that a report may still go first.
        """
        combine_delay = self.registers.combine_delay
        merge_retire = self.registers.merge_retire
        for finger in self.fingers:
            index = finger.index
            if finger.state == IDLE:
                continue
            outside = not alloc.inside_window(combine_delay, finger.delay)
            if merge_retire and self.allocator.merged(self.fingers, index):
                self.merge_waiting.add(index)
            if outside or index in self.merge_waiting:
                due = self.monitor_due.setdefault(index, number + self.latency.monitor)
                if number >= due - 1:
                    self.monitor_found.add(index)
            else:
                self.monitor_due.pop(index, None)
                self.monitor_found.discard(index)

        due = [index for index, when in self.monitor_due.items() if number >= when]
        if not due:
            return
        index = min(due)
        finger = self.fingers[index]
        finger.state = IDLE
        finger.cancel()
        if not alloc.inside_window(combine_delay, finger.delay):
            self.allocator.retire_window()
        else:
            if not self.allocator.merged(self.fingers, index):
                self.hazards.append("finger %d no longer merged at its retirement" % index)
            self.allocator.retire_merged()
        del self.monitor_due[index]
        self.monitor_found.discard(index)
        self.merge_waiting.discard(index)
        for other in self.monitor_due:
            self.monitor_due[other] = number + self.latency.monitor
        self.window_retires.append((number, index))

    def stop_run(self):
        """CTRL.RUN written 0: every finger retired, nothing counted."""
        for finger in self.fingers:
            if finger.state != IDLE and finger.end_in_flight():
                self.hazards.append("finger %d symbol end in flight as RUN falls" % finger.index)
            finger.state = IDLE
            finger.cancel()
        self.monitor_due = {}
        self.monitor_found = set()
        self.merge_waiting = set()

    def adc_break(self):
        if self.combining is not None or self.pushes:
            self.hazards.append("symbol combine in progress at an ADC break")
        if self.room_wait:
            self.hazards.append("symbol waiting for output room at an ADC break")
        if self.engine_events:
            self.hazards.append("engine write pending at an ADC break")
        for finger in self.fingers:
            if finger.state != IDLE and finger.end_in_flight():
                self.hazards.append("finger %d symbol end in flight at an ADC break" % finger.index)
            finger.state = IDLE
            finger.cancel()
        for f in range(self.finger_count):
            self.valid[f] = [False] * 128
        self.engine_events = []
        self.monitor_due = {}
        self.monitor_found = set()
        self.merge_waiting = set()
        self.status |= 1
