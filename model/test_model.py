#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import sch_model as sm  # noqa: E402


def fresh_port(now_ns):
    model = sm.Model()
    model.time = now_ns << 16
    return model, model.ports[0]


class Priority(unittest.TestCase):
    def test_order_behind_busy_wire(self):
        case = make_cases.Case("unit")
        for klass in (0, 2, 5):
            case.stream(klass, klass)
        start = case.ring_free + 200
        case.request(start, 0, 0, 0, 1500)
        case.request(start + 100, 1, 0, 2, 100)
        case.request(start + 100, 2, 0, 5, 100)
        case.request(start + 100, 3, 0, 2, 100)
        case.end(start + 3000)
        model = make_cases.simulate(case)
        grants = [(word >> 8 & 7, word >> 5 & 7) for _, _, word in model.events]
        self.assertEqual(grants, [(0, 0), (5, 2), (2, 1), (2, 3)])


class Credit(unittest.TestCase):
    def test_charge_and_recovery(self):
        model, port = fresh_port(1000)
        port.regs[sm.SHAPER_ENABLE] = 1 << 3
        port.regs[sm.IDLE_SLOPE + 3] = 0x8000
        port.regs[sm.SEND_SLOPE + 3] = 0x10000
        charge = (100 + 20) * 0x10000

        # grant cycle: the last head leaves, idle gain and charge together
        model.update_credits(port, (3, charge))
        self.assertEqual(port.credit[3], 0x8000 - charge)

        for _ in range(10):
            model.update_credits(port, None)
        self.assertEqual(port.credit[3], -int(114.5 * 65536))

        # without a head the class still gains for 64 cycles, the refill time through the top, and a
        # positive credit is cleared after them
        port.credit[3] = -0x4000
        model.cycle = 16
        model.update_credits(port, None)
        self.assertEqual(port.credit[3], 0x4000)
        model.cycle = 64
        model.update_credits(port, None)
        self.assertEqual(port.credit[3], 0xC000)
        model.cycle = 65
        model.update_credits(port, None)
        self.assertEqual(port.credit[3], 0)

    def test_no_gain_after_refill_time(self):
        model, port = fresh_port(1000)
        port.regs[sm.SHAPER_ENABLE] = 1 << 3
        port.regs[sm.IDLE_SLOPE + 3] = 0x8000
        model.cycle = 100
        model.update_credits(port, None)
        self.assertEqual(port.credit[3], 0)


class Window(unittest.TestCase):
    def check(self, length):
        model, port = fresh_port(100)
        port.regs[sm.PORT_CTRL] = 0x5
        engine = port.engine
        engine.oper = sm.GateList(0, 2000, 2, [(0x01, 0, 1000), (0x00, 0, 1000)] + [(0, 0, 0)] * 126)
        model.apply_entry(port, engine.oper, 0, 0)
        request = {"class": 0, "ingress": 0, "length": length, "deadline": 0, "reject": False, "unchecked": False}
        model.head_write(port, request)
        model.check_candidates(port)
        return port.candidates[0]

    def test_pass_before_close(self):
        # start 100 + 40 + 8, 800 ns on the wire (980 bytes), guard 16: ends at 964, before the close at 1000
        candidate = self.check(980)
        self.assertEqual(candidate.start, 148)
        self.assertTrue(candidate.passed)

    def test_fail_past_close(self):
        # 1100 bytes take 896 ns, so the frame ends at 1060
        self.assertFalse(self.check(1100).passed)


class Horizon(unittest.TestCase):
    def view(self, now, second_op):
        # the MAC preempts, class 0 closes at 4000, and the horizon lies 2008 ns past the reference
        model, port = fresh_port(now)
        port.regs[sm.PORT_CTRL] = 0x7
        engine = port.engine
        engine.oper = sm.GateList(0, 6000, 2, [(0xFF, 0, 4000), (0xFE, second_op, 2000)] + [(0, 0, 0)] * 126)
        model.apply_entry(port, engine.oper, 0, 0)
        request = {"class": 0, "ingress": 0, "length": 4000, "deadline": 0, "reject": False, "unchecked": False}
        model.head_write(port, request)
        model.check_candidates(port)
        reference = now + 40 + 8
        return model.lookahead(port, reference, reference + 2008), port.candidates[0]

    def test_stop_at_end_of_entry(self):
        # a hold entry beyond the horizon is not read either
        (opens, closes, express_window), candidate = self.view(1000, sm.GATE_HOLD)
        self.assertEqual(closes[0], 4000)
        self.assertEqual(express_window, 4001)
        self.assertFalse(candidate.passed)

    def test_fragment_rule_at_hold_entry(self):
        (opens, closes, express_window), candidate = self.view(2000, sm.GATE_HOLD)
        self.assertEqual(express_window, 4000)
        self.assertTrue(candidate.passed)

    def test_no_fragment_rule_at_plain_close(self):
        (opens, closes, express_window), candidate = self.view(2000, sm.GATE_SET)
        self.assertEqual(closes[0], 4000)
        self.assertFalse(candidate.passed)


class Step(unittest.TestCase):
    def test_backward_step_rebases_projection(self):
        model, port = fresh_port(2_000_000_000)
        previous = model.now()
        port.proj_p = previous + 300
        port.proj_e = previous - 50
        model.time = 1_000_000_000 << 16
        model.step_now = True
        model.run_port(port, previous)
        self.assertEqual(port.proj_p, 1_000_000_300)
        self.assertEqual(port.proj_e, 1_000_000_000)


if __name__ == "__main__":
    unittest.main()
