Interface
=========

This chapter gives every port and register of Pennywort-SCH as seen from outside, at both levels, and
the outcome wherever two requests can meet on one address or resource. Times on the time bus, in
registers and in the MAC status are switch time in nanoseconds. Bit 0 is the least significant bit.

Top level, ``sch_top``
----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================================
port               dir    width  description
=================  =====  =====  ============================================================
core_clk           in     1      core clock, 800 MHz
port_clk           in     8      MAC clock of port N in bit N, 156.25 MHz
ring_clk           in     1      register ring clock, 100 MHz
scan_clk           in     1      scan shift clock, 100 MHz, used only while test_mode is high
core_rst_n         in     1      core domain reset, active low, asynchronous assertion
port_rst_n         in     8      port domain reset of port N in bit N, active low
ring_rst_n         in     1      ring domain reset, active low
test_mode          in     1      selects scan_clk at every clock root and bypasses the reset
                                 synchronizers; static in each mode
scan_en            in     1      scan shift enable, timed on scan_clk
scan_in            in     SC     scan chain inputs, SC = 8 x 32 + 18 = 274
scan_out           out    SC     scan chain outputs
=================  =====  =====  ============================================================

North, queue manager (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================================
port               dir    width  description
=================  =====  =====  ============================================================
req_data           in     512    request lane N (ingress port N) in bits 64N+63 to 64N
gnt_data           out    128    grant lane N in bits 16N+15 to 16N
gnt_ready          out    1      high while the core domain is out of reset and accepting
=================  =====  =====  ============================================================

Request lane fields:

=======  ===========  =============================================================
bits     field        meaning
=======  ===========  =============================================================
0        valid        the lane carries a request in this cycle
3:1      egress       egress port, which selects the partition
13:4     stream       stream number, 0 to 1023
27:14    length       frame length in bytes, FCS included, 1 to 16383
63:28    arrival      arrival time, bits 35:0 of switch time in ns
=======  ===========  =============================================================

Grant lane fields. Bits 14:0 carry the events of egress port N, and bit 15 returns request credits
to request lane N:

=======  ===========  =============================================================
bits     field        meaning
=======  ===========  =============================================================
0        valid        an event is reported in this cycle
2:1      kind         0 grant, 1 reject, 2 residence-budget overrun, 3 drop
5:3      ingress      ingress port of the request that the event answers
8:6      class        traffic class of that request
9        express      the granted frame is express (grants only, else 0)
14:10    sequence     event count of this lane, modulo 32, before this event
15       credit       one request credit returned to request lane N
=======  ===========  =============================================================

The queue manager keeps at most one request outstanding per (egress, class, ingress). Each request
is answered by exactly one grant, reject or drop on the lane of its egress port. A drop answers a
request that broke the one-outstanding rule, and the request may be sent again. An overrun is an
extra event, sent after the grant of the frame that overran, when the MAC reports its completion.

Request credits: while ``gnt_ready`` is low the queue manager holds no credits and must not send
requests. In the first four cycles in which ``gnt_ready`` is high, the credit bit of every lane is high once per
cycle, which gives each lane its four credits. Afterwards one credit comes back each time the lane's
intake entry is taken by the crossbar. A request sent without a credit is undefined.

The queue manager launches its buffer read in the cycle in which it sees a grant, and the frame
reaches the MAC after the grant lead (register ``GRANT_LEAD_NS``).

South, MAC of each port (port_clk[N])
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========================================================
port                   dir    width  description
=====================  =====  =====  ========================================================
mac_status_valid       in     8      port N reports one transmitted frame in this cycle
mac_status_express     in     8      the reported frame was express
mac_status_length      in     112    port N in bits 14N+13 to 14N, frame length in bytes
mac_status_time        in     192    port N in bits 24N+23 to 24N, completion time, bits 23:0
                                     of switch time in ns
mac_status_empty       in     8      the MAC's transmit path holds no frame (level)
mac_hold               out    8      preemption hold request of port N, 1 hold, 0 release
=====================  =====  =====  ========================================================

West, time bus (core_clk) and register ring (ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========================================================
port                   dir    width  description
=====================  =====  =====  ========================================================
time_rate              in     20     switch time added per core cycle, ns in 4.16 fixed point
                                     (1.25 ns is 0x14000); a level, used from the next cycle.
                                     The window rule holds up to 0x18000 (1.2 times nominal)
time_step              in     1      one-cycle pulse: load switch time from time_step_value
time_step_value        in     48     new switch time in ns
ring_in_valid          in     1      a ring packet enters in this ring_clk cycle
ring_in_write          in     1      1 write, 0 read
ring_in_done           in     1      set by the node that served the packet
ring_in_hop            in     4      hops still to go: 0 the top node, 1 to 8 partition 0 to 7
ring_in_addr           in     16     register word address in the node
ring_in_data           in     32     write data, or read data once done
ring_out_*             out    same   the packet leaving the ring, same fields
=====================  =====  =====  ========================================================

Port partition, ``sch_port``
----------------------------

Every signal port except clocks, resets and static test pins is registered inside the partition
next to its pin.

=====================  ======  =====  ========================================================
port                   dir     width  description
=====================  ======  =====  ========================================================
core_clk               in      1      core clock
port_clk               in      1      MAC clock of this port
ring_clk               in      1      ring clock
scan_clk               in      1      scan clock
core_rst_n             in      1      core reset, raw
port_rst_n             in      1      port reset, raw
ring_rst_n             in      1      ring reset, raw
test_mode, scan_en     in      1      as at the top
scan_in, scan_out      in/out  32     this partition's scan chains
req_valid              in      1      a request or a reject from the crossbar
req_reject             in      1      the request is rejected (oversize or unknown stream)
req_ingress            in      3      ingress port
req_class              in      3      traffic class from the stream table
req_length             in      14     frame length in bytes
req_deadline           in      24     coarse deadline, bits 29:6 of (arrival + budget) in ns
req_unchecked          in      1      skip the overrun check (arrival outside the current time base)
req_hold               out     1      the crossbar must stop sending (see below)
gnt_event              out     15     grant lane bits 14:0
gcl_en                 out     1      gate-list SRAM access in this cycle
gcl_we                 out     1      the access is a write
gcl_addr               out     8      SRAM word address
gcl_wdata              out     34     write data
gcl_rdata              in      34     read data, three cycles after gcl_en
time_now               in      48     switch time in ns
time_step              in      1      switch time was stepped in this cycle
ring_in_*, ring_out_*  in/out  55     ring packet, fields as at the top
mac_status_valid       in      1      as at the top, for this port
mac_status_express     in      1
mac_status_length      in      14
mac_status_time        in      24
mac_status_empty       in      1
mac_hold               out     1
=====================  ======  =====  ========================================================

The top delivers ``time_now`` and ``time_step`` to all eight partitions through the same number of
registers, so every partition sees the same switch time in the same cycle.

``req_hold`` is asserted in the cycle after two or more places of the partition's eight-entry event
queue are taken. The events queued, the events written in that cycle and the MAC status words in the
retire pipeline count as taken. At the partition's pins, requests can still arrive in the cycle in
which ``req_hold`` rises and in the next one, and none is lost.

Gate-list SRAM access: the partition drives ``gcl_en``, ``gcl_we``, ``gcl_addr`` and ``gcl_wdata``
from registers. The top registers them beside the SRAM, the SRAM reads in the next cycle, and the
top registers ``rd_out``. So the read word is at ``gcl_rdata`` three cycles after ``gcl_en`` and in the
partition's input register four cycles after it.

Register ring
-------------

The ring runs from the west pins through the top node (hop 0), partitions 0 to 7 (hops 1 to 8),
and back along the north band to the west pins. A node registers every packet. A node that sees a
valid packet with hop 0 and done 0 serves it: it performs the access in the core domain through a
request and acknowledge handshake, sets done, puts read data in the data field, and sends the packet
on when the access is complete. Any other packet has its hop decremented, or is passed unchanged
when done is set, in the next ring cycle. The host keeps one packet on the ring at a time. A packet
that reaches a node that is still serving another is passed on with done 0, and the host sees the
access as failed. A packet that comes back with done 0 addressed no node. A packet that no node serves
comes back on ``ring_out`` 19 ``ring_clk`` cycles after the cycle in which it was on ``ring_in`` (two
for each node and one for the return register).

Registers are 32 bits wide and word addressed. Unlisted addresses read 0 and ignore writes. Bits not
listed read 0 and ignore writes.

Partition registers (hops 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ==================  ====  ==========  =================================================
address     name                rw    reset       fields
==========  ==================  ====  ==========  =================================================
0x000       PORT_CTRL           rw    0x00000001  0 port enable, 1 MAC preempts, 2 gate list on,
                                                  15:8 express class mask
0x001       GRANT_LEAD_NS       rw    40          15:0 grant lead in ns
0x002       GUARD_NS            rw    16          15:0 guard band in ns
0x003       FRAGMENT_NS         rw    112         15:0 time of one preemptable fragment in ns
0x004       NS_PER_BYTE         rw    0x0CCD      15:0 wire time per byte, 4.12 fixed point
0x005       WIRE_OVERHEAD       rw    20          5:0 bytes added to each frame on the wire
0x006       SHAPER_ENABLE       rw    0           7:0 class k is shaped when bit k is set
0x007       MAX_FRAME_NS        rw    1240        15:0 wire time of the longest frame
0x008       CQF_CTRL            rw    0           0 enable, 6:4 class A, 10:8 class B
0x010+k     IDLE_SLOPE[k]       rw    0           17:0 credit gained per core cycle, bytes 2.16
0x018+k     SEND_SLOPE[k]       rw    0           16:0 charge per wire byte, 1.16
0x020+k     CREDIT[k]           r     0           signed credit in bytes, 16.16
0x028       STATUS              r                 0 port up, 1 drain wait, 2 change pending,
                                                  3 copy-back busy, 4 step search, 5 hold,
                                                  6 CQF phase, 15:8 gate states as applied,
                                                  with the cyclic-queuing closure,
                                                  23:16 outstanding grants
0x029       DROP_COUNT          r     0           requests dropped on an occupied slot
0x02A       STATUS_DROP_COUNT   r     0           MAC status words dropped
0x02B       OVERRUN_COUNT       r     0           overruns reported
0x02C       SHORT_INTERVAL_CNT  r     0           gate-list entries shorter than 8 cycles
0x030       ADMIN_BASE_LO       rw    0           base time bits 31:0
0x031       ADMIN_BASE_HI       rw    0           base time bits 47:32
0x032       ADMIN_CYCLE_NS      rw    0           cycle time in ns
0x033       ADMIN_LIST_LEN      rw    0           7:0 entries, 1 to 128 (0 runs no list),
                                                  values above 128 are stored and read back
                                                  as 128
0x034       GATE_DEFAULT        rw    0xFF        7:0 gate states while no list runs
0x035       CONFIG_CHANGE       w                 0 write 1 to take the administrative list,
                                                  reads 0
0x038       OPER_BASE_LO        r     0
0x039       OPER_BASE_HI        r     0
0x03A       OPER_CYCLE_NS       r     0
0x03B       OPER_LIST_LEN       r     0
0x03C       CHANGE_TIME_LO      r     0           time of the pending change
0x03D       CHANGE_TIME_HI      r     0
0x100+2i    ADMIN_ENTRY_LO[i]   rw                31:24 gate states, 23:0 interval in ns
0x101+2i    ADMIN_ENTRY_HI[i]   rw                1:0 operation; a write stores the whole
                                                  entry with the last low word written
0x200+2i    OPER_ENTRY_LO[i]    r                 as above, operating list
0x201+2i    OPER_ENTRY_HI[i]    r
==========  ==================  ====  ==========  =================================================

Gate-list operations: 0 set gate states, 1 set and hold MAC, 2 set and release MAC, 3 set gate states
and toggle the cyclic-queuing window.

Counters saturate at their all-ones value and are 16 bits wide.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

==========  ==================  ====  ==========  =================================================
address     name                rw    reset       fields
==========  ==================  ====  ==========  =================================================
0x000       TIME_LO             r                 switch time bits 31:0 (latches TIME_HI)
0x001       TIME_HI             r                 switch time bits 47:32 at the last TIME_LO read
0x002       REJECT_COUNT        r     0           requests rejected at the lookup
0x1000+2s   STREAM_LO[s]        rw                31:0 residence budget in ns, below 2^29
                                                  (536 ms)
0x1001+2s   STREAM_HI[s]        rw                13:0 maximum frame in bytes, 16:14 class,
                                                  17 valid; a write stores the entry with the
                                                  last low word written
==========  ==================  ====  ==========  =================================================

The stream word in the SRAM holds ``STREAM_LO`` in bits 31:0 and ``STREAM_HI`` bits 17:0 in bits 49:32.
A ``STREAM_LO`` write only sets a holding register, and reads of either half read the SRAM.
``TIME_LO`` and ``TIME_HI`` read the switch time, and a ``TIME_LO`` read latches ``TIME_HI``.

Requests that meet
------------------

================================  ==================================================================
case                              outcome
================================  ==================================================================
two requests for one head slot    the second finds the slot valid, or its twin one stage ahead in
                                  the head write, and is dropped, counted and answered with a drop
                                  event
request to a slot being granted   cannot happen: the queue manager sends the next request for the
                                  slot only after it has seen the grant. At the partition's pins the
                                  next request for a slot comes at least six cycles after its grant
                                  on ``gnt_event``
two lanes on one bank             round robin among the lanes; the other lanes wait in their FIFOs
two lanes to one partition        round robin in the crossbar; the others wait in their result
                                  registers
ring access against a lookup      the lookup goes first; the ring access waits for a free cycle
gate-list read against the ring   engine prefetch first, then copy-back and ring, then the reader
grant against a full table        no grant until a status retires an entry
grant against a step              no grant on ``gnt_event`` in the second, third and fourth cycles
                                  after ``time_step`` is at the partition's pin
reject and overrun together       both are queued, the reject first
ring write to a stream entry      the lookup goes first and reads the old entry; the write takes
and a lookup of it                the next cycle in which the bank is free
a packet for a busy ring node     passed on with done 0; the host sees the access as failed
two lanes with the same stream    each lane's request is looked up and answered on its own; the
                                  order between them at the bank is round robin
status against a port reset       dropped and counted until the drain wait ends
status of a kind with no entry    dropped and counted
================================  ==================================================================
