#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sch_model as sm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# must match OGT_DEPTH of the partition
OGT_DEPTH = 16

RING_SPACING = 216
START_TIME = 1_000_000

# timing variants under which every case must give the same events
VARIANTS = [
    {},
    {"status": 6, "hold": 6, "sync": 2},
    {"status": 40, "hold": 30, "sync": 6},
    {"search": 40},
    {"ring_effect": 140, "ring_busy": 158},
    {"head_delay": 3, "credit_return": 4},
    {"scan_age": 60},
    {"drain_margin": 6},
    {"scan": 200},
    {"time_skew": -8},
    {"request_delay": 48},
    {"control_delay": 48},
]


def transmit_ns(length):
    return ((length + 20) * 0x0CCD) >> 12


def cycles(ns):
    return int(round(ns / sm.CYCLE_NS))


class Case:
    def __init__(self, name, start_time=START_TIME):
        self.name = name
        self.start_time = start_time
        self.ops = [(0, sm.OP_TIME_STEP, start_time)]
        self.ring_free = 16
        self.drops = {}
        self.end_cycle = None

    def time_at(self, cycle):
        anchor, value, rate = 0, self.start_time << 16, sm.NOMINAL_RATE
        for at, opcode, operand in self.sorted_ops():
            if at > cycle:
                break
            if opcode == sm.OP_TIME_STEP:
                anchor, value = at, operand << 16
            elif opcode == sm.OP_TIME_RATE:
                value += (at + 1 - anchor) * rate
                anchor, rate = at + 1, operand
        return (value + (cycle - anchor) * rate) >> 16

    def cycle_at(self, time):
        return cycles(time - self.start_time)

    def request(self, cycle, lane, egress, stream, length):
        operand = lane | egress << 3 | stream << 6 | length << 16
        self.ops.append((cycle, sm.OP_REQUEST, operand))

    def ring(self, opcode, hop, address, data, mask=0, cycle=None):
        at = max(self.ring_free, cycle if cycle is not None else 0)
        operand = hop | address << 4 | (data & 0xFFFFFFFF) << 20 | (mask & 0xFFFFFFFF) << 52
        self.ops.append((at, opcode, operand))
        self.ring_free = at + RING_SPACING
        return at

    def write(self, hop, address, data, cycle=None):
        return self.ring(sm.OP_RING_WRITE, hop, address, data, cycle=cycle)

    def check(self, hop, address, expected, mask=0xFFFFFFFF, cycle=None):
        return self.ring(sm.OP_RING_CHECK, hop, address, expected, mask, cycle)

    def port_write(self, port, address, data, cycle=None):
        return self.write(port + 1, address, data, cycle)

    def port_check(self, port, address, expected, mask=0xFFFFFFFF, cycle=None):
        return self.check(port + 1, address, expected, mask, cycle)

    def stream(self, number, klass, max_frame=1522, budget=1_000_000, valid=True):
        self.write(0, sm.STREAM + 2 * number, budget)
        self.write(0, sm.STREAM + 2 * number + 1, max_frame | klass << 14 | int(valid) << 17)

    def gate_list(self, port, base, cycle_ns, entries, change=True, base_high=True):
        for index, (gates, op, interval) in enumerate(entries):
            self.port_write(port, sm.ADMIN_ENTRY + 2 * index, gates << 24 | interval)
            self.port_write(port, sm.ADMIN_ENTRY + 2 * index + 1, op)
        self.port_write(port, sm.ADMIN_BASE_LO, base & 0xFFFFFFFF)
        if base_high:
            self.port_write(port, sm.ADMIN_BASE_HI, base >> 32)
        else:
            assert base >> 32 == 0
        self.port_write(port, sm.ADMIN_CYCLE_NS, cycle_ns)
        self.port_write(port, sm.ADMIN_LIST_LEN, len(entries))
        if change:
            self.port_write(port, sm.CONFIG_CHANGE, 1)

    def step(self, cycle, value):
        self.ops.append((cycle, sm.OP_TIME_STEP, value))

    def rate(self, cycle, value):
        self.ops.append((cycle, sm.OP_TIME_RATE, value))

    def reset(self, cycle, domain, held, port=0):
        self.ops.append((cycle, sm.OP_RESET, domain | port << 2 | held << 5))

    def mac_mode(self, cycle, port, paused=False, honours_hold=False, ppm=0):
        operand = port | int(paused) << 3 | int(honours_hold) << 4 | (ppm & 0xFFFF) << 8
        self.ops.append((cycle, sm.OP_MAC_MODE, operand))

    def end(self, cycle, extra=2000):
        self.ops.append((cycle, sm.OP_END, extra))
        self.end_cycle = cycle + extra

    def sorted_ops(self):
        order = {sm.OP_END: 1}
        return sorted(self.ops, key=lambda op: (op[0], order.get(op[1], 0)))


def simulate(case, **timing):
    model = sm.Model(ogt_depth=OGT_DEPTH, timing=sm.Timing(**timing))
    model.run(case.sorted_ops())
    return model


def per_port(model):
    return [[word for _, number, word in model.events if number == port] for port in range(sm.PORTS)]


def verify(case, model):
    problems = list(model.failures)
    for port in model.ports:
        expected = case.drops.get(port.number, 0)
        if port.drop_count != expected:
            problems.append(f"port {port.number} dropped {port.drop_count} requests, expected {expected}")
    if case.end_cycle is not None and case.end_cycle > 40000:
        problems.append(f"runs {case.end_cycle} cycles")
    return problems


# scenarios

def standard_streams(case, max_frame=1522, budget=1_000_000):
    for klass in range(8):
        case.stream(klass, klass, max_frame, budget)


def priority():
    case = Case("priority")
    standard_streams(case)
    t0 = case.ring_free + 400

    # all eight lanes on egress 0 behind a busy wire
    case.request(t0, 0, 0, 0, 1522)
    classes = [(lane + offset) % 8 for offset in (0, 2, 5, 7) for lane in range(8)]
    for index, klass in enumerate(classes):
        lane = index % 8
        case.request(t0 + 160, lane, 0, klass, 200)

    # late class 7 frame overtakes the backlog
    backlog_end = t0 + 160 + cycles(10 * transmit_ns(200))
    case.request(backlog_end, 3, 0, 7, 200)

    # round robin within class 3 on egress 1
    case.request(t0, 5, 1, 3, 1522)
    for lane in range(8):
        case.request(t0 + 400, lane, 1, 3, 300)

    # An express class 3 frame behind a preemptable one on egress 3 is checked with one fragment of
    # wait and goes before a preemptable class 7 frame that waits for the wire.
    case.port_write(3, sm.PORT_CTRL, 0x0807)
    express = t0 + 1200
    case.request(express, 0, 3, 0, 1522)
    case.request(express + 200, 1, 3, 7, 200)
    case.request(express + 200, 2, 3, 3, 200)

    # On egress 4 a long fragment must not enter the check of a frame that is not express, and a
    # change to a list whose base has passed waits for the next start of its cycle.
    case.port_write(4, sm.PORT_CTRL, 0x5)
    case.port_write(4, sm.FRAGMENT_NS, 1000)
    case.port_write(4, sm.WIRE_OVERHEAD, 24)
    case.port_check(4, sm.WIRE_OVERHEAD, 24)
    written = case.ring_free + 8 * RING_SPACING
    change = case.time_at(written) + 1000
    case.gate_list(4, change - 8000, 8000, [(0xFF, 0, 2000), (0xDF, 0, 6000)])
    assert case.ring_free - RING_SPACING == written
    case.port_check(4, sm.CHANGE_TIME_LO, change)
    case.request(case.cycle_at(change + 600), 3, 4, 5, 1000)
    case.request(case.cycle_at(change + 1600), 4, 4, 2, 200)

    # class 6 on egress 6 closes for 1 us at the base time, so its frame waits behind a class 2 frame
    case.port_write(6, sm.PORT_CTRL, 0x5)
    closing = case.time_at(case.ring_free + 9 * RING_SPACING) + 1000
    case.gate_list(6, closing, 4000, [(0xBF, 0, 1000), (0xFF, 0, 3000)])
    case.request(case.cycle_at(closing - 600), 5, 6, 6, 1000)
    case.request(case.cycle_at(closing - 400), 6, 6, 2, 200)

    # Two hold entries in a row on egress 1, the second reaching past the horizon. A maximum class 2
    # frame 600 ns before the first may run into it, so it goes ahead of a short class 1 frame.
    case.port_write(1, sm.PORT_CTRL, 0x8007)
    held = case.time_at(case.ring_free + 10 * RING_SPACING) + 500
    case.gate_list(1, held, 2300, [(0x7F, 2, 800), (0x83, 1, 200), (0x83, 1, 1300)], base_high=False)
    case.mac_mode(case.ring_free, 1, honours_hold=True)
    case.request(case.cycle_at(held + 2300 + 200), 2, 1, 2, 1522)
    case.request(case.cycle_at(held + 2300 + 200), 3, 1, 1, 200)
    case.end(max(backlog_end + cycles(30 * transmit_ns(200)),
                 case.cycle_at(max(change + 2600, closing + 2500, held + 2300 + 2600))))
    return case


def shaper():
    case = Case("shaper")
    standard_streams(case)

    # class 6 at 30 percent against an unshaped class 2 backlog on egress 0
    case.port_write(0, sm.SHAPER_ENABLE, 1 << 6)
    case.port_write(0, sm.IDLE_SLOPE + 6, 0x7800)
    case.port_write(0, sm.SEND_SLOPE + 6, 0x10000)

    # classes 5 and 4 at 44 and 18 percent above class 1 on egress 1
    case.port_write(1, sm.SHAPER_ENABLE, 0x30)
    case.port_write(1, sm.IDLE_SLOPE + 5, 0xB000)
    case.port_write(1, sm.SEND_SLOPE + 5, 0x10000)
    case.port_write(1, sm.IDLE_SLOPE + 4, 0x4800)
    case.port_write(1, sm.SEND_SLOPE + 4, 0x10000)

    # class 7 with credit to spare on egress 2, two ingress ports in a row
    case.port_write(2, sm.SHAPER_ENABLE, 1 << 7)
    case.port_write(2, sm.IDLE_SLOPE + 7, 0x10000)
    case.port_write(2, sm.SEND_SLOPE + 7, 0x4000)

    # class 5 at 32 percent on egress 3, open for 2 us of every 8 us
    case.port_write(3, sm.PORT_CTRL, 0x5)
    case.port_write(3, sm.SHAPER_ENABLE, 1 << 5)
    case.port_write(3, sm.IDLE_SLOPE + 5, 0x8000)
    case.port_write(3, sm.SEND_SLOPE + 5, 0x10000)

    # class 4 at 48 percent below an unshaped class 6 on egress 4
    case.port_write(4, sm.SHAPER_ENABLE, 1 << 4)
    case.port_write(4, sm.IDLE_SLOPE + 4, 0xC000)
    case.port_write(4, sm.SEND_SLOPE + 4, 0x10000)
    base = case.time_at(case.ring_free + 9 * RING_SPACING + 400)
    case.gate_list(3, base, 8000, [(0x22, 0, 2000), (0x02, 0, 6000)])
    t0 = case.ring_free + 400

    for lane in range(8):
        case.request(t0, lane, 0, 6, 1000)
        case.request(t0, lane, 0, 2, 1000)
        case.request(t0 + 20, lane, 1, 5, 1000)
        case.request(t0 + 20, lane, 1, 1, 1000)
    for lane in range(4):
        case.request(t0 + 20, lane, 1, 4, 1000)
    case.request(t0, 0, 2, 0, 1522)
    case.request(t0 + 200, 0, 2, 7, 200)
    case.request(t0 + 200, 1, 2, 7, 200)
    case.request(t0 + 200, 2, 2, 3, 200)

    # class 5 sends once, then its credit is held while the gate is closed
    open_3 = base + 8000
    case.request(case.cycle_at(open_3 + 100), 0, 3, 5, 1000)
    case.request(case.cycle_at(open_3 + 1000), 1, 3, 5, 1000)
    case.request(case.cycle_at(open_3 + 8500), 2, 3, 1, 200)

    # class 4 gains credit while class 6 sends three frames
    case.request(t0 + 400, 0, 4, 6, 1522)
    case.request(t0 + 400, 1, 4, 6, 1522)
    case.request(t0 + 400, 2, 4, 6, 1522)
    for lane in range(3, 7):
        case.request(t0 + 500, lane, 4, 4, 1000)

    # class 7 keeps a credit to spare after both grants, class 4 keeps between 1 and 2 kB between
    # frames, class 5 on egress 3 stays between -1 kB and 0 behind its closed gate
    case.port_check(2, sm.CREDIT + 7, 0, 0x80000000, cycle=t0 + 1600)
    case.port_check(4, sm.CREDIT + 4, 0x04000000, 0xFC000000, cycle=t0 + 3700)
    case.port_check(3, sm.CREDIT + 5, 0xFC000000, 0xFC000000, cycle=case.cycle_at(open_3 + 5000))

    # idle shaped classes end at zero
    finish = t0 + 17800
    case.port_check(0, sm.CREDIT + 6, 0, cycle=finish)
    case.port_check(1, sm.CREDIT + 5, 0, cycle=finish)
    case.end(case.ring_free)
    return case


def gates():
    case = Case("gates")
    for klass in (0, 1, 2, 3, 4, 5):
        case.stream(klass, klass)
    case.stream(7, 7)
    case.stream(9, 1, max_frame=1530)

    # Lanes 4, 5 and 6 ask one stream bank in the same cycle, after lane 3 has used it. The bank
    # takes them in lane order, so egress 6 receives lane 5 ahead of lane 6 and grants it first.
    for bank in range(4):
        asked = case.ring_free + 200 + 400 * bank
        case.request(asked - 60, 3, 7, bank, 64)
        case.request(asked, 4, 7, bank, 64)
        for lane in (5, 6):
            case.request(asked, lane, 6, bank, 64)

    setup_end = 19000
    base = case.time_at(setup_end)

    # four long frames against one closing gate on egress 0
    case.port_write(0, sm.PORT_CTRL, 0x5)
    case.gate_list(0, base, 10000, [(0x80, 0, 7000), (0x8F, 0, 3000)])

    # Class 3 toggles every 10 ns beside an always open class 0 on egress 1. A scan of this list
    # reads about 200 entries, so its results are in use for about 500 ns.
    case.port_write(1, sm.PORT_CTRL, 0x5)
    case.gate_list(1, base, 20, [(0x09, 0, 10), (0x01, 0, 10)])

    # class 5 open through three entries that differ in the other classes on egress 2
    case.port_write(2, sm.PORT_CTRL, 0x5)
    case.gate_list(2, base, 4000, [(0x21, 0, 300), (0x22, 0, 300), (0x24, 0, 300), (0x07, 0, 3100)])

    # a gate closing soon after a long idle time on egress 3, with a lead longer than a fragment
    case.port_write(3, sm.PORT_CTRL, 0x5)
    case.port_write(3, sm.GRANT_LEAD_NS, 200)
    case.gate_list(3, base, 4000, [(0x12, 0, 2000), (0x02, 0, 2000)])

    # a 5 ns entry on egress 4
    case.port_write(4, sm.PORT_CTRL, 0x5)
    case.gate_list(4, base, 2000, [(0x01, 0, 1000), (0x02, 0, 5), (0x01, 0, 995)])

    # cyclic queuing on egress 5, class 2 closed in phase 1 and class 3 in phase 0
    case.port_write(5, sm.PORT_CTRL, 0x5)
    case.port_write(5, sm.CQF_CTRL, 0x321)
    case.gate_list(5, base, 4000, [(0xFF, 0, 2000), (0xFF, 3, 2000)])
    assert case.ring_free < setup_end

    # class 5 closed only in entry 0 on egress 6, so a scan that starts in entry 1 finds its close at
    # the start of the next cycle; this list is written while the others start
    case.port_write(6, sm.PORT_CTRL, 0x5)
    case.gate_list(6, base, 1000, [(0xDF, 0, 100), (0xFF, 0, 500), (0xFF, 0, 400)])

    start = setup_end + 800
    for lane in range(4):
        case.request(start, lane, 0, lane, 1522)
    open_0 = case.cycle_at(base + 7000)
    case.request(open_0 + 1200, 4, 0, 7, 200)

    case.request(start, 0, 1, 0, 1522)
    case.request(start + 1200, 1, 1, 0, 1522)
    case.request(start + 2400, 3, 1, 3, 500)

    open_2 = case.cycle_at(base + 4000)
    case.request(open_2 - 400, 4, 2, 5, 800)
    case.request(open_2 - 400, 5, 2, 1, 200)

    close_3 = case.cycle_at(base + 4000 + 2000)
    case.request(close_3 - 240, 6, 3, 4, 1000)
    case.request(close_3 - 120, 7, 3, 9, 1530)

    case.request(start, 7, 4, 0, 200)

    # A class 5 frame that would run past the close at the cycle end waits for the next cycle, so the
    # class 1 frame asked with it goes first.
    wrap = case.cycle_at(base + 6400)
    case.request(wrap, 1, 6, 5, 855)
    case.request(wrap, 2, 6, 1, 200)

    cqf = base + 2 * 4000
    case.request(case.cycle_at(cqf + 500), 0, 5, 3, 200)
    case.request(case.cycle_at(cqf + 1500), 1, 5, 2, 1000)
    case.request(case.cycle_at(cqf + 1600), 2, 5, 1, 200)
    case.request(case.cycle_at(cqf + 4500), 3, 5, 0, 200)
    case.port_check(4, sm.SHORT_INTERVAL_CNT, 3, cycle=case.cycle_at(base + 3 * 2000 + 500))
    case.end(case.cycle_at(base + 4 * 4000), 2800)
    return case


DRIFT_START = 4700


def preempt():
    case = Case("preempt")
    for klass in (0, 1, 2, 3, 6, 7):
        case.stream(klass, klass)
    case.stream(10, 2, budget=2000)
    case.stream(11, 0, max_frame=4000)
    setup_end = 15700
    base = case.time_at(setup_end)

    # express class 7 and a held preemptable remainder on egress 0
    case.port_write(0, sm.PORT_CTRL, 0x8007)
    case.port_write(0, sm.GRANT_LEAD_NS, 200)
    case.gate_list(0, base, 10000, [(0x7F, 2, 3000), (0x80, 1, 3000), (0x7F, 2, 1600), (0xF3, 0, 2400)])
    case.mac_mode(0, 0, honours_hold=True)

    # a port clock 3 percent slow under a long backlog on egress 1
    case.port_write(1, sm.PORT_CTRL, 0x5)
    case.gate_list(1, base, 20000, [(0x03, 0, 18000), (0x01, 0, 2000)])
    case.mac_mode(0, 1, ppm=-30000)

    # plain closes only on egress 2, with the MAC preempting
    case.port_write(2, sm.PORT_CTRL, 0x8007)
    case.gate_list(2, base, 6000, [(0xFF, 0, 4000), (0xFE, 0, 2000)])

    # express classes 6 and 7 on egress 7
    case.port_write(7, sm.PORT_CTRL, 0xC003)

    # two hold entries 400 ns apart on egress 3, with class 0 always open
    case.port_write(3, sm.PORT_CTRL, 0x8007)
    case.gate_list(3, base, 4000, [(0x7F, 0, 2000), (0x81, 1, 200), (0xFF, 2, 200), (0x81, 1, 200),
                                   (0xFF, 2, 1400)])
    case.mac_mode(0, 3, honours_hold=True)
    assert case.ring_free < setup_end

    case.request(case.cycle_at(base + 2300), 0, 0, 10, 1522)
    case.request(case.cycle_at(base + 4000), 2, 0, 2, 1522)
    case.request(case.cycle_at(base + 7000), 3, 0, 1, 200)

    # Three express frames in the hold window, the last ending 150 ns before the window closes.
    # A fragment wait per frame would push it past the close.
    express = 900
    first_express = base + 6000 - 150 - 16 - 3 * transmit_ns(express) - 200 - 8 - 12
    for lane in (1, 4, 5):
        case.request(case.cycle_at(first_express), lane, 0, 7, express)

    # a short class 3 frame that fits between the released remainder and the close at 7600
    case.request(case.cycle_at(base + 4500), 6, 0, 3, 470)

    # A maximum class 2 frame 600 ns before the hold entry on egress 3 may run into it, so it goes
    # ahead of a short class 1 frame asked in the same cycle that would fit before the close.
    case.request(case.cycle_at(base + 1400), 2, 3, 2, 1522)
    case.request(case.cycle_at(base + 1400), 3, 3, 1, 200)

    # The entry that reaches the horizon ends where class 0 closes, with no hold entry in reach.
    # A frame longer than the time left must wait for the next cycle of the list.
    case.request(case.cycle_at(base + 7300), 7, 2, 11, 4000)
    case.request(case.cycle_at(base + 8800), 6, 2, 1, 200)

    first = case.cycle_at(base + DRIFT_START)
    case.request(first, 0, 1, 1, 1000)
    for lane in range(1, 8):
        case.request(first + 160, lane, 1, 1, 1000)
    second = case.cycle_at(base + DRIFT_START + 6100)
    for lane in range(8):
        case.request(second, lane, 1, 1, 1000)
    case.request(case.cycle_at(base + 15000), 4, 1, 0, 200)

    # The MAC of egress 7 is paused for 4 us under an express backlog, so its wire falls behind the
    # grants. The status of the first frame sent afterwards moves the express projection that far
    # later, and a class 7 frame that arrives meanwhile goes ahead of the rest of the class 6 backlog.
    express_start = case.cycle_at(base + 1000)
    case.request(express_start, 0, 7, 6, 1522)
    for lane in range(1, 8):
        case.request(express_start + 160, lane, 7, 6, 1522)
    case.mac_mode(express_start + 200, 7, paused=True)
    case.mac_mode(express_start + 200 + cycles(4000), 7)
    case.request(express_start + 200 + cycles(7000), 0, 7, 7, 200)

    # Class 1 on egress 6 is open for at most 320 ns, across the end of each list cycle, so its frame of
    # 420 ns is never granted. A scan that lost the word of the closed entry would find the class open
    # up to the end of the cycle.
    case.port_write(6, sm.PORT_CTRL, 0x5, cycle=setup_end)
    loop_base = case.time_at(case.ring_free + 10 * RING_SPACING) + 500
    case.gate_list(6, loop_base, 620, [(0xFF, 0, 300), (0xFD, 0, 300), (0xFF, 0, 20)], base_high=False)
    case.request(case.cycle_at(loop_base + 600), 3, 6, 1, 505)

    # Class 6 stays open through entries of 300 ns on egress 4, so it closes beyond the horizon and a
    # frame that outlasts two entries is granted.
    case.port_write(4, sm.PORT_CTRL, 0x5)
    short_base = case.time_at(case.ring_free + 12 * RING_SPACING) + 500
    case.gate_list(4, short_base, 1200, [(0x4F, 0, 300), (0x5F, 0, 300), (0x6F, 0, 300), (0xC0, 0, 300)],
                   base_high=False)
    case.request(case.cycle_at(short_base + 1000), 1, 4, 6, 1000)
    case.request(case.cycle_at(short_base + 3000), 2, 4, 6, 1000)

    # Egress 5 runs a list of 10 ns entries with an 8 us horizon, so that a scan takes about 1,000
    # cycles. Cyclic queuing is switched on while the wire is busy and closes class 2, and the scan
    # that was running then must not publish class 2 as open. Class 1 goes first, and class 2 follows
    # once cyclic queuing is off again.
    case.port_write(5, sm.PORT_CTRL, 0x5)
    case.port_write(5, sm.MAX_FRAME_NS, 8000)
    case.gate_list(5, case.time_at(case.ring_free + 8 * RING_SPACING), 20, [(0xFF, 0, 10), (0xFF, 0, 10)],
                   base_high=False)
    busy_5 = case.ring_free + 2000
    free_5 = busy_5 + cycles(transmit_ns(1522))
    case.request(busy_5, 3, 5, 0, 1522)
    case.request(busy_5 + 200, 4, 5, 2, 200)
    case.request(busy_5 + 200, 5, 5, 1, 200)
    case.port_write(5, sm.CQF_CTRL, 0x251, cycle=free_5 - 450)
    case.port_write(5, sm.CQF_CTRL, 0x0, cycle=free_5 + 1500)

    case.port_check(0, sm.OVERRUN_COUNT, 1, cycle=case.cycle_at(base + 9000))
    case.end(case.cycle_at(base + 22000))
    return case


def timestep():
    case = Case("timestep", start_time=2_000_000_000)
    for klass in (0, 1, 2, 4):
        case.stream(klass, klass)
    case.stream(5, 0, budget=5000)
    case.stream(6, 0, budget=200)
    setup_end = 8100
    base = case.time_at(setup_end)
    second = 1_000_000_000
    jump = 241_591 * 10000 + 1700
    start = setup_end + 1600
    forward = start + 1200
    backward = forward + 7440

    # class 1 open in the first half of a 10 us cycle, class 2 in the second
    case.port_write(0, sm.PORT_CTRL, 0x5)
    case.gate_list(0, base, 10000, [(0x03, 0, 5000), (0x05, 3, 5000)])

    # Only class 4 in the list and only class 0 before its base time. The forward step carries switch
    # time past the pending change, so the new list is searched, and the backward step lands in an
    # earlier entry, where the search must neither keep its last candidate nor count on from it.
    landed = forward + 12
    list_base = base + 4000 + (case.time_at(landed) + jump - base - 4000 - 5300) % 8000
    case.port_write(2, sm.PORT_CTRL, 0x5)
    case.port_write(2, sm.GATE_DEFAULT, 0x01)
    case.gate_list(2, list_base, 8000, [(0x30, 1, 3000), (0x50, 3, 2000), (0x90, 2, 3000)], base_high=False)

    # gate list on with no list ever loaded, so GATE_DEFAULT holds
    case.port_write(5, sm.PORT_CTRL, 0x5)
    assert case.ring_free < setup_end

    # Switch time is far beyond 2^26 ns, so a scan that took the stale end of an entry of a list
    # that does not run would never see the default gates open.
    case.request(start, 0, 0, 1, 500)
    case.request(start + 200, 1, 0, 2, 500)
    case.request(start, 2, 2, 4, 200)
    case.request(start + 200, 3, 2, 0, 200)
    case.request(start, 2, 4, 0, 200)
    case.request(start, 4, 5, 1, 500)

    # Step forward by 2^31 + 2^28 ns and a little. A projection left behind would look 1.9 s ahead
    # in 32-bit time, and a deadline from before the step would look 0.27 s late.
    case.request(forward - 400, 5, 3, 5, 1000)
    case.request(forward - 300, 6, 3, 5, 1000)
    case.step(forward, case.time_at(forward) + jump)
    case.request(forward + 800, 0, 0, 1, 500)
    case.request(forward + 800, 2, 4, 0, 200)
    case.request(forward + 1200, 7, 3, 6, 200)
    case.request(forward + 800, 5, 5, 2, 500)

    # STATUS fields that a search sets: step search, hold, phase and gate states
    status_mask = 0xFF71
    at = case.port_check(2, sm.STATUS, 0x9041, mask=status_mask, cycle=forward + 300)
    assert (case.time_at(at) - list_base) % 8000 < 7900

    # a higher class behind the first request after the step on the idle port
    case.request(forward + 2400, 1, 4, 2, 200)

    # backward by a second under a backlog on egress 1
    backlog = forward + 3600
    case.request(backlog, 0, 1, 0, 1000)
    for lane in range(1, 8):
        case.request(backlog + 160, lane, 1, 0, 1000)

    # The backward step lands in the second entry of egress 3, which ends past the cycle end. The
    # third entry lies beyond the cycle and is never applied, so the MAC stays released. The lists
    # written here have their base before the time that the backward step goes to, so they start at
    # the next start of their cycle and keep running after the step.
    landed = backward + 12
    stepped = case.time_at(backward) - second - 5500
    base_3 = stepped - 700 - 1010
    case.port_write(3, sm.PORT_CTRL, 0x5)
    case.gate_list(3, base_3, 1010, [(0xFF, 0, 500), (0xFF, 0, 520), (0xFF, 1, 200)], base_high=False)
    assert case.time_at(case.ring_free) + 1010 < case.time_at(backward) - 500

    # Hold in the first entry and release in the second on egress 7 and 6. The backward step lands in
    # the second entry, so a search that kept the hold of the entry it left would show it.
    switch_base = case.time_at(backward) - 500
    for port in (7, 6):
        case.port_write(port, sm.PORT_CTRL, 0x5)
        case.gate_list(port, switch_base - 125_002 * 8000, 8000, [(0xF0, 1, 2000), (0x0F, 2, 6000)],
                       base_high=False)
    assert case.time_at(case.ring_free - RING_SPACING) + 300 < switch_base

    # Class 1 waits because it no longer fits before its close, class 2 because it is closed. The
    # step goes back into the class 2 half, where class 1 must stay closed after the search.
    case.request(backward - 440, 1, 0, 2, 500)
    case.request(backward - 160, 3, 0, 1, 1000)
    case.step(backward, stepped)
    case.request(backward + 400, 3, 2, 4, 200)
    case.request(backward + 800, 4, 2, 0, 200)
    case.request(backward + 400, 6, 5, 4, 200)

    checks = [(2, list_base, 8000, 0, 3000, 0x3021), (7, switch_base, 8000, 2000, 8000, 0x0F01),
              (6, switch_base, 8000, 2000, 8000, 0x0F01)]
    for port, list_start, length, entry_start, entry_end, expected in checks:
        at = case.port_check(port, sm.STATUS, expected, mask=status_mask, cycle=max(case.ring_free, backward + 300))
        position = (case.time_at(at) - list_start) % length
        assert entry_start + 100 < (case.time_at(landed) - list_start) % length < position < entry_end - 100
    case.port_check(5, sm.STATUS, 0xFF01, mask=0xFF01)
    at = case.port_check(3, sm.STATUS, 0xFF01, mask=status_mask)
    assert (case.time_at(at) - base_3) % 1010 < (case.time_at(landed) - base_3) % 1010
    second_entry = landed + cycles(3800 - (case.time_at(landed) - list_base) % 8000)
    at = case.port_check(2, sm.STATUS, 0x5061, mask=status_mask, cycle=second_entry)
    assert 3100 < (case.time_at(at) - list_base) % 8000 < 4900

    # five percent fast, class 1 and class 2 alternate with the list
    fast = backward + 2400
    case.rate(fast, 0x15000)
    for index, (lane, klass) in enumerate(((5, 1), (6, 2), (5, 1))):
        case.request(fast + 400 + index * 4000, lane, 0, klass, 300)
    case.end(fast + 9600)
    return case


def listchange():
    case = Case("listchange")
    for klass in (0, 1, 2, 3, 4, 5):
        case.stream(klass, klass)
    setup_end = 12600
    base = case.time_at(setup_end)

    # class 5 always open until a change that closes it for 3 us
    case.port_write(0, sm.PORT_CTRL, 0x5)
    case.gate_list(0, base, 10000, [(0xFF, 0, 10000)])

    # two changes, the second moving only the base time
    case.port_write(1, sm.PORT_CTRL, 0x5)
    case.gate_list(1, base, 8000, [(0x0F, 0, 4000), (0xF0, 0, 4000)])

    # a second request before the change time replaces the first
    case.port_write(2, sm.PORT_CTRL, 0x5)
    case.port_write(2, sm.GATE_DEFAULT, 0x01)

    # An open list of 10 ns entries with an 8 us horizon on egress 3, so that a scan reads about
    # 900 entries and runs for about 1,000 cycles.
    case.port_write(3, sm.PORT_CTRL, 0x5)
    case.port_write(3, sm.MAX_FRAME_NS, 8000)
    case.gate_list(3, base, 20, [(0xFF, 0, 10), (0xFF, 0, 10)])
    assert case.ring_free < setup_end

    change_0 = base + 17000
    case.gate_list(0, change_0, 10000, [(0xDF, 0, 3000), (0xFF, 0, 7000)])
    change_1 = base + 8000
    case.gate_list(1, change_1, 8000, [(0x33, 0, 2000), (0xCC, 0, 6000)])
    first_2 = base + 6000
    second_2 = base + 12000
    case.gate_list(2, first_2, 4000, [(0x02, 0, 4000)])
    case.port_write(2, sm.ADMIN_BASE_LO, second_2 & 0xFFFFFFFF)
    case.port_write(2, sm.CONFIG_CHANGE, 1)
    case.port_check(2, sm.CHANGE_TIME_LO, second_2 & 0xFFFFFFFF)
    case.port_check(0, sm.STATUS, 1 << 2, mask=1 << 2)
    case.port_check(0, sm.CHANGE_TIME_LO, change_0 & 0xFFFFFFFF)
    assert case.ring_free < case.cycle_at(first_2)

    # The change for egress 3 is requested while the wire is busy and both heads wait, a few
    # hundred cycles into a scan. Class 5 would run into the new list's closed window.
    busy = case.ring_free + 8 * RING_SPACING + 2500
    paced = busy + cycles(transmit_ns(1522))
    change_3 = case.time_at(paced) + 450
    case.gate_list(3, change_3, 100000, [(0xDF, 0, 2000), (0xFF, 0, 98000)], change=False)
    case.request(busy, 6, 3, 0, 1522)
    case.request(busy + 200, 7, 3, 5, 1000)
    case.request(busy + 200, 5, 3, 2, 200)
    case.port_write(3, sm.CONFIG_CHANGE, 1, cycle=paced - 400)

    case.request(case.cycle_at(first_2 + 500), 0, 2, 1, 200)
    case.request(case.cycle_at(first_2 + 700), 1, 2, 0, 200)

    readback = case.cycle_at(change_1 + 1000)
    for index, (low, high) in enumerate(((0x33000000 | 2000, 0), (0xCC000000 | 6000, 0))):
        case.port_check(1, sm.OPER_ENTRY + 2 * index, low, cycle=readback)
        case.port_check(1, sm.ADMIN_ENTRY + 2 * index, low)
        case.port_check(1, sm.ADMIN_ENTRY + 2 * index + 1, high)
    change_1b = base + 16000
    case.port_write(1, sm.ADMIN_BASE_LO, change_1b & 0xFFFFFFFF)
    case.port_write(1, sm.CONFIG_CHANGE, 1)
    case.request(case.cycle_at(change_1b + 500), 2, 1, 4, 200)
    case.request(case.cycle_at(change_1b + 700), 3, 1, 2, 200)
    case.port_check(1, sm.OPER_ENTRY, 0x33000000 | 2000, cycle=case.cycle_at(change_1b + 3000))
    case.port_check(1, sm.OPER_BASE_LO, change_1b & 0xFFFFFFFF)

    case.request(case.cycle_at(change_0 - 700), 4, 0, 5, 1000)
    case.request(case.cycle_at(change_0 - 550), 5, 0, 3, 200)
    case.end(max(case.ring_free, case.cycle_at(change_0 + 3200)))
    return case


def reject():
    case = Case("reject")
    case.stream(1, 1)
    case.stream(20, 3, max_frame=500, budget=200)
    case.stream(21, 5, max_frame=500)
    case.stream(98, 6, valid=False)
    case.stream(4, 4, max_frame=100)
    case.stream(2, 2, budget=200)
    case.stream(0, 0)
    case.stream(22, 7, budget=200)
    case.stream(24, 6)
    t0 = case.ring_free + 400
    frame = cycles(transmit_ns(1000))

    # class 1 backlog on egress 5, three rejects in one cycle in the middle of a frame
    case.request(t0, 0, 5, 1, 1000)
    for lane in range(1, 4):
        case.request(t0 + 160, lane, 5, 1, 1000)
    middle = t0 + frame + frame // 2
    case.request(middle, 4, 5, 20, 800)
    case.request(middle, 6, 5, 21, 800)
    case.request(middle, 7, 5, 98, 64)

    # a second request for a queued slot
    case.request(middle + 200, 2, 5, 1, 1000)
    case.drops[5] = 1

    # four rejects from one lane back to back on egress 6
    burst = middle + 2 * frame
    for length in (200, 300, 400, 500):
        case.request(burst, 5, 6, 4, length)

    # A frame that outlives its residence budget on egress 7, then ten frames held by its paused MAC.
    # The ninth overruns and the tenth does not, so the table must keep them apart.
    case.request(t0, 3, 7, 2, 1000)
    case.mac_mode(t0 + 1000, 7, paused=True)
    for lane in range(8):
        case.request(t0 + 1100, lane, 7, 0, 64)
    case.request(t0 + 1700, 1, 7, 2, 64)
    case.request(t0 + 1800, 2, 7, 1, 64)

    # class 3 overruns on egress 1 and 5
    case.request(t0 + 400, 1, 1, 20, 400)
    case.request(t0 + 1300, 5, 5, 20, 400)

    # a class 4 frame granted on egress 6 between the rejects
    case.request(burst + 200, 1, 6, 4, 64)

    # Classes 0, 3 and 4 on egress 0 are shaped with no idle slope, so each credit holds exactly the
    # charge of its one frame. The MAC is paused until the credits have been read once, so the
    # charge is seen before the status reconciles it. The frames have an odd length, a wire length
    # with bit 3 set and one with bit 10 clear.
    case.port_write(0, sm.SHAPER_ENABLE, 0x19, cycle=t0)
    for klass in (0, 3, 4):
        case.port_write(0, sm.SEND_SLOPE + klass, 0x10000)
    case.mac_mode(t0, 0, paused=True)
    shaped = case.ring_free + 200
    lengths = {3: 201, 4: 100, 0: 300}
    case.request(shaped, 2, 0, 20, lengths[3])
    case.request(shaped, 2, 0, 4, lengths[4])
    case.request(shaped, 6, 0, 0, lengths[0])
    charged = {klass: -(length + 20) << 16 & 0xFFFFFFFF for klass, length in lengths.items()}

    # Egress 4 is disabled while a shaped class 6 frame waits and gains credit. Once the port is
    # enabled again the frame is granted, and the credit left over is cleared when the class is empty.
    case.port_write(4, sm.SHAPER_ENABLE, 1 << 6)
    case.port_write(4, sm.IDLE_SLOPE + 6, 0x18000)
    case.port_write(4, sm.SEND_SLOPE + 6, 0x10000)
    disabled = case.port_write(4, sm.PORT_CTRL, 0x0)
    case.port_check(4, sm.PORT_CTRL, 0x0)
    case.request(disabled + 400, 3, 4, 24, 200)
    enabled = case.port_write(4, sm.PORT_CTRL, 0x1, cycle=disabled + 700)

    # a class 7 frame from ingress 2 that waits in the head table and overruns on egress 5
    late = t0 + 4000
    case.request(late, 2, 5, 22, 400)

    case.port_check(5, sm.DROP_COUNT, 1, cycle=max(burst + 400, shaped + 400, enabled + 216))
    case.port_check(6, sm.OVERRUN_COUNT, 0)
    case.port_check(7, sm.OVERRUN_COUNT, 1)
    case.port_check(1, sm.OVERRUN_COUNT, 1)
    case.port_check(7, sm.STATUS, 10 << 16, mask=0xFF0000)
    case.mac_mode(case.ring_free, 7)
    case.check(0, sm.REJECT_COUNT, 7)
    for klass in (0, 3, 4):
        case.port_check(0, sm.CREDIT + klass, charged[klass])
    case.mac_mode(case.ring_free, 0)
    for klass in (0, 3, 4):
        case.port_check(0, sm.CREDIT + klass, charged[klass], cycle=case.ring_free + 400)
    case.port_check(4, sm.CREDIT + 6, 0)
    case.port_check(0, sm.CREDIT + 7, 0)
    case.port_check(5, sm.OVERRUN_COUNT, 2)
    case.end(case.ring_free)
    return case


def port_reset():
    case = Case("port_reset")
    for klass in (0, 2, 4, 6):
        case.stream(klass, klass)
    case.stream(12, 6, budget=1000)
    case.port_write(3, sm.SHAPER_ENABLE, 1 << 2)
    case.port_write(3, sm.IDLE_SLOPE + 2, 0x10000)
    case.port_write(3, sm.SEND_SLOPE + 2, 0x10000)
    t0 = case.ring_free + 400

    # Class 4 on egress 7: a 230-byte frame from ingress 0 behind a maximum frame of the same slot
    # misses its close by 108 ns, so a class 6 frame that arrives after the close goes first when
    # the gate opens again.
    case.port_write(7, sm.PORT_CTRL, 0x5)
    list_7 = case.time_at(case.ring_free + 9 * RING_SPACING) + 500
    case.gate_list(7, list_7, 4000, [(0x54, 0, 2000), (0x00, 0, 2000)], base_high=False)
    close_7 = list_7 + 2000
    behind = case.cycle_at(close_7 - 108 - transmit_ns(1522) - 48) - 11
    case.request(behind, 0, 7, 4, 1522)
    case.request(behind + 100, 0, 7, 4, 230)
    case.request(case.cycle_at(close_7 + 300), 2, 7, 6, 64)

    # class 2 backlog on egress 3, class 0 backlog on egress 4 alongside
    case.request(t0, 0, 3, 2, 1000)
    for lane in range(1, 8):
        case.request(t0 + 160, lane, 3, 2, 1000)
    case.request(t0, 0, 4, 0, 1000)
    for lane in range(1, 8):
        case.request(t0 + 160, lane, 4, 0, 1000)

    # paused mac on egress 2 holding three frames
    case.mac_mode(t0 - 100, 2, paused=True)
    case.request(t0, 1, 2, 4, 64)
    case.request(t0 + 200, 2, 2, 4, 64)
    case.request(t0 + 400, 3, 2, 4, 64)

    reset = t0 + 2150
    held = 80
    # The first frame after the reset overruns its budget, but the old frame still in the MAC
    # completes before that deadline. A status of the old frame taken after the drain wait would
    # retire the new entry and hide the overrun.
    case.reset(reset, sm.DOMAIN_PORT, held, port=3)
    case.request(reset + held + 1, 5, 3, 12, 1000)
    case.port_check(3, sm.CREDIT + 2, 0, mask=0x80000000, cycle=reset + held + 100)

    case.reset(reset, sm.DOMAIN_PORT, held, port=2)
    case.request(reset + held + 1, 4, 2, 0, 64)
    case.mac_mode(reset + 2400, 2)

    finish = reset + 2400 + 2000
    case.port_check(2, sm.STATUS_DROP_COUNT, 3, cycle=finish)
    case.port_check(3, sm.STATUS_DROP_COUNT, 1)
    case.port_check(4, sm.STATUS_DROP_COUNT, 0)
    case.end(case.ring_free)
    return case


def core_reset():
    case = Case("core_reset")
    for klass in range(8):
        case.stream(klass, klass)
    case.stream(13, 5, budget=600)
    case.port_write(2, sm.IDLE_SLOPE + 3, 0x1234)
    t0 = case.ring_free + 400

    # a short frame on egress 2 has been reported before the reset, and the port must come up again
    case.request(t0 - 350, 5, 2, 2, 64)

    # a long frame has just started on egress 0, class 3 backlog on egress 1
    case.request(t0, 0, 0, 0, 1522)
    case.request(t0, 0, 1, 3, 1000)
    for lane in range(1, 4):
        case.request(t0 + 40, lane, 1, 3, 1000)

    reset = t0 + 100
    held = 20
    case.reset(reset, sm.DOMAIN_CORE, held)
    after = reset + held + 1
    case.step(after + 8, case.time_at(after + 8))

    # every slot of egress 0 requested from the first cycle after the reset
    case.request(after, 1, 0, 2, 64)
    for klass in range(8):
        for lane in range(8):
            if (klass, lane) != (2, 1):
                case.request(after, lane, 0, klass, 64)
    # overruns only if the old frame's status is dropped in the drain wait
    case.request(after + 400, 4, 1, 13, 1000)

    case.port_check(2, sm.IDLE_SLOPE + 3, 0, cycle=after + 200)
    case.check(0, sm.STREAM + 2 * 5 + 1, 1522 | 5 << 14 | 1 << 17)
    case.port_check(0, sm.STATUS_DROP_COUNT, 1, cycle=after + 5000)
    case.port_check(1, sm.STATUS_DROP_COUNT, 1)
    case.request(after + 600, 6, 2, 2, 64)
    case.end(case.ring_free + 1000)
    return case


def ring_reset():
    case = Case("ring_reset")
    case.stream(1, 1)
    case.stream(6, 6)
    case.port_write(1, sm.GUARD_NS, 24)
    running = case.time_at(case.ring_free + 8 * RING_SPACING)
    case.gate_list(2, running, 4000, [(0x0F, 0, 4000)])
    t0 = case.ring_free + 400

    case.request(t0, 0, 0, 1, 1000)
    for lane in range(1, 8):
        case.request(t0 + 160, lane, 0, 1, 1000)

    # a write that reaches a partition while its core domain is in reset is never performed
    core = t0 + 2300
    held = 400
    case.reset(core, sm.DOMAIN_CORE, held)
    case.port_write(1, sm.GUARD_NS, 48, cycle=core + 100)
    case.request(core + held + 1, 0, 0, 6, 200)
    case.port_check(1, sm.GUARD_NS, 16, cycle=core + held + 200)

    # the list of egress 2 ended with the core reset, so its gates show GATE_DEFAULT again
    case.port_write(2, sm.PORT_CTRL, 0x5)
    case.port_check(2, sm.STATUS, 0xFF00, mask=0xFF00)
    case.stream(99, 6, valid=False)

    # Rejects on every lane but 0 keep stream bank 3 busy for about 560 cycles, so the write to
    # stream 99 is still waiting for the bank when the ring is reset. The read of another bank
    # after the reset must not take that write's late acknowledge.
    burst = case.ring_free + 200
    for lane in range(1, 8):
        for _ in range(80):
            case.request(burst, lane, lane, 99, 64)
    case.write(0, sm.STREAM + 2 * 99 + 1, 1522 | 6 << 14, cycle=burst + 60)
    reset = burst + 250
    held = 80
    case.reset(reset, sm.DOMAIN_RING, held)
    case.ring_free = reset + held + 1
    case.check(0, sm.STREAM + 3, 1522 | 1 << 14 | 1 << 17)
    case.check(0, sm.REJECT_COUNT, 560, cycle=burst + 1200)
    case.end(case.ring_free)
    return case


def table():
    case = Case("table")
    for klass in (0, 1, 2, 3, 4, 5, 7):
        case.stream(klass, klass)
    case.stream(100, 2, max_frame=9000, budget=123456)
    case.stream(30, 6, valid=False)

    # register read-back on egress 1 and at the top
    registers = [
        (sm.PORT_CTRL, 0xFFFFFFFF, 0xFF07),
        (sm.GRANT_LEAD_NS, 0x12345, 0x2345),
        (sm.WIRE_OVERHEAD, 0xFF, 0x3F),
        (sm.IDLE_SLOPE + 3, 0xFFFFFFFF, 0x3FFFF),
        (sm.SEND_SLOPE + 3, 0xFFFFFFFF, 0x1FFFF),
        (sm.CQF_CTRL, 0xFFFF, 0x771),
        (sm.ADMIN_CYCLE_NS, 0x87654321, 0x87654321),
        (sm.ADMIN_LIST_LEN, 0x150, 0x50),
        (0x0FF, 0x5A5A5A5A, 0),
        (sm.DROP_COUNT, 7, 0),
    ]
    for address, written, _ in registers:
        case.port_write(1, address, written)
    case.port_write(1, sm.ADMIN_ENTRY + 10, 0xA5000123)
    case.port_write(1, sm.ADMIN_ENTRY + 11, 3)
    for address, _, expected in registers:
        case.port_check(1, address, expected)
    case.port_check(1, sm.ADMIN_ENTRY + 10, 0xA5000123)
    case.port_check(1, sm.ADMIN_ENTRY + 11, 3)
    for address, expected in ((sm.PORT_CTRL, 1), (sm.NS_PER_BYTE, 0x0CCD), (sm.MAX_FRAME_NS, 1240),
                              (sm.GATE_DEFAULT, 0xFF), (sm.FRAGMENT_NS, 112)):
        case.port_check(2, address, expected)
    case.check(0, sm.STREAM + 200, 123456)
    case.check(0, sm.STREAM + 201, 9000 | 2 << 14 | 1 << 17)

    # a paused mac lets the outstanding-grant table fill on egress 0, once the drain wait of the
    # power-on reset has ended
    case.mac_mode(400, 0, paused=True)
    t0 = case.ring_free + 400
    case.request(t0, 7, 0, 5, 1522)
    for klass in range(5):
        for lane in range(8):
            case.request(t0 + 200, lane, 0, klass, 64)
    full = t0 + 200 + cycles(transmit_ns(1522) + 40 * transmit_ns(64)) + 400
    case.port_check(0, sm.STATUS, OGT_DEPTH << 16, mask=0xFF0000, cycle=full)

    # a second request for a waiting head, and a reject that carries its invalid stream's class
    case.request(full + 100, 2, 0, 0, 64)
    case.drops[0] = 1
    case.request(full + 100, 5, 2, 30, 64)
    case.request(full + 200, 3, 0, 7, 64)
    case.mac_mode(full + 600, 0)
    case.port_check(0, sm.STATUS, 0, mask=0xFF0000, cycle=full + 600 + cycles(transmit_ns(1522) + 42 * transmit_ns(64)) + 800)
    case.port_check(0, sm.STATUS_DROP_COUNT, 0)
    case.port_check(0, sm.DROP_COUNT, 1)
    case.end(case.ring_free)
    return case


SCENARIOS = [priority, shaper, gates, preempt, timestep, listchange, reject, port_reset, core_reset, ring_reset,
             table]


def write_case(case, words):
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, case.name + ".stim"), "w") as handle:
        handle.write(sm.format_stim(case.sorted_ops()))
    with open(os.path.join(CASES, case.name + ".exp"), "w") as handle:
        handle.write(sm.format_exp(words))


def main():
    parser = argparse.ArgumentParser(description="write the directed stimulus and expected events")
    parser.add_argument("names", nargs="*", help="scenarios to build (default all)")
    parser.add_argument("--quick", action="store_true", help="skip the timing variants")
    parser.add_argument("--show", action="store_true", help="print the expected events")
    args = parser.parse_args()
    failed = False
    for build in SCENARIOS:
        if args.names and build.__name__ not in args.names:
            continue
        case = build()
        model = simulate(case)
        problems = verify(case, model)
        words = model.expected_words()
        if not args.quick:
            for variant in VARIANTS[1:]:
                if per_port(simulate(case, **variant)) != per_port(model):
                    problems.append(f"events change under timing {variant}")
        if args.show:
            for cycle, port, word in model.events:
                kind = ("grant", "reject", "overrun", "drop")[word >> 3 & 3]
                print(f"  {cycle:6d} port {port} {kind:7s} ingress {word >> 5 & 7} class {word >> 8 & 7}"
                      f"{' express' if word >> 11 & 1 else ''}")
        write_case(case, words)
        status = "ok" if not problems else "FAIL"
        print(f"{case.name}: {len(words)} events, {case.end_cycle} cycles, {status}")
        for problem in problems:
            print(f"  {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
