Pennywort-SCH specification
===========================

Pennywort-SCH is the egress scheduler of an eight-port 10 Gb/s TSN switch. It holds the head frame of
every virtual output queue, shapes each traffic class by credit, opens and closes class gates from a
timed gate list, and grants one frame at a time to each egress port. Transmission selection follows
IEEE 802.1Q: strict priority, the credit-based shaper and the time-aware gate list, as described in
*Types of Traffic in AVB 2* (AAA2C discussion topic, the slides on the strict priority algorithm and
the credit based shaper algorithm) and in *Analysis of Ethernet-Switch Traffic Shapers for In-Vehicle
Networking Applications* (section II, IEEE Audio Video Bridging).

The design is built in the ASAP7 kit for a core clock of 800 MHz as two levels. The port partition
``sch_port`` is hardened once and placed eight times, as ``u_port_0`` to ``u_port_7``. The planned
size is about 67,000 cells for each partition with ``OGT_DEPTH`` at 16 and about 29,500 for the top
with its twelve SRAMs, as measured at synthesis. The requirements estimated 26,000 and 17,000, and the
Floorplan chapter gives the reasons for the difference. The top
``sch_top`` holds request intake, stream lookup, the request crossbar, the gate-list memories, the
switch-time counter and the register ring node. Ports and registers, and the outcome wherever two requests meet on one resource, are given in the
Interface chapter.

Units
-----

=========  ==========================  =================================================================
level      unit                        function
=========  ==========================  =================================================================
sch_top    request intake              north input registers, four-entry FIFO and credit return per lane
sch_top    stream lookup               four banks of 256 x 64 SRAM, bank = stream bits 1:0, round robin
sch_top    request crossbar            8 x 8, one request a cycle to each partition, round robin
sch_top    gate-list memories          eight 256 x 34 SRAMs, one per partition
sch_top    switch-time counter         rate accumulation and steps, fan-out to the partitions
sch_top    ring node                   hop 0, top registers and stream-table access
sch_top    grant output                north output registers, credit bit insertion, gnt_ready
sch_port   request input               head write with transmit time and wire bytes
sch_port   VOQ head table              64 heads, slot = (class, ingress)
sch_port   candidate and window check  round robin per class, window check against the gate list
sch_port   scheduling loop             eligibility, strict priority, grant, credit update
sch_port   credit-based shapers        eight credits with idle and send slopes
sch_port   wire projection             time at which the port's wire goes idle, per frame kind
sch_port   gate engine                 walks the operating list, hold and release, cyclic queuing
sch_port   look-ahead reader           next close of each class and the next express window
sch_port   outstanding-grant table     OGT_DEPTH entries in an express and a preemptable list
sch_port   MAC status FIFO             asynchronous FIFO from port_clk to core_clk
sch_port   event queue                 rejects and overruns waiting for a free grant-lane cycle
sch_port   ring node                   hops 1 to 8, partition registers and gate-list access
=========  ==========================  =================================================================

Request to grant
----------------

Pipeline
~~~~~~~~

The request-to-grant latency is counted from the core cycle in which a request is on ``req_data`` to
the cycle in which its grant is on ``gnt_data``. Without contention (an empty intake FIFO, a free bank,
no other request for the partition, an idle wire, an open gate and non-negative credit) it is eleven
cycles, against a bound of twelve.

=====  =========  =======================================================================
cycle  level      stage
=====  =========  =======================================================================
1      top        request input register at the north pins
2      top        intake FIFO write or bypass, bank arbitration, SRAM address register
3      top        SRAM read
4      top        lookup result register, maximum-frame check, deadline sum
5      top        crossbar arbitration, register beside the target partition
6      partition  request input register
7      partition  transmit time, wire bytes and kind
8      partition  head slot write
9      partition  round-robin candidate and window check
10     partition  eligibility, priority, grant and credit update
11     top        grant output register at the north pins
=====  =========  =======================================================================

Intake and lookup
~~~~~~~~~~~~~~~~~

Each request lane has a four-entry FIFO. The queue manager holds four credits per lane while
``gnt_ready`` is high, so the FIFO never overflows and has no ready signal. The head entry of each lane
asks for the bank given by bits 1:0 of its stream. Each bank grants one lane a cycle, round robin among
the lanes that ask. The granted entry is read from the SRAM, and the result (class, residence budget,
maximum frame, valid) is registered in the lane's result register. The lane then asks the crossbar.

A request is marked as a reject when its stream entry is not valid or its length exceeds the stream's
maximum frame. A rejected request goes through the crossbar like any other, is never queued, and is
answered by a reject event from its partition. The top counts rejects in ``REJECT_COUNT``.

The coarse deadline is bits 29:6 of the arrival time plus the residence budget, in units of 64 ns.

The crossbar gives each partition at most one request a cycle, round robin among the lanes whose
result register holds a request for it, and sends none to a partition whose ``req_hold`` is set. The
lane's FIFO entry is released, and its credit returned on the grant lane, in the cycle in which the
crossbar takes its result. The lane's next entry can use the lookup in the same cycle.

Ring accesses to the stream table use a bank only in cycles in which no lane is granted that bank.

Head write
~~~~~~~~~~

The partition registers the crossbar's request. In the next cycle it computes the frame's wire bytes
(length plus ``WIRE_OVERHEAD``) and its transmit time in ns (wire bytes times ``NS_PER_BYTE``, shifted
right by 12, 16 bits). It writes the head into slot (class, ingress) with coarse deadline, transmit
time, wire bytes and kind, and sets the slot valid. A frame is express when ``PORT_CTRL`` bit 1 (MAC
preempts) is set and its class is in the express class mask; otherwise it is preemptable.

A request that finds its slot valid, or finds a request for the same slot one stage ahead of it in
the head write, breaks the one-outstanding rule. It is dropped, counted in
``DROP_COUNT`` and answered with a drop event, so that the queue manager can send it again. A reject is
put in the event queue and writes no slot.

The class of a request is always the class of its stream entry, valid or not, and a reject carries it.
The queue manager uses the same class for the stream, and software changes a stream's class only while
no request of that stream is outstanding.

A request whose arrival time lies before the last time step, or more than 1,024 ns after the current
switch time, is marked at the top so that its overrun check is skipped, since its deadline was computed in another time
base.

Wire projection
~~~~~~~~~~~~~~~

The partition keeps the time at which its wire goes idle, as two 32-bit projections: ``proj_p`` for
preemptable frames and ``proj_e`` for express frames. When the MAC does not preempt, every frame is
preemptable and only ``proj_p`` is used. Time comparisons use 32-bit switch time modulo 2^32, which
holds while the compared times lie within 2.1 s of each other.

The start time of a frame of kind K is the later of ``proj_K`` and ``now + lead``, where ``now`` is
switch time as the partition sees it and ``lead`` is ``GRANT_LEAD_NS`` plus 8 ns. The 8 ns cover the
partition's own latency, two cycles of ``time_now`` behind the counter and three from the check stage
to ``gnt_data``, so ``GRANT_LEAD_NS`` is the queue manager's latency alone. An express frame starts one
fragment (``FRAGMENT_NS``) later when ``proj_p`` is ahead of ``now + lead`` and the hold output is clear,
because it may wait for one fragment of preemptable traffic.

The projections change as follows:

- In every cycle a projection that is behind ``now`` is set to ``now``, so projections never fall
  far enough behind to wrap. Both reset to zero with the switch-time counter.
- A grant of kind K sets ``proj_K`` to its start time plus its transmit time. An express grant also
  adds its transmit time to ``proj_p`` when ``proj_p`` is ahead of ``now + lead`` and the hold output
  is clear. While the hold is set, ``proj_p`` already moves with switch time.
- While the hold output is set, ``proj_p`` moves with switch time when it is ahead of it, because the
  MAC sends no preemptable data while it holds.
- A MAC status of kind K sets ``proj_K`` to the later of itself and the completion time plus the
  transmit time of the entries still in list K, so the projection follows the wire when the wire is
  late through drift or preemption. It never moves the projection earlier.
- A time step moves each projection to the new switch time plus the time that it was ahead of the old
  one (zero if it was behind).

No frame of kind K is granted while ``proj_K`` is later than ``now + lead``. Grants are paced by the
wire, and priority acts on what is sent next.

Candidate and window check
~~~~~~~~~~~~~~~~~~~~~~~~~~

One registered stage handles all eight classes. For class k it picks the first valid slot of the class
at or after the class's round-robin pointer, and checks that head's window:

- The frame's end is its start time plus its transmit time plus ``GUARD_NS``.
- The look-ahead reader gives, for each class, whether its gate is open at the reader's reference
  time, the next time at or after that at which it closes (``close_k``), and the start of the next
  express window (``xw``).
- The check passes when the gate is open and the end is not later than ``close_k``. When the MAC
  preempts, a preemptable frame whose gate closes exactly at the next express window also passes when
  its start plus ``FRAGMENT_NS`` plus ``GUARD_NS`` is not later than ``close_k``, because the MAC
  preempts it there. This applies only to an express window found in the list. When the reader finds
  no hold entry, it reports the express window one nanosecond after its stop point, so that no close
  matches it.
- With the gate list off (``PORT_CTRL`` bit 2 clear), every gate is open and the check always passes.
- The sums of switch time, lead, guard and fragment are formed one cycle ahead, and the room to each
  close is cut by 2 ns to cover that cycle. So the check is up to 2 ns more conservative than the
  rule above.
- The window rule holds while ``time_rate`` is at most 1.2 times nominal (0x18000).

The stage registers the candidate that it checked (slot, transmit time, wire bytes, kind), the check
result and the pacing condition, so that the loop grants exactly that head.

Scheduling loop
~~~~~~~~~~~~~~~

The loop closes in one cycle. Class k is eligible when its registered candidate is valid, the slot's
current valid bit is set, its window check passed, it is paced, its credit is not negative (or the
class is not shaped) and grants are allowed. Grants are allowed when the port is enabled and up, no
drain wait is running, the outstanding-grant table is not full, no grant was issued in the previous
cycle, and no time step was registered in this cycle or in the two before it, because the candidate
registers hold a check made before the step for two cycles. The highest eligible class is granted: its
slot valid is cleared, its round-robin pointer moves past the granted ingress, its credit is charged,
an entry is allocated in the outstanding-grant table, the projection is updated, and a grant event is
sent.

So a port grants at most one frame every two cycles, and the granted class's next candidate is checked
in the cycle between. Since the candidate is ANDed with its slot's current valid bit, a granted head is
never granted again.

Credit-based shapers
~~~~~~~~~~~~~~~~~~~~

Each class has a signed credit in bytes, 16.16. A shaped class counts as backlogged in a cycle in
which it has a valid head or had one in any of the 64 cycles before. In every core cycle a shaped
class's credit:

- gains ``IDLE_SLOPE[k]`` when the class is backlogged or its credit is negative, and its gate is
  open at the reader's reference time, and the port is up with no drain wait running,
- loses the granted frame's charge when the class is granted,
- gains the reconciliation of a retired entry of this class (below),
- is set to zero when the result would be positive and the class had no valid head in any of the 64
  cycles before.

A head slot is empty from its grant until the queue manager's next request for it has come through
the top, and the 64 cycles let a backlogged class gain its idle slope over that refill. The partition
assumes that the next request of a backlogged class reaches its pins within 60 cycles after the
grant is on ``gnt_event``, so that the head is written within 64 cycles of the grant. Without
contention the top's own path takes six of them, one to ``gnt_data`` and five from ``req_data`` to the
partition's pins, besides the queue manager's time to answer, and a request lane that holds other
requests adds more. Note that a class whose queue has really emptied also keeps gaining for up to 64
cycles before a positive credit is cleared.

The credit is held while the gate is closed, as IEEE 802.1Q does for a shaped class behind a
transmission gate, so that a class does not build up credit behind a closed gate or a port that is
down. The zeroing applies also while the gate is closed.

The charge is the stored wire bytes times ``SEND_SLOPE[k]`` as it stands at the grant. With
``SEND_SLOPE`` at 1.0 and ``IDLE_SLOPE`` at the class's share of 1.5625 bytes per cycle, this gives the
credit-based shaper of IEEE 802.1Q, with the transmission's credit change taken at the grant.
Credits saturate at the limits of their range. Unshaped classes keep a credit of zero.

Events
~~~~~~

The partition alone drives the event fields of its grant lane. A grant goes out in the cycle after
it is made. Rejects, drops and overruns wait in an eight-entry event queue and go out in cycles without a
grant, oldest first; when a reject or drop and an overrun arrive in one cycle, the reject or drop is queued first.
MAC status words are read only while fewer than two places are taken, as counted for ``req_hold`` in
the Interface chapter, and ``req_hold`` is set from two taken places. So the crossbar is held whenever
a status read is refused, a stream of rejects cannot keep the status words out, and no event is lost.
The sequence field counts the lane's events modulo 32.

Outstanding grants and MAC status
---------------------------------

Each grant allocates an entry of the outstanding-grant table (class, ingress, length, coarse deadline,
transmit time, kind, and a flag that skips the overrun check). The table holds ``OGT_DEPTH`` entries in
two in-order lists, express and preemptable, that share the entries. While all entries are in use, no
grant is issued.

The MAC reports every frame, express bit, length and completion time, through an eight-entry
asynchronous FIFO with Gray-coded pointers. The partition reads one status word a cycle. A status of
kind K retires the oldest entry of list K:

- The class's credit gains (charged length minus reported length) times ``SEND_SLOPE`` of the class.
- The entry overruns when its completion time, as a coarse time, is later than its deadline, modulo
  2^24. An overrun is counted and sent as an event with the entry's ingress and class.
- The projection of kind K is corrected as given under Wire projection.

The completion time carries bits 23:0 of switch time; the partition takes the upper bits from the
current switch time, assuming the completion lies less than 2^24 ns in the past. A status that matches
no entry is dropped and counted in ``STATUS_DROP_COUNT``.

Gate engine
-----------

Gate lists
~~~~~~~~~~

Each partition's 256 x 34 SRAM holds two lists of 128 entries, one in each half. One half is
operating and the other administrative. An entry holds eight gate states (bit k opens class k), an
operation and a 24-bit interval in ns. The list runs from the operating base time in cycles of the
operating cycle time. Entry i of a cycle starts when entry i-1 ends. The last entry is stretched or
cut to end at the end of the cycle, and entries beyond the cycle end are skipped.

Before the base time, and while the list length is 0, the gate states are ``GATE_DEFAULT``. With the
gate list off, every gate is open.

Engine
~~~~~~

The engine keeps the end time of the current entry (48-bit) and compares it with switch time in every
cycle; when the end is reached it applies the next entry. Entries are fetched two ahead, since a read
returns four cycles after it is issued. Because the engine compares times, a rate change moves the
events in core cycles without skipping or repeating an entry.

Applying an entry sets the gate states and performs the operation: set and hold MAC sets the hold
output, set and release MAC clears it, and the cyclic-queuing operation toggles the cyclic-queuing
phase. The phase is 0 at the start of every cycle of the list, so it is known after a search.
With ``CQF_CTRL`` enabled, class A's gate is additionally closed in phase 1 and class B's in phase 0.
The closure applies to ``GATE_DEFAULT`` as well, with the phase at 0 while no list runs.

An interval shorter than 10 ns (eight cycles) is counted in ``SHORT_INTERVAL_CNT``, and its entry is
held for eight cycles before the next one, so a short entry can never outrun the prefetch.

The hold output reaches the MAC through a synchronizer into the port domain and a register at the pin.
It is released while the port domain is in reset.

Time steps
~~~~~~~~~~

A step is flagged on ``time_step``. In that cycle the engine closes every gate, releases the MAC and
starts a search. It computes the start of the cycle that covers the new time, base plus the whole
number of cycle times that have passed, with a sequential divider, walks the list from entry 0 to the
entry that covers the new time, and resumes there. The search takes at most about 200 cycles, during
which all gates stay closed. A step during a search starts the search again. After the search the
hold output is as the hold and release operations of the covering cycle, from entry 0 to the covering
entry, leave it, starting released. A step to a time before the base time leaves the gate states at
``GATE_DEFAULT`` until the base time. A step that carries switch time past the change time of a
pending list change makes the swap search the new list in the same way, and the gates stay closed
until that search ends.

A step also rebases both projections (see Wire projection) and marks every valid head and every
outstanding entry so that its overrun check is skipped, since its deadline was set in the old time.
The step aborts the look-ahead reader's scan. Every class reads as closed until a scan that started
after the search has published its results.

List changes
~~~~~~~~~~~~

The ring writes the administrative base time, cycle time, length and entries, and requests a change
by writing ``CONFIG_CHANGE``. The change time is the administrative base time if that is in the
future, else the first cycle start of the administrative list that is. At the change time the halves
swap roles, the administrative parameters become the operating ones, and the engine starts the new
list at entry 0. The engine then copies the new operating list into the new administrative half in
free SRAM cycles, so that the administrative list reads back as the list in use. A second request
before the change time replaces the first. Ring accesses to the administrative half wait while a copy
runs.

Look-ahead reader
~~~~~~~~~~~~~~~~~

The window check needs each class's next close beyond the frame's start, which can lie many entries
ahead. The look-ahead reader walks the list in the SRAM cycles that the engine leaves free, in
repeated scans. A scan takes the reference time R = now + lead at its start and the horizon
H = R + ``MAX_FRAME_NS`` + ``GUARD_NS`` + ``FRAGMENT_NS`` + 640 ns. The 640 ns cover the time for which
results are in use after R: one scan to produce them and one more until they are replaced. The reader
reads one entry in every free SRAM cycle, so a scan of a list of 10 ns entries takes about 230 cycles
(287 ns), and one of a few long entries about 15 cycles. It starts from the engine's current entry
and walks forward across cycle ends. When the engine lags and its entry has already ended, the scan
starts at that entry's end. With no list running, the default gates hold from the scan start until
a pending change time, or to the horizon. When a list change is pending with its change time before H, the
scan continues at the change time with entry 0 of the administrative list. For each class it records
whether the gate is open at R and the first time after R at which it is closed, and it records the
first start of an entry with the hold operation after R. It stops when every class has a close and an
express window has been found, or when it has passed H. A class with no close found is taken to close
where the scan stopped, which is the end of the entry that reaches the horizon, and with no hold entry
found the express window is taken one nanosecond
after that point. The reader applies the cyclic-queuing operation as it walks, from the engine's phase. The results
are published at the end of the scan and replace the previous ones; the next scan then starts.

A write to the administrative list, its parameters or ``CONFIG_CHANGE`` aborts the running scan, and
every class reads as closed until a new scan has published, so that no result predates the change.

These results are never optimistic. A class that opens after R stays ineligible until a later scan
sees it open, and a close that the check passes is one that was found, or lies beyond the horizon.
Each class keeps its own close, so a class that toggles often does not shorten the reach of another.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a reset
synchronizer in that domain at each level. ``test_mode`` bypasses the synchronizers.

``port_rst_n[N]`` alone
  The port side of partition N is cleared and the hold output is released. The core side sees the port
  as down through a synchronizer, issues no grant for the port, clears the read side of the MAC status
  FIFO, and returns the charge of every outstanding grant to its class, one entry a cycle, until the
  table is empty. A reset that ends before the last entry is returned leaves the flush running after the
  port is up again. Requests are still written into the head table. Once the port is up and the table
  is empty, the partition waits until the grant lead has passed, and then until ``mac_status_empty`` has been high,
  with the status FIFO empty, for the last 16 consecutive core cycles, all of them after the lead. The
  16 cycles cover a status word that the MAC sent in the port cycle in which it raised empty, which
  reaches the FIFO's read side later than the synchronized empty level. No grant is issued until
  then, and status words that arrive meanwhile are dropped and counted.

``core_rst_n`` alone
  The head tables, credits, outstanding grants, projections, event queues and request intake are
  cleared, and every core-domain register returns to its reset value. ``gnt_ready`` is low from the
  synchronized core reset, and the grant bus is low. After ``gnt_ready`` rises, each lane gets its
  four credits back. The port side of each MAC status FIFO is cleared through a synchronized copy of
  the core reset. Each partition then runs the same drain wait as after a port reset, so that frames
  granted before the reset retire nothing and a backlogged port resumes.

``ring_rst_n`` alone
  The ring nodes are cleared. The ring domain leaves reset at the second rising edge of ``ring_clk``
  after ``ring_rst_n`` rises, so a packet is first taken at the third edge, and one that arrives
  earlier is lost. ``ring_out_*`` is undefined in the ``ring_clk`` cycle in which ``ring_rst_n``
  falls. Core-domain registers keep their values. A ring reset leaves a node's view of its core domain
  as it was, so the first packet after the reset is served. An access whose request falls before it
  has ended was lost to the ring reset. The core side still performs it whole, possibly after the
  reset (a stream-table write waits for its bank), but does not acknowledge it, and a new access waits
  until it has ended. After a ring reset a node raises no request until it has seen the acknowledge
  low, so a late acknowledge of a lost access is never taken for a new one. While the core domain of a
  node is in reset, the node passes packets addressed to it on with done 0 and its hop decremented, as
  a busy node does, so no access is accepted by logic that is in reset.

Implementation details
----------------------

The following rules complete the behaviour above where a testbench can see them.

Intake and top
  The four start-up credits of each lane come in the first four cycles in which ``gnt_ready`` is high.
  Partitions see a new switch time and its step flag six cycles after ``time_step`` is at the pin, and
  a step clears the fraction of the counter. The stream table is not cleared by a reset, so software
  writes every stream that it uses. A ring access to the stream table waits for a cycle in which no lane
  uses its bank, which can take long under sustained requests to one bank.

Head write and credits
  Transmit times saturate at 65,535 ns. The charge is taken into the credit two cycles after the grant.
  The granted class, shaped or not, is not eligible in the second cycle after its grant, and
  ``CREDIT[k]`` shows the charge two cycles after the grant. Reconciliation is (stored wire bytes minus
  ``WIRE_OVERHEAD`` minus reported length) times the class's current ``SEND_SLOPE``. When the port goes
  down, the table is flushed one entry a cycle, the preemptable list first, and each entry returns its
  wire bytes times the slope. The flush ends in the first cycle in which the port is up and both lists
  are empty.

Outstanding grants and status
  The lowest free entry is allocated first. A status that retires an entry marked unchecked corrects
  neither the projection nor the overrun count. The upper bits of a completion time come from bits 31:24
  of switch time, one lower when the 24-bit status time is ahead of the lower bits. The drain wait's
  grant lead counts from the cycle in which the flush ends, and starts again on a time step.
  ``STATUS`` bit 1 also reads 1 while the port is down. ``gnt_event`` is all zeros in a cycle without an
  event.

Gate engine
  Every entry stays in force for at least eight core cycles. An interval under 10 ns is counted each
  time its entry is applied, and later entries keep their nominal times and catch up. The change time is
  the administrative base time if that is later than switch time, else the next start of an
  administrative cycle. With no administrative list (length or cycle time 0) it is the later of the base
  time and switch time. The change time is worked out from switch time in the first cycle after the
  ``CONFIG_CHANGE`` write in which no search runs. It is set in the next cycle, or about 52 cycles after
  the write when the administrative base time has passed, because that takes a division. A step before
  it is set makes it be worked out again from the new time. The administrative parameters are taken as
  they stand at the swap, and a new list starts with the MAC released unless entry 0 holds it. The
  engine applies entry 0 up to about twelve cycles after the change time, which delays only the hold
  output and ``STATUS``, because the reader uses the exact change time. The copy-back copies the list's
  length of entries. With the gate list off the engine keeps walking, ``STATUS`` shows all gates open,
  and the hold output stays released.

Look-ahead results
  A class that is closed at R reads as closing at R. The express window is the first entry with the hold
  operation that starts at or after R. A write to ``GRANT_LEAD_NS``, ``CQF_CTRL`` or ``GATE_DEFAULT``
  voids the results like a write to the administrative list.

Ring
  Each node adds two ring cycles when it passes a packet on. A packet passing through goes before a
  finished access waiting for the output. A packet that reaches a busy node goes on with its hop count
  decremented through zero, so it comes back with done 0. The core side of the handshake refuses
  accesses until about three ring cycles after its core reset is released.

Limits of the time arithmetic
-----------------------------

Projections, closes and express windows are compared modulo 2^32 ns, which holds because each of
them stays within a few microseconds of switch time. Coarse deadlines are compared modulo 2^24 units
of 64 ns, so the comparison holds while the completion lies within 2^29 ns (536 ms) of the deadline,
before or after it. A completion time is taken as less than 2^24 ns old.

RTL freeze
----------

The RTL is frozen at commit 56e7283, after the first full pass through clock trees, routing and
sign-off at both levels. That pass changed the look-ahead reader, whose scans no longer rebase to the
engine's entry end while no list runs (run record B2), and wrote four constructs in forms that Icarus
reads. A later change to the RTL needs a reason from a report, a review or a failing test, and is
recorded with it. One such change has been made: the port reset's flush runs until the outstanding-grant
table is empty (Resets), at commit 74bfdf2, for the flush test at a table depth of 48, which failed
in five of its seven rounds before it (Verification, Port reset with a full table; run record N1).
