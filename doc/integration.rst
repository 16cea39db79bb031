Integration notes
=================

Pennywort-SCH is delivered as the hardened top ``sch_top`` with its eight partitions and twelve SRAMs
inside. Chip integration sees only the top's ports, which the Interface chapter lists.

Hand-off views
--------------

=====================  ==================================================  =========================
view                   file                                                state
=====================  ==================================================  =========================
RTL                    ``rtl/``, file order in ``design.json``             complete
constraints, func      ``constraints/sch_top.func.sdc``                    complete
constraints, shift     ``constraints/sch_top.shift.sdc``                   complete
partition views        ``build/sch_port/abstract/`` (LEF, Liberty at SS,   from the placed partition,
                       TT and FF)                                          for the top's placement
GDS, LEF, Liberty,     ``build/sch_top/``                                  not built yet: routing is
netlist, SPEF                                                              open
=====================  ==================================================  =========================

Every view is rebuilt from the committed files by ``make``. Nothing built is committed.

Clocks and resets
-----------------

``core_clk`` must run whenever any reset is released, because the port and ring sides are cleared
through synchronized copies of the core reset. Each reset may be asserted alone at any time. The queue
manager must watch ``gnt_ready``: it sends nothing while it is low and starts again with four credits
per lane once it is high. The ring host waits two ``ring_clk`` edges after ``ring_rst_n`` rises before
it sends a packet, and keeps one packet on the ring at a time.

``test_mode`` and ``scan_en`` are held low in functional operation. In scan shift ``test_mode`` is high,
only ``scan_clk`` runs (at most 100 MHz), and ``scan_en`` is a timed input on ``scan_clk``. Capture is
not a signed-off mode.

Programming
-----------

After reset every port is enabled with its gate list off, all gates open and no shaping, so frames are
granted in strict priority at line rate. The stream table is not cleared by a reset and must be written
for every stream in use before requests name it. A gate list is written into the administrative half
entry by entry (low word, then the high word that stores the entry), followed by its base time, cycle
time and length, and takes effect through ``CONFIG_CHANGE``. Writes to the administrative list and its
parameters briefly close every gate of that port for the window check, so lists are best written
before the port carries scheduled traffic or well ahead of their change time.

Known limits
------------

- Switch time is 48-bit nanoseconds and wraps after about 78 hours. Projections and closes are compared
  modulo 2^32 ns and coarse deadlines modulo 2^24 units of 64 ns, so an overrun is flagged correctly
  only while a frame completes less than 0.5 s after its deadline.
- A ring access to the stream table waits for a cycle in which no lane uses its bank.
- The partition is about 2.6 times the requirements' estimate of 26,000 cells, so the outline is
  about 837 x 279 um rather than 600 x 200 um.
