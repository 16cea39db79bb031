Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second review of the plan added six cases, and a third review checked the specification as
written. Each finding below gives the failing case, its severity, the fix taken into the specification,
and the testbench run or flow run that covers it. Testbench runs are named by their ``+test=`` value and
are described in the Verification chapter.

First review
------------

===  ==========================================  ========  =====================================================  =============================
#    failing case                                severity  fix                                                    covered by
===  ==========================================  ========  =====================================================  =============================
1    Four long frames pass a window check made   serious   Wire projection per port; grants only while the        ``gates``: long frames against
     at grant time and are sent back to back,              projection is within the grant lead of switch time;    one closing gate, and a class 7
     the last ending 1,948 cycles after its                each candidate's end is measured from the              frame behind a backlog
     gate closes                                           projection
2    The loop sees a head that it has just       serious   One stage picks and checks the candidate and           ``priority``: one class granted
     granted, charges it twice and fills a                 registers it; the loop ANDs it with the slot's         back to back from two ingress
     second table entry                                    current valid bit                                      ports; the no-double-grant check
3    Two entries ahead cannot show a close       serious   Look-ahead reader with each class's next close         ``gates``: short toggling entries
     that lies three entries away                          within a horizon                                       beside a long-open class, and a
                                                                                                                  close beyond two entries
4    Two rejects, or a reject and a grant, meet  serious   Rejects go through the crossbar; the partition alone   ``reject``: simultaneous
     on one grant lane and one answer is lost              drives its lane's events from an event queue           oversize requests to one port
                                                                                                                  during grants
5    A 1 s forward step replays 128,000 entries  serious   Step flag, search for the covering entry with a        ``timestep``: forward and
     and a backward step freezes the list                  sequential divider                                     backward steps beyond the cycle
                                                                                                                  time, and a rate change
6    Status retired in grant order fails under   serious   Express bit in the status, two in-order lists, drain   ``preempt``, ``port_reset``,
     preemption and after a reset                          wait until the MAC is empty, unmatched status dropped  ``core_reset``
7    A core reset alone strands the queue        serious   ``gnt_ready`` from the synchronized core reset; four   ``core_reset``: a request in the
     manager's request credits                             credits returned after it rises                        first cycle after release
8    A ring clock that follows the ring breaks   serious   Balanced ring tree to a ``ring_clk`` pin on each       flat skew and insertion script
     skew by 207 ps                                        partition                                              on ring_clk (after the clock
                                                                                                                  tree is built)
9    Four lookup results for one partition have  minor     Result register per lane; FIFO entry and credit        ``reject`` and ``workload``:
     nowhere to wait                                       released when the crossbar takes the result            all lanes to one egress port
10   The administrative list reads back the old  minor     Copy-back of the new list into the administrative      ``listchange``: two changes and
     list after a change                                   half once the change completes                         ring read-back
11   scan_en held high leaves gated registers    minor     Shift mode sets test_mode by case analysis and times   sign-off timing in shift mode at
     untimed in shift                                      scan_en as an input on scan_clk                        both levels
12   A west clock root leaves no insertion       minor     Clock pins at the centre of the north edge, 250 ps     flat insertion and skew script
     margin for partition 7                                top and 350 ps partition split, LVT clock cells        on every domain
===  ==========================================  ========  =====================================================  =============================

Second review
-------------

===  ==========================================  ========  =====================================================  =============================
#    failing case                                severity  fix                                                    covered by
===  ==========================================  ========  =====================================================  =============================
S1   After a core reset alone, a backlogged      serious   After either reset, no grant until the grant lead has  ``core_reset``: backlog through
     port fills its table with grants whose                passed and the MAC then reports its transmit path      a short core reset with a long
     status is dropped, and never grants again             empty; a step restarts the lead, also in the step's    frame on the wire; ``port_reset``:
                                                           cycle                                                  a forward step during the lead
S2   A backward step of 1 s leaves the wire      serious   A step rebases each projection to the new time plus    ``timestep``: backward step with
     projection 1 s ahead and blocks every port            the time that it was ahead, and no grant is made in    every port busy, and steps back
                                                           the cycle of a step or the two after it                by 1 to 5 ms with a grant every
                                                                                                                  two or three cycles
S3   The window check starts from a stale        serious   Start is the later of the projection and switch time   ``gates``: idle port with a close
     projection, and the horizon leaves out the            plus grant lead; the horizon adds the grant lead       just after a frame's real end,
     grant lead, so a long frame is never                                                                         and an always-open class with
     granted                                                                                                      maximum frames
S4   The projection ignores preemption, hold     serious   Each MAC status pulls the projection up to its         ``preempt``: preempted frame
     and port-clock drift                                  completion time plus the remaining transmit time;      held across an express window,
                                                           hold moves the preemptable projection                  and a slow port clock
S5   Frames granted just before a list change    serious   The reader continues into the administrative list at   ``listchange``: a class always
     are checked against the old list                      the pending change time                                open in the old list, closed at
                                                                                                                  the start of the new one
S6   Two stored closes per class cannot cover    serious   The reader keeps one first close per class, found by   ``gates``: a class that closes
     the horizon when one class toggles often              repeated scans, so classes do not share a reach        every 200 cycles beside an
                                                                                                                  always-open class
===  ==========================================  ========  =====================================================  =============================

Third review
------------

The third review checked the specification as written against the requirements, with the first two
reviews' findings given.

===  ==========================================  ========  =====================================================  =============================
#    failing case                                severity  fix                                                    covered by
===  ==========================================  ========  =====================================================  =============================
T1   After a step back into a closed window,     serious   A step aborts the scan; every class reads as closed    ``timestep``: step back into a
     the reader's old results let a frame pass             until a scan started after the search publishes, and   closed window with heads waiting,
                                                           no grant is made in the two cycles after the step      and steps forward into a closed
                                                                                                                  half with grants every two or
                                                                                                                  three cycles
T2   With no hold entry in reach, the scan's     serious   The fragment rule applies only to a hold entry found   ``preempt``: preemptable frame
     stop point is taken for an express window             in the list; otherwise the window is reported beyond   near a plain close with the MAC
     and a preemptable frame overruns its close            the stop point                                         preempting
T3   Projections wrap after 2.1 s without a      serious   A projection behind switch time follows it every       ``timestep`` (large forward
     grant and look 2.1 s ahead                            cycle; coarse-deadline range stated                    step with idle ports)
T4   The drain wait ends while the last old      serious   The wait ends after empty and an empty status FIFO     ``port_reset``, ``core_reset``:
     status word is still in the synchronizer              have held for 16 cycles                                an overrun that only the new
                                                                                                                  frame's own status shows; the
                                                                                                                  testbench MAC cannot send a status
                                                                                                                  in the cycle it raises empty
T5   A dropped request is never answered         serious   A drop event answers it; a reject carries the stream   ``table``: second request to an
                                                           entry's class                                          occupied slot
T6   Credit zeroed between frames of a           serious   A class counts as backlogged, and gains, for 64        ``shaper``: credit read back behind
     backlogged class, and built up behind a               cycles without a head, the refill through the top;     a closed gate and during a busy
     closed gate                                           zeroing only after them; credit held while the gate    class's frame, and a class
                                                           is closed or the port is down                          refilled through the top under
                                                                                                                  three lane loads at 100% of its
                                                                                                                  idle slope
T7   A change written during a scan is missed    serious   Writes to the administrative list abort the scan       ``listchange``
T8   The horizon does not cover the time for     serious   Horizon extended by 640 ns                             ``gates``: always-open class
     which a scan's results are used                                                                              beside a dense toggling class
T9   The projection leaves out the partition's   serious   8 ns of internal latency added to the grant lead       ``workload``: line rate
     own latency and loses line rate
T10  In shift, core, port and ring trees differ  serious   Port and ring trees built to the core tree's           flat skew script in shift mode
     by about 200 ps against the 100 ps skew               insertion; shift-mode paths between tree groups        (clock tree stage)
     limit                                                 excluded with a written reason
T11  Express time counted twice in the           minor     No express addition and no fragment wait while hold    ``preempt``
     preemptable projection during hold                    is set
T12  A forward step flags false overruns on      minor     The top marks requests stamped outside the current     ``timestep``: heads and table
     frames stamped before it                              time base; their check is skipped                      entries across a 2.4 s step; a
                                                                                                                  request inside the top's pipeline
                                                                                                                  at the step is not shown
T13  The reader ignores the cyclic-queuing       minor     The reader applies toggles; the phase is 0 at every    ``gates`` (cyclic-queuing list)
     phase                                                 cycle start
T14  Too few scan chains for the flip-flop       minor     Chain counts set from the first synthesis count with   scan chain check of the
     count                                                 margin                                                 floorplan script
T15  A late acknowledge after a ring reset       minor     After a ring reset a node waits for acknowledge low;   ``ring_reset``
     serves a new access, and a packet is                  packets pass with done 0 while the node's core
     accepted during a core reset                          domain is in reset
===  ==========================================  ========  =====================================================  =============================

Review of the clock structure change
------------------------------------

After the first routed top (run T3) measured the partitions' flops about 150 ps after the top's, the
plan was changed: each partition clock mux stands beside its pin, the top gets rows along the south
edge, and the hold at the partition boundary is assigned. One reviewer, given the requirements and the
changed plan only, worked the cases below.

===  ==========================================  ========  =====================================================  =============================
#    failing case                                severity  fix                                                    covered by
===  ==========================================  ========  =====================================================  =============================
C1   A trunk of 300 ps plus a partition tree     serious   The partition's tree starts at a buffer at the centre  own check clock_report, flat,
     of 369 ps rooted at the north edge reaches            of its sinks, fed from a buffer beside the mux; the    on the routed top built on
     a partition flop after 669 ps                         trunk budget is what remains of 600 ps after the       run P7's views
                                                           partition's latency as built
C2   A partition spread of 101 ps plus 20 ps of  serious   The partition's spread is held near 50 ps (run P7's    own check clock_report, flat
     trunk mismatch exceeds the 100 ps skew                trees) and the trunks are balanced to within 10 ps
     limit across the hierarchy
C3   In shift, the ring and port trees behind    serious   The tree builder delays the scan legs of the ring and  run P7 record: arrival of every
     the shared scan gate arrive about 240 ps              port muxes to the core tree's latency (run P7 at the   domain's flops on scan_clk;
     before the core tree                                  clock tree stage: core 498 to 556 ps, ring 519 to      own check clock_report in shift
                                                           524, port 524 to 544)
C4   A chain input delivered 30 ps after the     serious   The partition's flow counts the chain inputs from the  partition sign-off, shift hold
     mean scan flop misses hold at a chain head            mean scan flop and adds the delay for chain heads      at SS, TT and FF; flat timing
     that is clocked later than the mean                   clocked after it; the top's scan inputs keep their     in shift
                                                           30 ps minimum input delay. A lock-up latch behind
                                                           each chain input was not taken, since the spread
                                                           above the mean is a few tens of ps
C5   The south rows and the partition both       minor     The partition alone delays the MAC inputs (its port    partition sign-off, func hold;
     claim the MAC inputs' hold delay                      tree is rooted at the south pin); the south rows hold  top cell mix
                                                           the top's port buffers
C6   The south rows have no supply rails or      minor     The rows are a whole number of row pairs and get       floorplan and scan check; early
     straps and shift the partitions off the               rails, straps and taps like the band                   sign-off grid check of the top
     row grid
===  ==========================================  ========  =====================================================  =============================
