B3: a pacing check and a list-cycle case for two mutant survivors
=================================================================

Run S1 caught 25 of the 30 mutants of the partition's all draw, one under the bar of 26. One of the
five survivors changes the MAC status as the partition reads it::

    rtl/port/port_status_fifo.sv:50: u_status_fifo.in_time[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 24)

A completion time with bit 3 set is taken 8 ns early. The overrun check compares coarse times from
bit 6 up, so only the projection correction changes, and only when the wire is later than the grants
projected. The directed cases keep 100 ns of slack around every decision and compare the order of
events, so none of them saw a grant that came 8 ns early.

Check
-----

The testbench gained the status pacing check (Verification chapter, Checkers). For every MAC status
it forms the wire-free time that the Wire projection section gives, the completion time plus the
transmit times of the frames of that kind still outstanding, and from 100 ns after the status it fails
a grant of that kind that reaches the MAC less than 2 ns after that time. The figures of the
specification give at least 3 ns, since the partition sees switch time six cycles after the pin and
its grant leaves three cycles after the check, while the lead counts 8 ns for them. No case changed.

Runs
----

The bench was built as the sign-off bench check builds it (Verilator, the command of its
``build.log.cmd``) with all twelve runs started as in its ``.log.cmd`` files, once on the RTL and once
on a scratch copy of rtl/ outside the repository with the mutant applied by hand::

    -    in_time <= mac_status_time;
    +    in_time <= mac_status_time & ~24'h8;

===========  ===========================  ==================================================
run          RTL                          mutant
===========  ===========================  ==================================================
workload     pass, 652 grants, slack 7    fail, port 1 class 7 at slack 0 (cycle 4299)
priority     pass, 42 grants, slack 7     fail, port 0 class 5 at slack 1 (cycle 6150)
shaper       pass, 41 grants, slack 7     fail, port 0 class 2 at slack 1 (cycle 11022)
gates        pass, 22 grants, slack 7     fail, port 0 class 7 at slack 0 (cycle 26563)
preempt      pass, 26 grants, slack 7     fail, port 0 class 7 at slack 1 (cycle 19615)
timestep     pass, 7 grants, slack 7      fail, port 1 class 0 at slack 1 (cycle 17782)
listchange   pass, 4 grants, slack 1298   pass
reject       pass, 14 grants, slack 7     fail, port 5 class 3 at slack 1 (cycle 5622)
port_reset   pass, 10 grants, slack 7     fail, port 4 class 0 at slack 1 (cycle 5855)
core_reset   pass, no grant judged        pass
ring_reset   pass, 2 grants, slack 7      pass
table        pass, 25 grants, slack 7     pass, least slack 6
===========  ===========================  ==================================================

Grants is the number of grants that the check judged, and slack the least time in ns from the
wire-free time to the frame's arrival at the MAC. A typical failure::

    BENCH FAIL port 0 grants ingress 0 class 5 for the MAC at 1007727 ns, 1 ns after the wire is free by the last MAC status (at least 2) (cycle 6150, 7891.9 ns)

The RTL leaves 5 ns above the limit and the mutant misses it in nine runs. The workload, priority,
reject and preempt runs also passed with the same figures on the partition's synthesized netlist
(the gate-level build of the sign-off gatesim check, from random starts with seeds 1 and 2).

List cycle end
--------------

One survivor of S1's control draw turns the look-ahead reader's note of whether the engine's entry
ends its list cycle::

    rtl/port/port_lookahead.sv:305: the value after 'if (scan_allowed && !scan_abort) begin' inverted in 'if (scan_allowed && !scan_abort) begin', in the logic of u_control.u_lookahead.first_terminal

A scan that starts in a middle entry then takes the cycle end one cycle late, stretches the last
entry over it and misses a close at the start of the next cycle. The gates case gained a list on
egress 6 (1,000 ns cycle, class 5 closed only in entry 0 for 100 ns) and, 400 ns into a cycle, a
class 5 frame of 855 bytes that would end 164 ns past that close beside a class 1 frame of 200 bytes.
The model grants class 1 first and class 5 in the next cycle. The RTL passes, and a copy with
``first_terminal <= !current_terminal`` fails::

    BENCH FAIL port 6 sends event 526 (kind 0 ingress 1 class 5 express 0), expected 146 (cycle 24132, 30369.4 ns)

``python3 model/make_cases.py`` rewrote only gates.stim and gates.exp, and every case passed under
all timing variants. Copies with the reader's grant taken against an engine read (control survivor
95) and the express window written outside evaluation (97) still pass gates, priority and preempt.

Bench check
-----------

``signoff run signoff/sch_port.toml --only lock,design,bench`` on two cores passed with both changes
(18 of 18 bench items, figures unchanged at 11 cycles and 99.36%). It took 98 s with the build,
against 84 s before, and the runs' own time, which the check reports as ``rtl_simulation_s``, was
34.9 s against 38.9 s. Run one after another on the same two cores, the twelve runs took 68.6 s with
the new testbench and 66.6 s with the old one. The machine was shared, so neither difference is
above its noise.

Not run
-------

The whole mutants check was not run for this record, so the counts of both draws wait for the next
sign-off run. The other four survivors of S1 stay as the Mutants section of the Verification
chapter gives them. A copy with the partition's ring reset synchronizer's second stage never reset
still passed ``ring_reset``, ``core_reset``, ``port_reset`` and the workload, as that section expects.
