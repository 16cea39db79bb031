B2: a port with its gate list on and no list running never grants after 2^26 ns
===============================================================================

A coverage study of the testbench built extra directed cases from the reference model. A case that
starts at a switch time of 70 ms, with ``PORT_CTRL`` bit 2 (gate list on) set on a port that has no
operating list, failed::

    BENCH FAIL port 5 is missing 1 expected events, the next being 005 (cycle 6608, 8464.4 ns)

The same case passed at 60 ms and failed at 2 s, and a port whose list was armed with its base time
20 us ahead failed in the same way. ``STATUS`` still read gates 0xFF, so the gate engine was right and
the fault was in the look-ahead reader.

Cause
-----

Each scan is rebased to the end of the engine's current entry when that end has passed, so that a
lagging engine does not shift the horizon. While no list runs, the engine never updates its entry
end, which stays at 0 after reset or at the end of the last list. The rebase then equals the whole
time since that end. Beyond 2^26 ns the clamp saturates the reference, the horizon and the first
entry's end at the same limit, no entry is live at the reference, and every class reads as closed.
The directed cases all start at 1 ms, and the workload's list ports spend only a few hundred ns in
that state, so no run reached it.

Fix
---

The rebase now applies only while a list is walked (``SCAN_LAG`` in the look-ahead reader). With no
list running the default gates hold from the scan start, as the specification gives. The failing
cases pass on the fixed RTL (commit 56e7283). The same commit writes four constructs that Icarus 13
refuses (an enum assigned from ``?:`` and bit selects of loop-indexed packed arrays) in equivalent
forms, so that the four-state simulation can compile the RTL.

The testbench gains a directed case for this state, which fails on the RTL before the fix.
