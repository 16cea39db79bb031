B1: first testbench runs on the full RTL
=========================================

The testbench was first built on the complete RTL of both levels with the model's eleven directed
cases and the workload. The workload passed at once with a request-to-grant latency of 10 cycles and
a line rate of 99.58%. Seven of the eleven directed runs failed.

Causes and fixes
----------------

Four runs (priority, gates, port_reset, core_reset) failed only because the cases spaced ring
accesses 160 core cycles apart, while one access takes about 26 ring cycles (208 core cycles). The
testbench fell behind its stimulus by up to 3,400 cycles. The cases now space ring accesses by 216
cycles, and their set-up phases were lengthened to match.

preempt and reject failed on missing overruns::

    BENCH FAIL port 0 grants (ingress 3, class 1) before the expected overrun of (ingress 0, class 2)
    port 7 OVERRUN_COUNT reads 0, expected 1

The queue manager stamps each request with its own switch time, which runs a few cycles ahead of the
top's copy. The top took every such request as stamped after switch time and skipped its overrun
check. A request now counts as stamped after switch time only beyond 1,024 ns.

ring_reset lost the first packet after the ring reset, which entered while the ring domain was still
held by its reset synchronizer. The specification now states that the ring domain leaves reset at
the second ``ring_clk`` edge after ``ring_rst_n`` rises, and the testbench's ring host sends its first
packet on that edge.

timestep failed on port 2::

    BENCH FAIL port 2 sends event 082 (kind 0 ingress 4 class 0 express 0), expected 442 (cycle 15311)

A forward step beyond the change time of a pending list change started the new list at its old
change time, about a second behind switch time. The look-ahead reader, which starts each scan from
the engine's entry, never published, and the class 4 frame was never granted. The swap now searches
the new list for the entry that covers switch time, as after a step.

table paused the MAC from cycle 0, so the drain wait after the power-on reset never ended, as the
specification requires. The case now pauses the MAC after the drain wait.

Result
------

=========  ======  =====
run        before  after
=========  ======  =====
workload   pass    pass
priority   fail    pass
shaper     pass    pass
gates      fail    pass
preempt    fail    pass
timestep   fail    pass
listchange pass    pass
reject     fail    pass
port_reset fail    pass
core_reset fail    pass
ring_reset fail    pass
table      fail    pass
=========  ======  =====

After the fixes the workload gives ``FIGURE request_to_grant_cycles 10`` and ``FIGURE line_rate_pct
99.49``. The twelve runs took about 33 s together on an idle machine and 42 s beside a placement job.
