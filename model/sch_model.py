#!/usr/bin/env python3
import argparse
import collections
import sys

CYCLE_NS = 1.25
NOMINAL_RATE = 0x14000
PORTS = 8
CLASSES = 8
LANES = 8

OP_END = 0x00
OP_REQUEST = 0x01
OP_RING_WRITE = 0x02
OP_RING_CHECK = 0x03
OP_TIME_STEP = 0x04
OP_TIME_RATE = 0x05
OP_RESET = 0x06
OP_MAC_MODE = 0x07

KIND_GRANT = 0
KIND_REJECT = 1
KIND_OVERRUN = 2
KIND_DROP = 3

DOMAIN_CORE = 0
DOMAIN_PORT = 1
DOMAIN_RING = 2

GATE_SET = 0
GATE_HOLD = 1
GATE_RELEASE = 2
GATE_TOGGLE = 3

# partition registers
PORT_CTRL = 0x000
GRANT_LEAD_NS = 0x001
GUARD_NS = 0x002
FRAGMENT_NS = 0x003
NS_PER_BYTE = 0x004
WIRE_OVERHEAD = 0x005
SHAPER_ENABLE = 0x006
MAX_FRAME_NS = 0x007
CQF_CTRL = 0x008
IDLE_SLOPE = 0x010
SEND_SLOPE = 0x018
CREDIT = 0x020
STATUS = 0x028
DROP_COUNT = 0x029
STATUS_DROP_COUNT = 0x02A
OVERRUN_COUNT = 0x02B
SHORT_INTERVAL_CNT = 0x02C
ADMIN_BASE_LO = 0x030
ADMIN_BASE_HI = 0x031
ADMIN_CYCLE_NS = 0x032
ADMIN_LIST_LEN = 0x033
GATE_DEFAULT = 0x034
CONFIG_CHANGE = 0x035
OPER_BASE_LO = 0x038
OPER_BASE_HI = 0x039
OPER_CYCLE_NS = 0x03A
OPER_LIST_LEN = 0x03B
CHANGE_TIME_LO = 0x03C
CHANGE_TIME_HI = 0x03D
ADMIN_ENTRY = 0x100
OPER_ENTRY = 0x200

# top registers
TIME_LO = 0x000
TIME_HI = 0x001
REJECT_COUNT = 0x002
STREAM = 0x1000

WRITABLE = {
    PORT_CTRL: 0xFF07, GRANT_LEAD_NS: 0xFFFF, GUARD_NS: 0xFFFF, FRAGMENT_NS: 0xFFFF,
    NS_PER_BYTE: 0xFFFF, WIRE_OVERHEAD: 0x3F, SHAPER_ENABLE: 0xFF, MAX_FRAME_NS: 0xFFFF,
    CQF_CTRL: 0x771, ADMIN_BASE_LO: 0xFFFFFFFF, ADMIN_BASE_HI: 0xFFFF,
    ADMIN_CYCLE_NS: 0xFFFFFFFF, ADMIN_LIST_LEN: 0xFF, GATE_DEFAULT: 0xFF,
}
for _k in range(CLASSES):
    WRITABLE[IDLE_SLOPE + _k] = 0x3FFFF
    WRITABLE[SEND_SLOPE + _k] = 0x1FFFF

RESET_VALUES = {
    PORT_CTRL: 0x1, GRANT_LEAD_NS: 40, GUARD_NS: 16, FRAGMENT_NS: 112, NS_PER_BYTE: 0x0CCD,
    WIRE_OVERHEAD: 20, MAX_FRAME_NS: 1240, GATE_DEFAULT: 0xFF,
}

COUNTER_MAX = 0xFFFF
SHORT_INTERVAL_NS = 10
SHORT_HOLD_CYCLES = 8
LEAD_MARGIN_NS = 8
HORIZON_MARGIN_NS = 640
EMPTY_CYCLES = 16
REFILL_CYCLES = 64
STEP_GRANT_GAP = 2
HOLD_TAKEN = 2
STATUS_PIPELINE = 3
MAC_BYTE_NS = 0.8
MAC_OVERHEAD = 20
CREDIT_MIN = -(1 << 31)
CREDIT_MAX = (1 << 31) - 1
FOREVER = 1 << 62


class Timing:
    """Latencies that the specification leaves to the implementation, in core cycles."""

    def __init__(self, **overrides):
        self.sync = 3
        self.status = 16
        self.hold = 16
        self.search = 200
        self.ring_effect = 80
        self.ring_busy = 150
        self.credit_return = 2
        self.drain_margin = 0
        self.head_delay = 0
        self.scan = 100
        self.scan_age = 0
        self.time_skew = 0
        self.request_delay = 0
        self.control_delay = 0
        for name, value in overrides.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(CREDIT_MIN, min(CREDIT_MAX, value))


def cqf_mask(ctrl, phase):
    if not ctrl & 1:
        return 0xFF
    class_a = (ctrl >> 4) & 7
    class_b = (ctrl >> 8) & 7
    closed = (1 << class_a) if phase else (1 << class_b)
    return 0xFF & ~closed


class GateList:
    def __init__(self, base=0, cycle=0, length=0, entries=None):
        self.base = base
        self.cycle = cycle
        self.length = length
        self.entries = list(entries) if entries else [(0, 0, 0)] * 128
        self.offsets = []
        total = 0
        for index in range(length):
            self.offsets.append(total)
            total += self.entries[index][2]

    def copy(self):
        return GateList(self.base, self.cycle, self.length, self.entries)

    def runs(self):
        return self.length > 0 and self.cycle > 0

    def entry_times(self, cycle_start, index):
        start = cycle_start + self.offsets[index]
        cycle_end = cycle_start + self.cycle
        if index == self.length - 1:
            end = cycle_end
        else:
            end = min(cycle_start + self.offsets[index + 1], cycle_end)
        return start, end

    def next_position(self, cycle_start, index):
        index += 1
        if index >= self.length or cycle_start + self.offsets[index] >= cycle_start + self.cycle:
            return cycle_start + self.cycle, 0
        return cycle_start, index

    def covering(self, time):
        cycle_start = self.base + ((time - self.base) // self.cycle) * self.cycle
        index = 0
        while True:
            start, end = self.entry_times(cycle_start, index)
            if end > time:
                return cycle_start, index
            next_start, next_index = self.next_position(cycle_start, index)
            if next_start != cycle_start:
                return next_start, 0
            index = next_index

    def first_cycle_start_after(self, time):
        if self.base > time:
            return self.base
        cycles = (time - self.base) // self.cycle + 1
        return self.base + cycles * self.cycle


class Head:
    __slots__ = ("length", "deadline", "transmit", "charge", "express", "skip")

    def __init__(self, length, deadline, transmit, charge, express, skip):
        self.length = length
        self.deadline = deadline
        self.transmit = transmit
        self.charge = charge
        self.express = express
        self.skip = skip


class Outstanding:
    __slots__ = ("klass", "ingress", "length", "deadline", "transmit", "express", "skip")

    def __init__(self, klass, ingress, head):
        self.klass = klass
        self.ingress = ingress
        self.length = head.length
        self.deadline = head.deadline
        self.transmit = head.transmit
        self.express = head.express
        self.skip = head.skip


class Candidate:
    __slots__ = ("ingress", "start", "passed", "paced")

    def __init__(self, ingress, start, passed, paced):
        self.ingress = ingress
        self.start = start
        self.passed = passed
        self.paced = paced


class Engine:
    def __init__(self):
        self.oper = GateList()
        self.admin = GateList()
        self.admin_low = 0
        self.state = "idle"
        self.cycle_start = 0
        self.index = 0
        self.end = 0
        self.raw_gates = 0xFF
        self.hold = False
        self.phase = 0
        self.hold_until = 0
        self.search_until = 0
        self.step_value = 0
        self.change_time = None
        self.change_passed = False
        self.short_count = 0

    def clear_registers(self):
        # the lists live in the SRAM and survive a core reset, their parameters do not
        admin_entries = self.admin.entries
        oper_entries = self.oper.entries
        self.__init__()
        self.admin = GateList(entries=admin_entries)
        self.oper = GateList(entries=oper_entries)


class Port:
    def __init__(self, number):
        self.number = number
        self.regs = dict(RESET_VALUES)
        self.heads = {}
        self.heads_per_class = [0] * CLASSES
        self.pointer = [0] * CLASSES
        self.credit = [0] * CLASSES
        self.candidates = [None] * CLASSES
        self.proj_p = 0
        self.proj_e = 0
        self.list_express = collections.deque()
        self.list_preempt = collections.deque()
        self.returning = collections.deque()
        self.events = collections.deque()
        self.grant_event = None
        self.last_grant = -10
        self.drop_count = 0
        self.status_drop_count = 0
        self.overrun_count = 0
        self.engine = Engine()
        self.port_down = False
        self.drain = False
        self.drain_lead_until = None
        self.drain_empty_since = None
        self.arrivals = collections.defaultdict(list)
        self.statuses = collections.deque()
        self.reconcile = [0] * CLASSES
        self.void_until = 0
        self.last_head_cycle = [-REFILL_CYCLES - 1] * CLASSES
        self.hold = True
        self.status_busy_until = 0

    def reg(self, address):
        return self.regs.get(address, 0)

    def outstanding(self):
        return len(self.list_express) + len(self.list_preempt) + len(self.returning)


class Mac:
    def __init__(self):
        self.paused = False
        self.honours_hold = False
        self.ppm = 0
        self.express = collections.deque()
        self.preempt = collections.deque()
        self.current = None
        self.hold_seen = collections.deque()

    def empty(self):
        return not self.paused and self.current is None and not self.express and not self.preempt


class Frame:
    __slots__ = ("express", "length", "ready", "remaining")

    def __init__(self, express, length, ready):
        self.express = express
        self.length = length
        self.ready = ready
        self.remaining = float(length + MAC_OVERHEAD)


class Lane:
    def __init__(self):
        self.fifo = collections.deque()
        self.result = None
        self.credits = 0
        self.credit_returns = collections.deque()
        self.waiting = collections.deque()


class Model:
    def __init__(self, ogt_depth=16, timing=None):
        self.ogt_depth = ogt_depth
        self.timing = timing or Timing()
        self.ports = [Port(number) for number in range(PORTS)]
        self.macs = [Mac() for _ in range(PORTS)]
        self.lanes = [Lane() for _ in range(LANES)]
        for lane in self.lanes:
            lane.credits = 4
        self.streams = {}
        self.stream_low = 0
        self.reject_count = 0
        self.time_hi_latch = 0
        self.bank_pointer = [0] * 4
        self.crossbar_pointer = [0] * PORTS
        self.rate = NOMINAL_RATE
        self.next_rate = NOMINAL_RATE
        self.time = 0
        self.bench_time = 0
        self.step_now = False
        self.step_cycle = None
        self.last_step_value = 0
        self.core_reset_until = None
        self.core_ready_at = 0
        self.port_reset_until = [None] * PORTS
        self.port_reset_start = [0] * PORTS
        self.ring_reset_until = None
        self.ring_queue = collections.deque()
        self.ring_busy_until = 0
        self.ring_in_flight = None
        self.failures = []
        self.events = []
        self.cycle = 0

    # time

    def now(self):
        return (self.time >> 16) + self.timing.time_skew

    def bench_now(self):
        return self.bench_time >> 16

    def advance_time(self):
        self.time += self.rate
        self.bench_time += self.rate
        self.rate = self.next_rate

    # bench operations

    def apply_op(self, op):
        cycle, opcode, operand = op
        if opcode == OP_REQUEST:
            lane = operand & 7
            self.lanes[lane].waiting.append(operand)
        elif opcode in (OP_RING_WRITE, OP_RING_CHECK):
            self.ring_queue.append((opcode, operand))
        elif opcode == OP_TIME_STEP:
            value = operand & ((1 << 48) - 1)
            self.time = value << 16
            self.bench_time = value << 16
            self.step_now = True
            self.step_cycle = self.cycle
            self.last_step_value = value
        elif opcode == OP_TIME_RATE:
            self.next_rate = operand & 0xFFFFF
        elif opcode == OP_RESET:
            self.start_reset(operand & 3, (operand >> 2) & 7, (operand >> 5) & 0xFFFF)
        elif opcode == OP_MAC_MODE:
            mac = self.macs[operand & 7]
            mac.paused = bool(operand >> 3 & 1)
            mac.honours_hold = bool(operand >> 4 & 1)
            mac.ppm = to_signed(operand >> 8, 16)

    def drive_requests(self):
        if not self.core_ready():
            return
        for number, lane in enumerate(self.lanes):
            while lane.credit_returns and lane.credit_returns[0] <= self.cycle:
                lane.credit_returns.popleft()
                lane.credits += 1
            if lane.waiting and lane.credits > 0:
                operand = lane.waiting.popleft()
                lane.credits -= 1
                request = {
                    "lane": number,
                    "egress": (operand >> 3) & 7,
                    "stream": (operand >> 6) & 0x3FF,
                    "length": (operand >> 16) & 0x3FFF,
                    "arrival": self.bench_now() & ((1 << 36) - 1),
                    "ready": self.cycle + 1,
                }
                lane.fifo.append(request)

    # resets

    def start_reset(self, domain, port, cycles):
        end = self.cycle + cycles
        if domain == DOMAIN_CORE:
            self.core_reset_until = end
            self.clear_core()
        elif domain == DOMAIN_PORT:
            self.port_reset_until[port] = end
            self.port_reset_start[port] = self.cycle
        elif domain == DOMAIN_RING:
            self.ring_reset_until = end
            self.ring_in_flight = None
            self.ring_busy_until = end

    def clear_core(self):
        for number in range(PORTS):
            engine = self.ports[number].engine
            engine.clear_registers()
            port = Port(number)
            port.engine = engine
            port.drain = True
            port.port_down = self.ports[number].port_down
            self.ports[number] = port
        for lane in self.lanes:
            lane.fifo.clear()
            lane.result = None
            lane.credits = 0
            lane.credit_returns.clear()
        self.reject_count = 0
        self.bank_pointer = [0] * 4
        self.crossbar_pointer = [0] * PORTS
        self.time = 0
        self.step_now = False

    def core_ready(self):
        return self.core_reset_until is None and self.cycle >= self.core_ready_at

    def update_resets(self):
        timing = self.timing
        if self.core_reset_until is not None and self.cycle >= self.core_reset_until + timing.sync:
            self.core_reset_until = None
            self.core_ready_at = self.cycle
            for lane in self.lanes:
                lane.credit_returns.extend(self.cycle + 1 + index for index in range(4))
            for port in self.ports:
                self.begin_drain(port)
        for number, port in enumerate(self.ports):
            until = self.port_reset_until[number]
            if until is None:
                continue
            if not port.port_down and self.cycle >= self.port_reset_start[number] + timing.sync:
                self.take_port_down(port)
            if self.cycle >= until + timing.sync:
                self.port_reset_until[number] = None
                port.port_down = False
                self.begin_drain(port)
        if self.ring_reset_until is not None and self.cycle >= self.ring_reset_until:
            self.ring_reset_until = None

    def take_port_down(self, port):
        port.port_down = True
        port.statuses.clear()
        entries = list(port.list_preempt) + list(port.list_express)
        port.list_express.clear()
        port.list_preempt.clear()
        port.returning.extend(entries)

    def begin_drain(self, port):
        port.drain = True
        port.drain_lead_until = self.now() + port.reg(GRANT_LEAD_NS)
        port.drain_empty_since = None

    # top pipeline

    def lookup(self, request):
        entry = self.streams.get(request["stream"])
        valid = entry is not None and entry["valid"]
        klass = entry["class"] if entry is not None else 0
        reject = not valid or request["length"] > entry["max_frame"]
        budget = entry["budget"] if valid else 0
        deadline = ((request["arrival"] + budget) >> 6) & 0xFFFFFF
        now = (self.time >> 16) & ((1 << 36) - 1)
        unchecked = request["arrival"] < self.last_step_value or request["arrival"] > now
        return {
            "unchecked": unchecked,
            "ingress": request["lane"],
            "egress": request["egress"],
            "class": klass,
            "length": request["length"],
            "deadline": deadline,
            "reject": reject,
        }

    def run_top(self):
        if not self.core_ready():
            return
        cycle = self.cycle

        # crossbar
        for egress in range(PORTS):
            port = self.ports[egress]
            if port.hold:
                continue
            candidates = [
                number for number, lane in enumerate(self.lanes)
                if lane.result is not None and lane.result["ready"] <= cycle and lane.result["egress"] == egress
            ]
            if not candidates:
                continue
            pointer = self.crossbar_pointer[egress]
            chosen = min(candidates, key=lambda number: (number - pointer) % LANES)
            self.crossbar_pointer[egress] = (chosen + 1) % LANES
            lane = self.lanes[chosen]
            port.arrivals[cycle + 2 + self.timing.head_delay].append(lane.result)
            lane.result = None
            lane.fifo.popleft()
            lane.credit_returns.append(cycle + self.timing.credit_return)

        # bank arbitration
        for bank in range(4):
            candidates = []
            for number, lane in enumerate(self.lanes):
                if lane.result is not None:
                    continue
                pending = next((request for request in lane.fifo if not request.get("looked_up")), None)
                if pending is None or pending["ready"] > cycle or pending["stream"] & 3 != bank:
                    continue
                candidates.append(number)
            if not candidates:
                continue
            pointer = self.bank_pointer[bank]
            chosen = min(candidates, key=lambda number: (number - pointer) % LANES)
            self.bank_pointer[bank] = (chosen + 1) % LANES
            lane = self.lanes[chosen]
            request = next(request for request in lane.fifo if not request.get("looked_up"))
            request["looked_up"] = True
            result = self.lookup(request)
            result["ready"] = cycle + 3
            lane.result = result
            if result["reject"]:
                self.reject_count = min(COUNTER_MAX, self.reject_count + 1)

    # partition

    def head_write(self, port, request):
        klass = request["class"]
        ingress = request["ingress"]
        if request["reject"]:
            port.events.append((KIND_REJECT, ingress, klass, 0))
            return
        slot = klass * 8 + ingress
        if slot in port.heads:
            port.drop_count = min(COUNTER_MAX, port.drop_count + 1)
            port.events.append((KIND_DROP, ingress, klass, 0))
            return
        wire = request["length"] + port.reg(WIRE_OVERHEAD)
        transmit = min((wire * port.reg(NS_PER_BYTE)) >> 12, 0xFFFF)
        charge = wire * port.reg(SEND_SLOPE + klass)
        ctrl = port.reg(PORT_CTRL)
        express = bool(ctrl & 2) and bool((ctrl >> 8) >> klass & 1)
        port.heads[slot] = Head(request["length"], request["deadline"], transmit, charge, express, request["unchecked"])
        port.heads_per_class[klass] += 1

    def reconstruct(self, time24):
        now = self.now()
        value = (now & ~0xFFFFFF) | time24
        if value > now:
            value -= 1 << 24
        return value

    def retire(self, port, express, length, time24):
        entries = port.list_express if express else port.list_preempt
        if port.drain or port.port_down or not entries:
            port.status_drop_count = min(COUNTER_MAX, port.status_drop_count + 1)
            return
        entry = entries.popleft()
        port.reconcile[entry.klass] += (entry.length - length) * port.reg(SEND_SLOPE + entry.klass)
        completion = self.reconstruct(time24)
        if entry.skip:
            return
        late = (((completion >> 6) & 0xFFFFFF) - entry.deadline) & 0xFFFFFF
        if 0 < late < (1 << 23):
            port.overrun_count = min(COUNTER_MAX, port.overrun_count + 1)
            port.events.append((KIND_OVERRUN, entry.ingress, entry.klass, 0))
        remaining = sum(item.transmit for item in entries)
        if express:
            port.proj_e = max(port.proj_e, completion + remaining)
        else:
            port.proj_p = max(port.proj_p, completion + remaining)

    def lookahead(self, port, reference, horizon):
        """Gate open at the reference time, next close per class and next express window."""
        engine = port.engine
        closes = [horizon] * CLASSES
        if engine.state == "search" or self.cycle < port.void_until:
            return 0, closes, horizon + 1
        cqf = port.reg(CQF_CTRL)
        phase = engine.phase
        opens = None
        pending = 0
        express_window = None
        found = [None] * CLASSES
        stop = horizon
        first = True
        for start, end, raw, op, index in self.segments(port):
            if not first and index == 0:
                phase = 0
            if op == GATE_TOGGLE and not first:
                phase ^= 1
            first = False
            gates = raw & cqf_mask(cqf, phase)
            if opens is None:
                if end <= reference:
                    continue
                opens = pending = gates
            else:
                if op == GATE_HOLD and express_window is None and start >= reference:
                    express_window = start
                closed = pending & ~gates
                for klass in range(CLASSES):
                    if closed >> klass & 1:
                        found[klass] = start
                pending &= gates
                if not pending and express_window is not None:
                    break

            # A scan reads whole entries, so it stops at the end of the entry that reaches the
            # horizon. Without a list the horizon itself is the stop point.
            if end >= horizon:
                stop = end if end < FOREVER else horizon
                break
        closes = [stop if close is None else close for close in found]
        if express_window is None:
            express_window = stop + 1
        return opens or 0, closes, express_window

    def segments(self, port):
        """Gate states from the engine's current position onward, as (start, end, gates, op)."""
        engine = port.engine
        change = engine.change_time
        default = port.reg(GATE_DEFAULT)
        now = self.now()
        forever = FOREVER
        limit = change if change is not None else forever
        oper = engine.oper
        if engine.state == "run":
            yield (now, min(engine.end, limit), engine.raw_gates, GATE_SET, -1)
            position = engine.end
            cycle_start, index = oper.next_position(engine.cycle_start, engine.index)
        elif engine.state == "wait_base":
            yield (now, min(oper.base, limit), default, GATE_SET, -1)
            position = oper.base
            cycle_start, index = oper.base, 0
        else:
            yield (now, limit, default, GATE_SET, -1)
            position = forever
        while position < limit:
            start, end = oper.entry_times(cycle_start, index)
            gates, op, _interval = oper.entries[index]
            yield (start, min(end, limit), gates, op, index)
            position = end
            cycle_start, index = oper.next_position(cycle_start, index)
        if change is None:
            return
        admin = engine.admin
        if not admin.runs():
            yield (change, forever, default, GATE_SET, -1)
            return
        cycle_start, index = change, 0
        while True:
            start, end = admin.entry_times(cycle_start, index)
            gates, op, _interval = admin.entries[index]
            yield (start, end, gates, op, index)
            cycle_start, index = admin.next_position(cycle_start, index)

    def lead(self, port):
        return port.reg(GRANT_LEAD_NS) + LEAD_MARGIN_NS

    def start_time(self, port, express):
        earliest = self.now() + self.lead(port)
        if express:
            start = max(port.proj_e, earliest)
            if port.proj_p > earliest and not self.hold_output(port):
                start += port.reg(FRAGMENT_NS)
            return start, port.proj_e <= earliest
        return max(port.proj_p, earliest), port.proj_p <= earliest

    def check_candidates(self, port):
        ctrl = port.reg(PORT_CTRL)
        gate_list = bool(ctrl & 4)
        preempts = bool(ctrl & 2)
        view = None
        for klass in range(CLASSES):
            if not port.heads_per_class[klass]:
                port.candidates[klass] = None
                continue
            pointer = port.pointer[klass]
            ingress = next(
                (pointer + offset) % 8 for offset in range(8)
                if klass * 8 + (pointer + offset) % 8 in port.heads
            )
            head = port.heads[klass * 8 + ingress]
            start, paced = self.start_time(port, head.express)
            passed = True
            if gate_list and paced:
                if view is None:
                    reference = self.now() + self.lead(port) - int(self.timing.scan_age * CYCLE_NS)
                    horizon = (reference + port.reg(MAX_FRAME_NS) + port.reg(GUARD_NS) + port.reg(FRAGMENT_NS)
                               + HORIZON_MARGIN_NS)
                    view = self.lookahead(port, reference, horizon)
                opens, closes, express_window = view
                end = start + head.transmit + port.reg(GUARD_NS)
                close = closes[klass]
                passed = bool(opens >> klass & 1) and end <= close
                if not passed and opens >> klass & 1 and preempts and not head.express and close == express_window:
                    passed = start + port.reg(FRAGMENT_NS) + port.reg(GUARD_NS) <= close
            port.candidates[klass] = Candidate(ingress, start, passed, paced)

    def grants_allowed(self, port):
        return (
            port.reg(PORT_CTRL) & 1
            and not port.port_down
            and not port.drain
            and port.outstanding() < self.ogt_depth
            and port.last_grant != self.cycle - 1
            and (self.step_cycle is None or self.cycle - self.step_cycle > STEP_GRANT_GAP)
        )

    def schedule(self, port):
        granted = None
        if self.grants_allowed(port):
            shaped = port.reg(SHAPER_ENABLE)
            for klass in reversed(range(CLASSES)):
                candidate = port.candidates[klass]
                if candidate is None or klass * 8 + candidate.ingress not in port.heads:
                    continue
                if not (candidate.passed and candidate.paced):
                    continue
                if shaped >> klass & 1 and port.credit[klass] < 0:
                    continue
                granted = klass
                break
        if granted is None:
            return None
        candidate = port.candidates[granted]
        slot = granted * 8 + candidate.ingress
        head = port.heads.pop(slot)
        port.heads_per_class[granted] -= 1
        port.pointer[granted] = (candidate.ingress + 1) % 8
        entry = Outstanding(granted, candidate.ingress, head)
        earliest = self.now() + self.lead(port)
        if head.express:
            port.list_express.append(entry)
            if port.proj_p > earliest and not self.hold_output(port):
                port.proj_p += head.transmit
            port.proj_e = candidate.start + head.transmit
        else:
            port.list_preempt.append(entry)
            port.proj_p = candidate.start + head.transmit
        port.last_grant = self.cycle
        port.grant_event = (KIND_GRANT, candidate.ingress, granted, int(head.express), head.length)
        return granted, head.charge

    def gates_at_reference(self, port):
        if not port.reg(PORT_CTRL) & 4:
            return 0xFF
        reference = self.now() + self.lead(port)
        return self.lookahead(port, reference, reference)[0]

    def update_credits(self, port, granted):
        shaped = port.reg(SHAPER_ENABLE)
        for klass in range(CLASSES):
            if port.heads_per_class[klass] > 0 or (granted is not None and granted[0] == klass):
                port.last_head_cycle[klass] = self.cycle
        if not shaped:
            port.credit = [0] * CLASSES
            port.reconcile = [0] * CLASSES
            return
        running = not port.port_down and not port.drain
        opens = self.gates_at_reference(port) if running else 0
        for klass in range(CLASSES):
            if not shaped >> klass & 1:
                port.credit[klass] = 0
                port.reconcile[klass] = 0
                continue

            # A class stays backlogged for REFILL_CYCLES cycles without a head, which covers the queue
            # manager's next request coming through the top, and a positive credit is cleared after them.
            backlogged = self.cycle - port.last_head_cycle[klass] <= REFILL_CYCLES
            value = port.credit[klass]
            if (backlogged or value < 0) and opens >> klass & 1:
                value += port.reg(IDLE_SLOPE + klass)
            if granted is not None and granted[0] == klass:
                value -= granted[1]
            value += port.reconcile[klass]
            port.reconcile[klass] = 0
            if value > 0 and not backlogged:
                value = 0
            port.credit[klass] = saturate(value)

    def apply_entry(self, port, gate_list, cycle_start, index):
        engine = port.engine
        engine.cycle_start = cycle_start
        engine.index = index
        start, engine.end = gate_list.entry_times(cycle_start, index)
        gates, op, interval = gate_list.entries[index]
        engine.raw_gates = gates
        if index == 0:
            engine.phase = 0
        if op == GATE_HOLD:
            engine.hold = True
        elif op == GATE_RELEASE:
            engine.hold = False
        elif op == GATE_TOGGLE:
            engine.phase ^= 1
        if interval < SHORT_INTERVAL_NS:
            engine.short_count = min(COUNTER_MAX, engine.short_count + 1)
        engine.hold_until = self.cycle + SHORT_HOLD_CYCLES
        engine.state = "run"

    def run_engine(self, port):
        engine = port.engine
        now = self.now()
        if self.step_now:
            port.void_until = self.cycle + self.timing.search + self.timing.scan
            engine.change_passed = engine.change_time is not None and now >= engine.change_time
        if self.step_now and engine.oper.runs():
            engine.state = "search"
            engine.search_until = self.cycle + self.timing.search
            engine.step_value = now
            engine.hold = False
            return
        if engine.state == "search":
            if self.cycle < engine.search_until:
                return
            if engine.step_value < engine.oper.base:
                engine.state = "wait_base"
            else:
                # the search walks the cycle from entry 0, with the MAC released and the phase at 0
                cycle_start, index = engine.oper.covering(engine.step_value)
                engine.phase = 0
                for _, op, _ in engine.oper.entries[:index]:
                    engine.hold = op == GATE_HOLD or (engine.hold and op != GATE_RELEASE)
                    engine.phase ^= int(op == GATE_TOGGLE)
                self.apply_entry(port, engine.oper, cycle_start, index)
            return
        if engine.change_time is not None and now >= engine.change_time:
            engine.oper = engine.admin.copy()
            change = engine.change_time
            engine.change_time = None
            engine.hold = False
            if engine.oper.runs() and engine.change_passed:
                # a step carried switch time past the change time, so the new list is searched
                engine.state = "search"
                engine.search_until = self.cycle + self.timing.search
                engine.step_value = now
                port.void_until = self.cycle + self.timing.search + self.timing.scan
            elif engine.oper.runs():
                self.apply_entry(port, engine.oper, change, 0)
            else:
                engine.state = "idle"
            engine.change_passed = False
            return
        if engine.state == "wait_base" and now >= engine.oper.base:
            self.apply_entry(port, engine.oper, engine.oper.base, 0)
        elif engine.state == "run" and now >= engine.end and self.cycle >= engine.hold_until:
            cycle_start, index = engine.oper.next_position(engine.cycle_start, engine.index)
            self.apply_entry(port, engine.oper, cycle_start, index)

    def gate_states(self, port):
        engine = port.engine
        if not port.reg(PORT_CTRL) & 4:
            return 0xFF
        if engine.state == "search":
            return 0
        if engine.state == "run":
            return engine.raw_gates & cqf_mask(port.reg(CQF_CTRL), engine.phase)
        return port.reg(GATE_DEFAULT)

    def hold_output(self, port):
        return bool(port.reg(PORT_CTRL) & 4) and port.engine.hold and port.engine.state == "run"

    def run_port(self, port, previous_now):
        cycle = self.cycle
        now = self.now()

        # step rebase
        if self.step_now:
            for head in port.heads.values():
                head.skip = True
            for entry in list(port.list_express) + list(port.list_preempt):
                entry.skip = True
            port.proj_p = now + max(0, port.proj_p - previous_now)
            port.proj_e = now + max(0, port.proj_e - previous_now)
            if port.drain:
                port.drain_lead_until = now + port.reg(GRANT_LEAD_NS)
        port.proj_p = max(port.proj_p, now)
        port.proj_e = max(port.proj_e, now)

        # heads from the crossbar
        for request in port.arrivals.pop(cycle, ()):
            self.head_write(port, request)

        # charge return after a port reset
        if port.returning:
            entry = port.returning.popleft()
            wire = entry.length + port.reg(WIRE_OVERHEAD)
            port.reconcile[entry.klass] += wire * port.reg(SEND_SLOPE + entry.klass)

        # mac status
        if port.statuses and port.statuses[0][0] <= cycle and not port.hold:
            _, express, length, time24 = port.statuses.popleft()
            port.status_busy_until = cycle + STATUS_PIPELINE
            self.retire(port, express, length, time24)

        # drain wait
        # The last status and mac_status_empty reach the core on separate paths, so the wait
        # also lets the status FIFO run empty before grants resume.
        if port.drain and not port.port_down:
            if now < port.drain_lead_until:
                port.drain_empty_since = None
            elif self.macs[port.number].empty() and not port.statuses:
                if port.drain_empty_since is None:
                    port.drain_empty_since = cycle
                if cycle - port.drain_empty_since + 1 >= EMPTY_CYCLES + self.timing.drain_margin:
                    port.drain = False
            else:
                port.drain_empty_since = None

        # The crossbar is held whenever a status read is refused, both from two taken places (queued
        # events and a status word in the retire pipeline), so that rejects cannot keep the words out.
        in_flight = int(cycle < port.status_busy_until)
        port.hold = len(port.events) + in_flight >= HOLD_TAKEN

        # event lane
        if port.grant_event is not None:
            self.emit(port, port.grant_event)
            port.grant_event = None
        elif port.events:
            self.emit(port, port.events.popleft())

        # loop and shapers
        granted = self.schedule(port)
        self.update_credits(port, granted)

        # gate engine and hold
        self.run_engine(port)
        if self.hold_output(port) and not self.step_now and port.proj_p > now:
            port.proj_p += now - previous_now

        # candidate stage
        if port.heads:
            self.check_candidates(port)
        else:
            port.candidates = [None] * CLASSES

    def emit(self, port, event):
        kind, ingress, klass, express = event[:4]
        word = port.number | kind << 3 | ingress << 5 | klass << 8 | express << 11
        self.events.append((self.cycle, port.number, word))
        if kind == KIND_GRANT:
            mac = self.macs[port.number]
            frame = Frame(bool(express), event[4], self.cycle * CYCLE_NS + port.reg(GRANT_LEAD_NS))
            (mac.express if express else mac.preempt).append(frame)

    # bench mac

    def run_mac(self, number):
        mac = self.macs[number]
        port = self.ports[number]
        hold = self.hold_output(port) and self.port_reset_until[number] is None
        mac.hold_seen.append(hold)
        if len(mac.hold_seen) > self.timing.hold:
            hold_seen = mac.hold_seen.popleft()
        else:
            hold_seen = False
        if mac.paused or (mac.current is None and not mac.express and not mac.preempt):
            return

        # the wire runs in real time, steps and rate changes move only the reported completion
        byte_ns = MAC_BYTE_NS * 1e6 / (1e6 + mac.ppm)
        time = self.cycle * CYCLE_NS
        stop = time + CYCLE_NS
        blocked = mac.honours_hold and hold_seen
        while time < stop - 1e-9:
            current = mac.current
            ready_express = mac.express and mac.express[0].ready <= time + 1e-9
            if current is not None and not current.express and mac.honours_hold and (blocked or ready_express):
                mac.preempt.appendleft(current)
                mac.current = current = None
            if current is None:
                if ready_express:
                    current = mac.express.popleft()
                elif mac.preempt and mac.preempt[0].ready <= time + 1e-9 and not blocked:
                    current = mac.preempt.popleft()
                mac.current = current
            if current is None:
                queues = (mac.express,) if blocked else (mac.express, mac.preempt)
                upcoming = [queue[0].ready for queue in queues if queue]
                upcoming = [ready for ready in upcoming if ready > time]
                if not upcoming or min(upcoming) >= stop:
                    break
                time = min(upcoming)
                continue
            span = min(stop - time, current.remaining * byte_ns)
            if not current.express and mac.honours_hold and mac.express:
                pending = mac.express[0].ready
                if time < pending < time + span:
                    span = pending - time
            current.remaining -= span / byte_ns
            time += span
            if current.remaining <= 1e-6:
                mac.current = None
                completion = self.bench_now() + int(time - self.cycle * CYCLE_NS)
                if self.port_reset_until[number] is None and self.core_reset_until is None:
                    port.statuses.append(
                        (self.cycle + self.timing.status, current.express, current.length, completion & 0xFFFFFF)
                    )

    # register ring

    def run_ring(self):
        if self.ring_reset_until is not None:
            return
        if self.ring_in_flight is not None and self.cycle >= self.ring_in_flight[0]:
            _, opcode, operand = self.ring_in_flight
            self.ring_in_flight = None
            self.ring_access(opcode, operand)
        if self.ring_queue and self.cycle >= self.ring_busy_until:
            opcode, operand = self.ring_queue.popleft()
            self.ring_in_flight = (self.cycle + self.timing.ring_effect, opcode, operand)
            self.ring_busy_until = self.cycle + self.timing.ring_busy

    def ring_access(self, opcode, operand):
        hop = operand & 0xF
        address = (operand >> 4) & 0xFFFF
        data = (operand >> 20) & 0xFFFFFFFF
        if opcode == OP_RING_WRITE:
            self.ring_write(hop, address, data)
            return
        mask = (operand >> 52) & 0xFFFFFFFF
        value = self.ring_read(hop, address)
        if (value ^ data) & mask:
            self.failures.append(
                f"cycle {self.cycle}: ring check hop {hop} address {address:#x} read {value:#010x}, "
                f"expected {data:#010x} mask {mask:#010x}"
            )

    def ring_write(self, hop, address, data):
        if not self.core_ready():
            return
        if hop == 0:
            if address >= STREAM and address < STREAM + 2048:
                stream = (address - STREAM) >> 1
                if address & 1:
                    self.streams[stream] = {
                        "budget": self.stream_low,
                        "max_frame": data & 0x3FFF,
                        "class": (data >> 14) & 7,
                        "valid": bool(data >> 17 & 1),
                    }
                else:
                    self.stream_low = data
            return
        if hop > PORTS:
            return
        port = self.ports[hop - 1]
        engine = port.engine
        if address in (GRANT_LEAD_NS, ADMIN_BASE_LO, ADMIN_BASE_HI, ADMIN_CYCLE_NS, ADMIN_LIST_LEN, GATE_DEFAULT,
                       CQF_CTRL, CONFIG_CHANGE) or ADMIN_ENTRY <= address < ADMIN_ENTRY + 256:
            port.void_until = self.cycle + self.timing.scan
        if address in WRITABLE:
            port.regs[address] = data & WRITABLE[address]
            if address in (ADMIN_BASE_LO, ADMIN_BASE_HI, ADMIN_CYCLE_NS, ADMIN_LIST_LEN):
                self.refresh_admin(port)
        elif address == CONFIG_CHANGE and data & 1:
            self.refresh_admin(port)
            admin = engine.admin
            if admin.runs():
                engine.change_time = admin.first_cycle_start_after(self.now())
            else:
                engine.change_time = max(admin.base, self.now())
        elif ADMIN_ENTRY <= address < ADMIN_ENTRY + 256:
            index = (address - ADMIN_ENTRY) >> 1
            if address & 1:
                low = engine.admin_low
                entries = list(engine.admin.entries)
                entries[index] = ((low >> 24) & 0xFF, data & 3, low & 0xFFFFFF)
                engine.admin.entries = entries
                self.refresh_admin(port)
            else:
                engine.admin_low = data

    def refresh_admin(self, port):
        base = port.reg(ADMIN_BASE_LO) | port.reg(ADMIN_BASE_HI) << 32
        length = min(port.reg(ADMIN_LIST_LEN), 128)
        port.engine.admin = GateList(base, port.reg(ADMIN_CYCLE_NS), length, port.engine.admin.entries)

    def ring_read(self, hop, address):
        if hop == 0:
            if address == TIME_LO:
                self.time_hi_latch = (self.now() >> 32) & 0xFFFF
                return self.now() & 0xFFFFFFFF
            if address == TIME_HI:
                return self.time_hi_latch
            if address == REJECT_COUNT:
                return self.reject_count
            if STREAM <= address < STREAM + 2048:
                entry = self.streams.get((address - STREAM) >> 1)
                if entry is None:
                    return 0
                if address & 1:
                    return entry["max_frame"] | entry["class"] << 14 | int(entry["valid"]) << 17
                return entry["budget"]
            return 0
        if hop > PORTS:
            return 0
        port = self.ports[hop - 1]
        engine = port.engine
        if address in WRITABLE:
            return port.reg(address)
        if CREDIT <= address < CREDIT + CLASSES:
            return port.credit[address - CREDIT] & 0xFFFFFFFF
        if address == STATUS:
            return (
                int(not port.port_down)
                | int(port.drain or port.port_down) << 1
                | int(engine.change_time is not None) << 2
                | int(engine.state == "search") << 4
                | int(self.hold_output(port)) << 5
                | engine.phase << 6
                | self.gate_states(port) << 8
                | min(port.outstanding(), 255) << 16
            )
        counters = {
            DROP_COUNT: port.drop_count,
            STATUS_DROP_COUNT: port.status_drop_count,
            OVERRUN_COUNT: port.overrun_count,
            SHORT_INTERVAL_CNT: engine.short_count,
        }
        if address in counters:
            return counters[address]
        oper = engine.oper
        change = engine.change_time or 0
        fields = {
            OPER_BASE_LO: oper.base & 0xFFFFFFFF,
            OPER_BASE_HI: oper.base >> 32 & 0xFFFF,
            OPER_CYCLE_NS: oper.cycle,
            OPER_LIST_LEN: oper.length,
            CHANGE_TIME_LO: change & 0xFFFFFFFF,
            CHANGE_TIME_HI: change >> 32 & 0xFFFF,
        }
        if address in fields:
            return fields[address]
        for offset, gate_list in ((ADMIN_ENTRY, engine.admin), (OPER_ENTRY, oper)):
            if offset <= address < offset + 256:
                gates, op, interval = gate_list.entries[(address - offset) >> 1]
                return op if address & 1 else gates << 24 | interval
        return 0

    # main loop

    def run(self, ops):
        delays = {OP_REQUEST: self.timing.request_delay, OP_TIME_STEP: self.timing.control_delay,
                  OP_MAC_MODE: self.timing.control_delay}
        ops = [(cycle + delays.get(opcode, 0) if cycle else cycle, opcode, operand) for cycle, opcode, operand in ops]
        ops = sorted(ops, key=lambda op: op[0])
        end_cycle = None
        index = 0
        self.cycle = 0
        while end_cycle is None or self.cycle <= end_cycle:
            previous_now = self.now()
            if self.cycle > 0:
                self.advance_time()
            self.step_now = False
            while index < len(ops) and ops[index][0] <= self.cycle:
                op = ops[index]
                index += 1
                if op[1] == OP_END:
                    end_cycle = op[0] + (op[2] & 0xFFFFFFFF)
                else:
                    self.apply_op(op)
            self.update_resets()
            # the switch-time counter is a core register and restarts from zero until the next step
            if self.core_reset_until is not None or self.cycle < self.core_ready_at:
                self.time = 0
            self.drive_requests()
            self.run_ring()
            self.run_top()
            if self.core_ready():
                for port in self.ports:
                    self.run_port(port, previous_now)
            for number in range(PORTS):
                self.run_mac(number)
            self.cycle += 1
            if end_cycle is None and index >= len(ops):
                raise ValueError("stimulus has no END")
        return self.events

    def expected_words(self):
        return [word for _, _, word in self.events]


def read_stim(path):
    ops = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            ops.append((value >> 96, (value >> 88) & 0xFF, value & ((1 << 88) - 1)))
    return ops


def format_stim(ops):
    return "".join(f"{cycle << 96 | opcode << 88 | operand:032x}\n" for cycle, opcode, operand in ops)


def format_exp(words):
    return "".join(f"{word:08x}\n" for word in words) + "ffffffff\n"


def main():
    parser = argparse.ArgumentParser(description="Pennywort-SCH reference model")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", help="expected-event file to write")
    parser.add_argument("--ogt-depth", type=int, default=16)
    args = parser.parse_args()
    model = Model(ogt_depth=args.ogt_depth)
    model.run(read_stim(args.stim))
    text = format_exp(model.expected_words())
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for failure in model.failures:
        print(failure, file=sys.stderr)
    return 1 if model.failures else 0


if __name__ == "__main__":
    sys.exit(main())
