#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sch_model as sm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# must match OGT_DEPTH of the partition
OGT_DEPTH = 32

RING_SPACING = 160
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
    {"drain_margin": 1},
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
        return self.start_time + int(cycle * sm.CYCLE_NS)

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

    def gate_list(self, port, base, cycle_ns, entries, change=True):
        for index, (gates, op, interval) in enumerate(entries):
            self.port_write(port, sm.ADMIN_ENTRY + 2 * index, gates << 24 | interval)
            self.port_write(port, sm.ADMIN_ENTRY + 2 * index + 1, op)
        self.port_write(port, sm.ADMIN_BASE_LO, base & 0xFFFFFFFF)
        self.port_write(port, sm.ADMIN_BASE_HI, base >> 32)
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
    case.end(backlog_end + cycles(30 * transmit_ns(200)))
    return case


def shaper():
    case = Case("shaper")
    standard_streams(case)

    # class 6 at 30 percent against an unshaped class 2 backlog on egress 0
    case.port_write(0, sm.SHAPER_ENABLE, 1 << 6)
    case.port_write(0, sm.IDLE_SLOPE + 6, 0x7800)
    case.port_write(0, sm.SEND_SLOPE + 6, 0x10000)

    # classes 5 and 4 at 50 and 20 percent above class 1 on egress 1
    case.port_write(1, sm.SHAPER_ENABLE, 0x30)
    case.port_write(1, sm.IDLE_SLOPE + 5, 0xC800)
    case.port_write(1, sm.SEND_SLOPE + 5, 0x10000)
    case.port_write(1, sm.IDLE_SLOPE + 4, 0x5000)
    case.port_write(1, sm.SEND_SLOPE + 4, 0x10000)

    # class 7 with credit to spare on egress 2, two ingress ports in a row
    case.port_write(2, sm.SHAPER_ENABLE, 1 << 7)
    case.port_write(2, sm.IDLE_SLOPE + 7, 0x10000)
    case.port_write(2, sm.SEND_SLOPE + 7, 0x4000)
    t0 = case.ring_free + 400

    for lane in range(8):
        case.request(t0, lane, 0, 6, 1000)
        case.request(t0, lane, 0, 2, 1000)
        case.request(t0 + 20, lane, 1, 5, 1000)
        case.request(t0 + 20, lane, 1, 4, 1000)
        case.request(t0 + 20, lane, 1, 1, 1000)
    case.request(t0, 0, 2, 0, 1522)
    case.request(t0 + 200, 0, 2, 7, 200)
    case.request(t0 + 200, 1, 2, 7, 200)
    case.request(t0 + 200, 2, 2, 3, 200)

    # credit negative just after a class 6 grant, zero once the class is idle
    case.port_check(2, sm.CREDIT + 7, 0, 0x80000000, cycle=t0 + 1600)
    finish = t0 + cycles(24 * transmit_ns(1000)) + 2000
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
    setup_end = 13200
    base = case.time_at(setup_end)

    # four long frames against one closing gate on egress 0
    case.port_write(0, sm.PORT_CTRL, 0x5)
    case.gate_list(0, base, 10000, [(0x80, 0, 7000), (0x8F, 0, 3000)])

    # class 3 open 125 ns of every 250 ns beside an always open class 0 on egress 1
    case.port_write(1, sm.PORT_CTRL, 0x5)
    case.gate_list(1, base, 250, [(0x09, 0, 125), (0x01, 0, 125)])

    # class 5 open through three entries that differ in the other classes on egress 2
    case.port_write(2, sm.PORT_CTRL, 0x5)
    case.gate_list(2, base, 4000, [(0x21, 0, 300), (0x22, 0, 300), (0x24, 0, 300), (0x07, 0, 3100)])

    # a gate closing soon after a long idle time on egress 3
    case.port_write(3, sm.PORT_CTRL, 0x5)
    case.gate_list(3, base, 4000, [(0x12, 0, 2000), (0x02, 0, 2000)])

    # a 5 ns entry on egress 4
    case.port_write(4, sm.PORT_CTRL, 0x5)
    case.gate_list(4, base, 2000, [(0x01, 0, 1000), (0x02, 0, 5), (0x01, 0, 995)])
    assert case.ring_free < setup_end

    start = setup_end + 800
    for lane in range(4):
        case.request(start, lane, 0, lane, 1522)
    open_0 = case.cycle_at(base + 7000)
    case.request(open_0 + 1200, 4, 0, 7, 200)

    case.request(start, 0, 1, 0, 1522)
    case.request(start + 200, 2, 1, 3, 64)
    case.request(start + 1200, 1, 1, 0, 1522)
    case.request(start + 2400, 3, 1, 3, 500)

    open_2 = case.cycle_at(base + 4000)
    case.request(open_2 - 400, 4, 2, 5, 800)
    case.request(open_2 - 400, 5, 2, 1, 200)

    close_3 = case.cycle_at(base + 4000 + 2000)
    case.request(close_3 - 240, 6, 3, 4, 1000)
    case.request(close_3 - 120, 7, 3, 9, 1530)

    case.request(start, 7, 4, 0, 200)
    case.port_check(4, sm.SHORT_INTERVAL_CNT, 3, cycle=case.cycle_at(base + 3 * 2000 + 500))
    case.end(case.cycle_at(base + 4 * 4000), 4000)
    return case


SCENARIOS = [priority, shaper, gates]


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
                kind = ("grant", "reject", "overrun")[word >> 3 & 3]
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
