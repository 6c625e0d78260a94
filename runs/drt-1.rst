drt-1: first detailed route, stopped after its first iteration
==============================================================

Detailed route of the ``grt-1`` database at 12 threads. The run was stopped at the end of the working session after its
first iteration, so it reached neither a clean route nor the finish stage, and it decided only what the next run changes.

::

    [INFO DRT-0199]   Number of violations = 34170.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    367      0    154      0     30      0     12      0
    EOL                  0      0   2098      0    482      0    265      0     39      0      7      0      1
    Metal Spacing       67      0    784      0   1682      0    280      0     95      0     51      0      3
    Recheck              8      0   5425      0   3398      0    736      0    133      0     38      0      3
    Short                0      1   2918    128    932     27    405     21    136     10     72      2      0
    eolKeepOut           0      0  10515      0   1568      0   1048      0    201      0     24      0      3
    [INFO DRT-0267] cpu time = 05:24:38, elapsed time = 00:30:51, memory = 21770.48 (MB), peak = 24587.60 (MB)
    Total wire length = 569743 um.

Two thirds of the markers are on M2, the layer that global route filled most (44%) and that carries the rails and every pin
escape. The first iteration took 31 minutes and 24.6 GB at 12 threads. The next run raises the M2 adjustment in global
route so that the router's first pass starts from a lighter M2, and first removes the hold buffers that the wide spread of
clock latency forces (run ``cts-2``), which crowd the same rows. Not measured: the clean route, the DRC count after the
last iteration, the extracted WNS, the RC correlation and the stage-margin result.
