P2: partition with OGT_DEPTH 16 and 32 chains
==============================================

The partition was synthesized and placed again with ``OGT_DEPTH`` at 16, 32 scan chains and the
pipelined look-ahead reader.

===========================  ======================  ======================
figure                       P1                      P2
===========================  ======================  ======================
synthesized cells            67,744                  67,881
cell area                    9,014 um2               8,910 um2
placed design area           10,135 um2 (59%)        9,859 um2 (59%)
placed WNS                   -19.1 ps                -25.9 ps
placed TNS                   -2,925 ps               -17,172 ps
longest scan chain           about 485 flops         338 flops
===========================  ======================  ======================

The smaller table saved about 1,400 cells, and the faster reader added about 4,000, so the count
barely moved. The worst paths now run from ``time_value`` through the candidate stage's room
computation (switch time, grant lead and the class's close) into ``u_candidate.room``, about 38
levels of logic::

    time_value[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    u_candidate.room[189]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   -25.94 slack (VIOLATED)

WNS is within the 62 ps that the trial netlist allows, but 1,196 endpoints fail, so the candidate
stage is the first place for RTL work before the clock tree. Hold, clock tree and routing were not
run.
