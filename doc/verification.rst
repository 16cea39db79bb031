Verification
============

The top-level testbench ``sch_tb`` holds one ``sch_top`` as ``dut`` and surrounds it with models of
everything that the switch connects to it: a queue manager on the north lanes, a MAC on each port, the
time-sync unit on the time bus and a host on the register ring. It is written from the specification
and the Interface chapter alone and never looks inside the design. Every run checks the design against
rules taken from the specification, and the directed runs also compare the events of every port with
those that the reference model (model/sch_model.py) predicts for the same stimulus.

The testbench runs under Verilator with ``--binary --timing``. It uses no DPI, writes no file and
overrides no parameter. ``$urandom`` is seeded with a fixed value, so a run repeats exactly.

=====================  ==================================================================
file                   contents
=====================  ==================================================================
tb/sch_tb.sv           clocks, ``dut``, queue manager, time-sync model, checkers, runs
tb/mac_model.sv        MAC of one port, placed eight times
tb/ring_host.sv        register ring host
tb/port_flush_tb.sv    one ``sch_port`` at ``OGT_DEPTH`` 48 across port resets
=====================  ==================================================================

Testbench
---------

Clocks and static inputs
~~~~~~~~~~~~~~~~~~~~~~~~

===============  ==========================================================================
signal           driven as
===============  ==========================================================================
core_clk         period from ``+period_ns`` (1.25 ns when not given)
port_clk[N]      6.4 ns, first edge at 0.37 + 0.79 N ns, scaled by the port's ppm offset
ring_clk         10 ns, first rising edge at 8.1 ns
scan_clk         held low, except in the test-mode phase (a copy of ring_clk)
test_mode        held low, except in the test-mode phase
scan_en          held low
scan_in          held low
time_rate        0x14000 (1.25 ns per cycle) until the stimulus changes it
===============  ==========================================================================

All resets are held low for the first 200 ns. Stimulus cycles are counted from the first rising edge of
core_clk at which ``gnt_ready`` is high (cycle 0). Every input of the design is driven just after a
clock edge of its domain and sampled by the design at the next one.

Models
~~~~~~

The queue manager keeps four request credits per lane while ``gnt_ready`` is high. It counts one credit
for every cycle in which the credit bit of the lane's grant lane is high, sends a request only while it
holds a credit, and drops every credit and every outstanding request when ``gnt_ready`` falls. A request
carries the switch time of the cycle in which it is sent as its arrival time.

The MAC of each port takes the frames of its port's grants, in grant order for each kind. A frame is
ready at the time at which the grant was seen plus ``GRANT_LEAD_NS``, because the queue manager starts
its buffer read in that cycle. The MAC sends (length + 20) bytes at 0.8 ns per byte, scaled by the
port's ppm offset, and at the end of each frame queues a status word (express bit, length and bits
23:0 of switch time). Status words go out one per port_clk cycle. ``mac_status_empty`` is high while the
MAC holds no ready frame, sends nothing and has no status word left to send. When the MAC honours hold,
a preemptable frame is suspended while ``mac_hold`` is set or while an express frame is ready, and a
ready express frame goes first. Otherwise all frames leave in grant order. A paused MAC sends nothing,
reports nothing and holds ``mac_status_empty`` low. A MAC is never reset, so it finishes the frames
granted before a reset of the design.

The wire advances in steps of up to 16 bytes (12.8 ns), and ``mac_hold`` and ready express frames are
sampled between steps. A frame always ends on its last byte, so completion times are exact.

The time-sync model keeps its own switch time in the 4.16 format of ``time_rate``. It adds the rate of
the previous cycle at every core_clk edge and loads the stepped value in the cycle of a step, in which
``time_step`` is pulsed with ``time_step_value``.

The ring host sends one packet at a time on ring_clk and waits for it to come back. A packet that no
node serves comes back after 19 ring_clk cycles (Interface chapter, Register ring), and a served one
after 24. An access takes 26 ring_clk cycles (about 208 core cycles) from one start to the next. A
ring reset loses the packet in flight, which is then not checked. The host watches its own ring writes and keeps a copy
of the stream table and of ``GRANT_LEAD_NS`` of every port. A core reset returns the copies of the
partition registers to their reset values.

Runs
----

Each run is selected with ``+test=NAME``. A directed run plays ``tests/cases/NAME.stim`` and checks the
events of every port against ``tests/cases/NAME.exp``. Both files are written by model/make_cases.py,
and the cases themselves are described in tests/cases/README.rst. The covers column names findings of
the Design review chapter.

==============  ============================================  ==========================================  ==============
run             drives                                        checks beyond the checkers                  covers
==============  ============================================  ==========================================  ==============
``workload``    one stream per class, then one uncontended    request-to-grant latency of uncontended     9, T9, throughput
                request to every port, then every queue of    requests, lowest wire-busy share, both
                every port backlogged with random lengths of  printed as figures, gate-list read-back,
                64 to 1,522 bytes (one in 32 oversize), gate  every request answered by a grant, reject
                lists loaded and switched on for ports 0 and  or drop within 10 us of a reject burst and
                7 during the backlog and off again, a burst   100 us of the backlog's end
                of rejects beside paced short frames
``priority``    one class granted back to back from two       events and read-back against the model      2
                ingress ports, strict priority, an express
                frame checked with a fragment of wait, a
                long fragment beside frames that are not
                express, a change to a list whose base has
                passed, a frame let into the first of two
                hold entries in a row
``shaper``      credit-based shaping of several classes, a    events and credit read-back against the     T6, shaper
                shaped class behind a closed gate and behind  model
                a busy class
``gates``       long frames against one closing gate, short   events against the model                    1, 3, S3, S6,
                toggling entries (10 ns) beside an                                                        T8, T13
                always-open class, a close beyond two
                entries, a cyclic-queuing window, a close
                at the start of the next list cycle
``preempt``     express frames overtaking a preemptable       events against the model                    6, S4, T2, T11
                frame held across an express window, express
                frames inside a hold window, a plain close
                with the MAC preempting, a slow port clock,
                a frame let into the first of two hold
                entries, a class never open long enough for
                its frame
``timestep``    forward (2.4 s) and backward (1 s) steps      events against the model, ``STATUS``        5, S2, T1, T3,
                with every port busy, a step back into a      (hold, phase, gates) after each step        T12, B2
                closed window, frames on the wire across a    search
                step, a rate change, a port with its gate
                list on and no list past 2^26 ns, a list
                armed with its base ahead across the step
``listchange``  two list changes with ring read-back, a       events and read-back against the model      10, S5, T7
                class open in the old list and closed in the
                new one, a change written during a scan
``reject``      simultaneous oversize requests to one port    events, counters and exact credits against  4, 9, T5
                during grants, all lanes to one port, a       the model
                request dropped on an occupied slot, shaped
                classes charged behind a paused MAC
``port_reset``  a port reset in mid-traffic and a request in  events against the model, first request     6, T4, flush
                the first cycle after its release, then a     after release answered
                reset of two core cycles with a full table
``core_reset``  a core reset in mid-traffic with a long       events against the model, first request     6, 7, S1, T4
                frame on the wire, a request as soon as       after release answered
                ``gnt_ready`` allows
``ring_reset``  a ring reset with an access in flight, an     events and read-back against the model,     T15, ring reset,
                access in the first ring cycle after          first access after release served,          test mode
                release, default gates after a core reset,    register access and reset bypass in test
                then the test-mode phase                      mode
``table``       stream table and register reads and writes,   events and read-back against the model      T5, registers
                a full outstanding-grant table
==============  ============================================  ==========================================  ==============

Five directed runs go on once their case has passed its final checks, with a phase that the testbench
drives and checks itself on one port. Except in the ``table`` and ``port_reset`` phases, the queue
manager keeps one request of each lane outstanding to that port and sends the next one in the cycle in
which the last is answered.

==============  ====  ===============================================  ============================================
run             port  phase                                            checks
==============  ====  ===============================================  ============================================
``table``       6     16 grants behind a paused MAC, express and       ``STATUS`` bits 23:16 back at 0 and
                      preemptable in turn, then a reject from every    ``STATUS_DROP_COUNT`` unchanged once the MAC
                      lane whenever it holds a credit while the MAC    has reported every frame, in every round
                      reports its 16 frames on a wire at
                      ``NS_PER_BYTE`` 0x0040, in three rounds with
                      one frame between them
``timestep``    4     64-byte class 1 frames at ``NS_PER_BYTE``        no class 1 grant seen 9 or more cycles after
                      0x0040 on a MAC wire as fast, class 1 open for   a step and more than 100 ns before its window
                      1,000 ns of a 2,000 ns list, three steps         opens, and a grant within 1,500 cycles of the
                      forward by about 1 ms into the closed half,      opening and of every step back
                      each followed by a step back of 1 to 5 ms
``gates``       2     class 1 frames of 40 to 250 bytes, open for      every class 1 frame ends before its gate
                      1,000 ns of a 1,300 ns list, six writes of       closes, taking its start as the switch time
                      ``GRANT_LEAD_NS`` at random moments, each        at which its grant is seen, less 4 ns, plus
                      raising it by 50 to 400 ns or returning it to    the lead that paced it
                      40 ns once it is past 2 us
``shaper``      5     class 6 shaped at 30% with 128-byte frames from  class 6 gains 100% of its idle slope within
                      lane 2 against 1,500-byte class 0 frames from    0.5%, counted as the wire bytes granted plus
                      lanes 0, 1 and 3, lane 2 also sending nothing,   the change of ``CREDIT[6]`` over about 2,500
                      one request in seven cycles, or as many          cycles
                      requests as its credits allow to other ports
``port_reset``  5     16 grants behind a paused MAC, a port reset of   ``STATUS`` bits 23:16 at 0 in the drain wait
                      two core cycles, the MAC resumed, four grants    and after it, ``STATUS_DROP_COUNT`` up by 16,
                      of a stream with a 1 ns budget, then the table   an overrun for every later grant in grant
                      filled and reported again                        order, the table full again at 16
``port_reset``  1     ``GRANT_LEAD_NS`` at 2,000, a port reset of 40   no grant within 1,600 cycles of the step
                      cycles, four heads, and a step forward by 1 ms
                      800 cycles after the release
==============  ====  ===============================================  ============================================

The ``port_reset`` phase begins on port 5 with a reset that is shorter than the 30 ns minimum of the
Integration notes, which the flush rule of the specification still covers. The 16 grants are 64-byte
frames of classes 1 and 2 from every ingress. ``port_rst_n`` is low for two core cycles, starting just
after a port_clk edge, so the pulse holds no port_clk edge and the core side sees the port down for two
port_clk periods (about ten core cycles). The flush must therefore go on after the port is up to return
the other entries. ``STATUS`` is read 200 cycles after the release, while the paused MAC still holds
the old frames, and again once the drain wait has ended. The four frames granted next belong to a
stream whose budget is 1 ns, so each status word that retires one of them gives an overrun that names
its ingress and class, while an entry left from before the reset would give none.
``OVERRUN_COUNT`` must rise by four and ``STATUS_DROP_COUNT`` must stay as it was. Finally the table
takes 16 grants behind the paused MAC again. With a flush that ends when the port is up (the planted
fault ``flush_ends_with_reset``) the first read shows six entries left.

A ring write reaches a partition register four core cycles after the tenth ring_clk edge from the start
of the access, and the lead check takes a grant seen six or more cycles after that as paced with the new
lead. The credit reads of the shaper phase start just after a class 0 grant, when no grant can follow for
the length of that frame, and in the same phase of ring_clk.

Workload
~~~~~~~~

The workload writes one stream per class into the stream table (maximum frame 1,522 bytes, residence
budget 1 ms, except 2 us for class 3 so that overruns occur). It then sends one uncontended request to
every port and waits for each to be granted and sent. After that the queue manager keeps every
(egress, class, ingress) queue backlogged: as soon as a request is answered, the next request of that
queue is sent. While the backlog runs, ports 0 and 7 get a gate list of two entries that closes classes
4 to 7 for 800 ns of every cycle, and their gate lists are switched on. The first entry of each list
is read back over the ring and must match. Shapers stay off. At the end the
gate lists are switched off again under the backlog. The run takes about 20 us of simulated time.

It prints two lines that the sign-off goals read:

``FIGURE request_to_grant_cycles N``
  The largest latency, in core cycles from the cycle in which the request is on ``req_data`` to the
  cycle in which its grant is on ``gnt_data``, among requests that met no contention. A request counts
  as uncontended when, in the cycle in which it is sent, every lane holds four credits, no request is
  outstanding, the wire of its port has been idle for at least 100 ns, and its class is open (the gate
  list of its port is off, or the class is one that the list never closes). The bound is 12 cycles, and
  a longer latency also fails the run.

``FIGURE line_rate_pct X``
  The lowest share, over the eight ports, of wire-busy time in a 6 us window in which every queue of
  every port is backlogged. A write to a gate list or to ``CONFIG_CHANGE`` aborts the look-ahead scan,
  which leaves the wire idle for a few tens of nanoseconds, so the window opens one list cycle (3.6 us)
  after the last such write. Within the window, ports 0 and 7 run their gate lists and the other ports
  run with the gate list off.

Checkers
--------

These checks run in every run and follow from the specification alone.

=================================  =====================================================================
check                              fails when
=================================  =====================================================================
grant spacing                      a port grants in two consecutive cycles
answers                            a grant, reject or drop answers an (egress, ingress, class) with no
                                   request outstanding; a drop answers the newest such request, the
                                   others the oldest
stream table                       a request is granted that the stream table rejects (entry not valid or
                                   length above its maximum frame), or rejected when it accepts it
overruns                           an overrun names an ingress and class with no completed frame of that
                                   port
grant bus idle                     ``gnt_data`` is not all low while ``gnt_ready`` is low
ready in core reset                ``gnt_ready`` is high more than 4 core cycles after ``core_rst_n``
                                   fell and before it rises
express bit                        a grant's express bit differs from ``PORT_CTRL`` bit 1 and the
                                   class's bit of the express class mask (checked for requests sent
                                   after the last write of ``PORT_CTRL``)
hold in port reset                 ``mac_hold`` of a port is set more than 30 ns after its
                                   ``port_rst_n`` fell and before it rises
grants in port reset               a port grants more than 8 core cycles after its ``port_rst_n`` fell
                                   and before it rises
drain wait                         a port grants after a core or port reset before its MAC has shown
                                   ``mac_status_empty`` at least one grant lead (less 5 ns) after release
request credits                    a lane has not received its four credits 6 cycles after
                                   ``gnt_ready`` rises, is given a fifth credit, or does not hold all
                                   four at the end of a directed run
event sequence                     the sequence field of a lane does not count its events modulo 32 from
                                   0 after ``gnt_ready`` rises
event fields                       a reject, drop or overrun has the express bit set
MAC status order                   the MAC model retires a status out of the grant order of its kind
reset access                       after a reset release, the first request (for a port reset, the first
                                   to that port) is not answered, or the first ring access is lost or
                                   unserved
ring                               a packet comes back unserved, differs from a ring check under its
                                   mask, comes back unsent, does not come back within 5 us, or comes
                                   back with a hop other than 0 (served) or its hop less 9 modulo 16
                                   (unserved)
uncontended latency                an uncontended request of the workload waits more than 12 cycles
status pacing                      a grant reaches the MAC (its switch time plus ``GRANT_LEAD_NS``) less
                                   than 2 ns after the wire-free time that a MAC status of its kind
                                   gives: the completion time plus the transmit times of the frames of
                                   that kind still outstanding
=================================  =====================================================================

The 8-cycle grace after ``port_rst_n`` falls covers the port-down synchronizer and the two registers
between the scheduling loop and the pins. The class of a request is taken from the copy of the stream
table, and a request for a stream that the ring never wrote is matched on its ingress alone. A ring
write that passes a node unserved while the core domain is in reset is reported and not counted as a
failure, because a node accepts no access while its core side is in reset. An unserved ring check
always fails.

The status pacing check follows the Wire projection section: a status moves the projection of its
kind to at least the wire-free time above, and no frame of that kind is granted while the projection
is later than now + lead. The partition sees switch time six cycles after the pin and its grant is on
``gnt_data`` three cycles after the check, while the lead counts only 8 ns for these nine cycles, so a
frame reaches the MAC at least 3 ns after the projection while switch time runs at the nominal rate
or faster (no case slows it). One nanosecond of that is left for the
rounding of transmit times, which the testbench computes from its copies of ``NS_PER_BYTE`` and
``WIRE_OVERHEAD``. A status counts from 100 ns after it leaves the MAC. The check drops its bounds and
leaves the frames in flight out of its sums at a time step, at a core or port reset and at the start of
a ring write of ``PORT_CTRL``, ``GRANT_LEAD_NS``, ``NS_PER_BYTE`` or ``WIRE_OVERHEAD``. Frames requested
or granted before 64 cycles after the step or the reset's release, or 400 cycles after the start of
the write, are left out too. Every run prints the number of grants that the check judged and the least
slack among them.

A directed run also fails when an event differs from the next expected event of its port, when an event
is left over or missing at the end, when a request never got a credit or a ring access never finished by
the end, or when a reset run releases a reset with no access after it. A watchdog ends every run after
2 ms of simulated time, and a run also fails when ``gnt_ready`` has not risen 20,000 core cycles after
the power-on reset. A run ends with ``BENCH PASS`` as its last line, or stops at the first failure with
``BENCH FAIL`` and its reason, cycle and time, followed by ``$error``. When ring accesses of a directed
run have started later than their stimulus cycle, the failure report also gives the largest delay.

Test mode
~~~~~~~~~

Once the ``ring_reset`` run has passed its final checks, the testbench raises ``test_mode`` while
ring_clk and core_clk are both low, and from then on drives scan_clk as a copy of ring_clk. Every clock
root of the design then runs on scan_clk at 100 MHz, while the ring host keeps its own timing.
``scan_en`` stays low, so the logic works as in functional mode, and the core-domain checkers are
suspended because the core domain no longer follows core_clk. The phase fails when:

- a ring read of a stream entry at the top, or a write and read-back of ``GUARD_NS`` in partitions 0
  and 7, does not come back served with the expected data,
- ``gnt_ready`` is still high one scan_clk edge after ``core_rst_n`` falls, or still low two scan_clk
  edges after it rises. In functional mode the release takes three edges (two synchronizer stages and
  the ``gnt_ready`` register), so the bound shows that the reset synchronizers are bypassed,
- ``GUARD_NS`` of partitions 0 and 7 does not read back its reset value after that core reset.

Port reset with a full table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``port_flush_tb`` holds one ``sch_port`` with ``OGT_DEPTH`` at 48, the largest table that the
requirements accept, and drives the partition pins itself. It uses the MAC model and the ring host of
the top-level testbench, gives ``gcl_rdata`` three cycles after ``gcl_en`` as the top does, and sends
at most one request a cycle, none while ``req_hold`` is high. Switch time runs at 1.25 ns a cycle.
``GRANT_LEAD_NS`` is 2,000, and class 5 is shaped with ``IDLE_SLOPE[5]`` at 0x08000 and
``SEND_SLOPE[5]`` at 0x10000. Every request carries a deadline that has already passed, so each
entry that a status word retires is answered by an overrun that names its ingress and class.

Each round begins with a core reset. The MAC pauses, and one request goes to every (class, ingress)
slot with 60 to 200 bytes, class 5 being asked again after each of its grants, until grants stop.
``port_rst_n`` is then held low and released at a set delay after a rising edge of port_clk. A
request goes out in the first core cycle after the release, and a ``STATUS`` read is launched at the
first ring_clk edge. ``STATUS`` and ``CREDIT[5]`` are read again 400 core cycles after the release,
in the drain wait. The MAC then resumes, 24 more requests are sent, and the round waits until every
request is granted and every frame granted after the reset is reported. A MAC that keeps its frames
reports those granted before the reset first, in the drain wait. Finally the table is filled again
behind the paused MAC.

=====  =======  =====  =======  ===========================================
round  entries  reset  release  MAC at the reset
=====  =======  =====  =======  ===========================================
1      48       30 ns  0.4 ns   drops the frames granted before it
2      48       30 ns  2.0 ns   drops them
3      48       30 ns  3.6 ns   keeps them
4      48       30 ns  5.2 ns   drops them
5      48       50 ns  5.6 ns   drops them
6      48       50 ns  1.2 ns   keeps them
7      20       30 ns  2.8 ns   drops them, and class 5 is not asked for
=====  =======  =====  =======  ===========================================

The core side sees the port as down, through a two-stage synchronizer, from the first port_clk edge
after ``port_rst_n`` falls until the third edge after it rises. A 30 ns reset therefore spans six or seven
port_clk periods (about 31 or 36 core cycles) and a 50 ns reset nine or ten (46 or 51), depending on
the phase. Rounds 1 to 5 are down for fewer cycles than the table has entries.

==================  ================================================================================
check               fails when
==================  ================================================================================
fill                grants stop at another count than the round's entries, or ``STATUS`` bits 23:16
                    read another value once they have stopped
first accesses      the request after the release does not leave in the first core cycle or is never
                    granted, or the first ``STATUS`` read is not served or has bit 1 clear
drain wait          ``STATUS`` bits 23:16 are not 0, or bit 0 or bit 1 is clear, 400 cycles after the
                    release
returned charge     ``CREDIT[5]`` rose over the reset by less than the wire bytes of the class 5
                    grants outstanding, or by more than that plus ``IDLE_SLOPE[5]`` for every cycle
                    from its read to the fall of ``port_rst_n`` and eight more (rounds 1 to 6)
retire order        an overrun names another ingress and class than the oldest frame granted after
                    the reset whose status word has left the MAC
after the reset     ``STATUS`` bits 23:16 are not 0 or bit 1 is set once every frame is reported,
                    ``STATUS_DROP_COUNT`` rose by another count than the status words of frames
                    granted before the reset, or ``OVERRUN_COUNT`` by another count than the overruns
                    sent
refill              the table takes another count than 48 grants
grants              a grant comes in two consecutive cycles, more than 8 cycles after
                    ``port_rst_n`` falls while it is low, or after a release before the MAC has shown
                    ``mac_status_empty`` at least one grant lead (less 5 ns) after it
events              the sequence field skips, or a reject or drop appears
==================  ================================================================================

Each round prints its failures, of the status words that retired the wrong entry only the first
three, and then one line with its counts. A watchdog stops the run after 1 ms of simulated time.
The last line is ``PORT FLUSH PASS``, or ``PORT FLUSH FAIL:`` with the first failure, in which case
the simulator exits with a non-zero code. ``make port-flush-test`` (tests/port_flush.sh) builds the
test with Verilator from the partition's file list and runs it (about 13 s to build and 1.5 s to run).
CI runs it. The partition's sign-off run plants a flush that ends when the port is up
(tests/faults/flush_ends_with_reset.patch) in a copy of the project, on which both this test and the
testbench must fail; on it the test fails in five of its seven rounds.


Stimulus files
--------------

``NAME.stim`` holds one 128-bit word per line as 32 hexadecimal digits, with no comments, sorted by
cycle. Bits 127:96 give the cycle, bits 95:88 the opcode and bits 87:0 the operand. An operation is
applied in its cycle, except that a request waits for a credit of its lane and a ring access waits for
the previous ring access to finish. Requests of one lane, and ring accesses, keep their order. Ring
accesses must be placed at least 216 core cycles apart to keep to their stimulus cycles.

======  ==========  ================================================================================
opcode  name        operand
======  ==========  ================================================================================
0x00    END         31:0 cycles to run after this one before the final checks
0x01    REQUEST     2:0 lane (ingress), 5:3 egress, 15:6 stream, 29:16 length in bytes
0x02    RING_WRITE  3:0 hop, 19:4 address, 51:20 data
0x03    RING_CHECK  3:0 hop, 19:4 address, 51:20 expected data, 83:52 mask
0x04    TIME_STEP   47:0 new switch time in ns
0x05    TIME_RATE   19:0 new ``time_rate``
0x06    RESET       1:0 domain (0 core, 1 port, 2 ring), 4:2 port, 20:5 core cycles held low
0x07    MAC_MODE    2:0 port, 3 paused, 4 honours hold, 23:8 port_clk offset in ppm (signed)
======  ==========  ================================================================================

Every stimulus begins with a TIME_STEP in cycle 0. From then on, switch time in cycle c is the stepped
value plus 1.25 ns for every cycle since the step, as long as the rate is 0x14000, and follows later
steps and rate changes in the same way. A MAC starts running, not paused, not honouring hold and at
0 ppm. Scenarios leave at least 100 ns of slack around every decision, so that a few cycles of pipeline
in the design do not change the outcome.

``NAME.exp`` holds the expected events in order, one 32-bit word per line as 8 hexadecimal digits, and
ends with ``ffffffff``. Events of different ports may interleave freely, but the events of each port
must appear in exactly this order, and no other event may appear.

=====  ==================================================
bits   field
=====  ==================================================
2:0    port
4:3    kind (0 grant, 1 reject, 2 overrun, 3 drop)
7:5    ingress
10:8   class
11     express
31:12  zero
=====  ==================================================

Mutants
-------

Sign-off draws mutants from the RTL of each level. At the partition level a mutant acts in all eight
copies of ``sch_port``, so a scenario on any port can catch it. At the top level it acts in one copy
(for example ``u_port_6``) and is caught only by a scenario on that port, so the directed cases spread
their elements over the eight ports.

The status pacing check catches ``in_time[3]`` of ``port_status_fifo`` stuck at 0, which moves every
completion time with bit 3 set 8 ns earlier: a hand-made copy of the mutant fails nine of the twelve
runs (record B3). In the control draw, the gates case's frame that would run past a close at the
start of the next list cycle catches ``first_terminal`` inverted in ``port_lookahead``.

Four mutants of the partition draw have scenarios of their own:

- The ``table`` phase catches the entry gate enable of entry 2 of ``port_status_fifo`` stuck at 1.
  Entry 2 then takes every word written, so a word that still waits in it is replaced by the next
  one. On the fast wire under the reject flood about one status word in three is read after the next
  one is written, and each round moves the FIFO pointer by one, so that such a word falls into
  entry 2 in some round. Express and preemptable frames alternate, so the replaced word retires a
  grant of the other kind and one grant is left outstanding.
- The ``preempt`` case catches ``!engine_request`` stuck at 1 in the reader grant of
  ``port_gcl_arbiter`` on egress 6. In a cycle in which the engine's prefetch takes the SRAM, the
  look-ahead reader then counts a read that is never made, and each later entry of its walk gets the
  word of the entry after it. When the lost word is that of the closed entry, class 1 appears open to
  the end of the list cycle and its 420 ns frame, which never fits, is granted. The loss depends on
  the phase of the scans against the entry changes. It shows about once in eight list cycles, and the
  case runs some 30 list cycles after the request.
- The ``preempt`` case on egress 3 and the ``priority`` case on egress 1 catch ``evaluate`` inverted
  at the enable of the look-ahead's ``window`` register. The register then takes the start of a hold
  entry only from the last entry of the previous scan. With two hold entries inside the horizon that
  is the later one, so the express window no longer equals the close of class 2, and the maximum
  frame that may run into the first hold entry waits behind a class 1 frame. The top draw places
  this mutant in ``u_port_1`` (survivor 106), which is why the ``priority`` case repeats the scenario
  there.
- The short port reset of the ``port_reset`` phase catches, in the partition's draw, bit 0 of ``state``
  stuck at 1 in the match of ``DRAIN_DOWN`` that sets the flush of ``port_reset_control``. The flush
  then ends when the port is up. A reset of 30 ns or more keeps the port down
  for at least 31 core cycles, which is longer than a table of 16 entries takes to flush, so only a
  shorter reset shows the entries left behind.

The survivors below have no test. The partition draw keeps four and the top draw six.

========================================  ==============================================================
mutant                                    reason
========================================  ==============================================================
``port_reset_control``: bit 0 of          The compare then also matches ``DRAIN_DONE``, whose arm keeps
``state`` stuck at 0 in the match of      ``DRAIN_DONE``, so no output changes.
``DRAIN_EMPTY``
``port_lookahead``: ``contains`` stuck    Only the recorded close of a class that is closed at the
at 0 in ``close_point``                   reference time changes. That class is ineligible through its
                                          open bit, so its close is never compared.
``sync_reset``: ``stage_second`` of the   The ring reset is asserted one ring_clk edge late, and from the
partition ring reset never reset          second edge on the state is the same. It shows only as a write
                                          that a partition node took in the ring cycle before the reset
                                          being performed. The specification does not fix the ring edge
                                          at which a taken packet's access begins, so the testbench
                                          cannot tell this from a node that starts its access one edge
                                          earlier. Test mode bypasses the synchronizer, so the test-mode
                                          phase cannot see it either.
``port_gate_engine``: bit 0 of the        The assignment in the divide state in the cycle in which the
``CHANGE_BACK`` constant inverted in      divider finishes already uses the final remainder, so the
``change_cycle_start``                    stored value is the same. The proof did not settle within its
                                          time, so it counts as a survivor.
top 10, ``port_projection`` of            It shows only when a status correction meets a grant while the
``u_port_1``: ``pending_valid`` stuck     wire is late.
at 0
top 18, ``port_status_fifo`` of           Entry 1 takes the same word half a port_clk cycle early.
``u_port_3``: clock of the entry 1
gate inverted
top 25, ``sync_reset`` of ``u_port_5``:   The ring node of partition 5 leaves reset two ring edges early,
test-mode select of the ring reset        when no packet can reach it.
inverted
top 90, ``port_gate_engine`` of           The register takes the inverted hold of each word that the walk
``u_port_7``: ``candidate_hold``          takes and inverts itself in every other walk cycle. The walk
inverted in the walk                      ends in the cycle after it takes the word that it finds, so the
                                          hold that the search applies is inverted twice and no output
                                          changes. The proof did not settle within its time.
top 96, ``port_gate_engine`` of           A single step still changes bit 0 of the epoch, so stale SRAM
``u_port_2``: bit 1 of ``epoch``          words are still refused. A stale word is taken only when a
stuck at 1 at a step                      second step comes within the five-cycle return of a prefetch
                                          issued before the first, lands before the list base, and bit 1
                                          of the epoch was already set. Two such steps are legal input,
                                          and no case has them yet, so this is an open weakness of the
                                          testbench.
top 98, ``port_lookahead`` of             It changes ``change_difference`` only while the engine lags,
``u_port_1``: match of                    and the change time that follows is then conservative.
``SCAN_REBASE`` inverted for
``change_difference``
========================================  ==============================================================

Before these scenarios the partition's mutants were caught 26 of 30 (17 of 20 in control logic) and
the top's 27 of 30 (16 of 20). Now the partition's are caught 26 of 30 (20 of 20) and the top's
27 of 30 (17 of 20).

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all twelve runs (``signoff run --only
coverage``), and CI runs it at both levels. With the directed phases of the repairs both levels are
above the 90% bar with no exclusion: the partition at 97.5% of lines and 96.1% of branches, the top at
97.6% and 96.0%.

Own checks
----------

The checks below cover what sign-off does not judge. Each has a self-test that plants a fault in a
copy of its input and passes only when the check then fails.

==========================  =======================================================================
check                       what it does
==========================  =======================================================================
``make xcheck``             four-state simulation of ``sch_top`` in Icarus through reset, traffic,
                            a core, port and ring reset and ring accesses, which fails on any unknown
                            control output after reset (about 30 s). The self-test removes the reset
                            of the intake's start-up credits.
``make scan-sim-port``,     shift of a pseudo-random pattern through every chain of a level's netlist
``make scan-sim-top``       with the test pins held, in Verilator with cells built from the TT
                            Liberty, compared with the chain's traced length and inversion. The top
                            links the partition's netlist into its eight copies. The self-test
                            skips one flop of one chain and, at the top, swaps two partitions' scan
                            buses.
``make flat-timing``        setup and hold of both modes at SS, TT and FF in OpenSTA on the flat
                            netlist of both levels, each copy's parasitics read with
                            ``read_spef -path``
``make clock-report``       insertion and skew of every clock at SS, flat across the hierarchy
``make cell-mix``           SLVT share of cells and hold-buffer area of each level
``make hold-report``        TT hold slack and hold-buffer area of each level, the hand-off report;
                            the Integration notes give its inputs
==========================  =======================================================================

The four-state simulation uses the project's own models of the two SRAMs and the clock gate
(tests/xcheck), because Icarus refuses the kit model's specify block. Gate outputs in the scan
simulation have no delay, so it checks connectivity, order, the clock muxes and the clock gates' test
enable, and leaves shift timing to the hold analysis.

Building and running
--------------------

Sign-off builds and runs the testbench with ``signoff run --only design,bench`` on the top level. For a
run by hand, the testbench is built with the RTL and the two memory models, and each run is started from
the repository root::

  verilator --binary --timing -j 4 --top-module sch_tb -Mdir build/bench -o sch_tb \
    rtl/common/sch_pkg.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv \
    fakeram7_256x34.v fakeram_256x64.v ICGx1_ASAP7_75t_L.v \
    tb/mac_model.sv tb/ring_host.sv tb/sch_tb.sv
  build/bench/sch_tb +test=workload +period_ns=1.25

Note that the kit's fakeram models OR write data into the old word, so a hand run needs copies in
which a write replaces the word, or gate-list changes read back wrong. The kit's Verilog folder also
has no model of the LVT clock gate that rtl/common/clock_gate.sv uses, and its RVT model relies on a
primitive and timing-check nets that Verilator does not simulate, so a hand run needs a behavioural
model of the cell (a latch on the low phase of the clock, ANDed with the clock). Sign-off supplies both
itself.
