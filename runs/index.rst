Runs
====

Every run that decided something, in order. Timing is at the slow corner in
mode ``func`` unless stated, with ideal clocks and placement parasitics until the
clock tree is built. Cells exclude taps and fill. Hold, overflow and DRC wait for
the clock tree and routing.

============  ===========  ==============  ========  =========  ==========  ====  ========  ========  =========  =====================================
run           stage        RTL             WNS ps    TNS ns     hold ps     ovf   DRC       area um2  cells      record
============  ===========  ==============  ========  =========  ==========  ====  ========  ========  =========  =====================================
trial-synth   synthesis    first copy      n/a       n/a        n/a         n/a   n/a       40,937    135,895    synthesis-trial
place-a       placement    working copy    -56.6     -30.7      not run     n/a   not run   43,711    135,848    placement-trial
place-b       placement    working copy    -141.9    -139.1     not run     n/a   not run   44,374    136,070    placement-trial
sweep-24      synthesis    4b797a6         n/a       n/a        n/a         n/a   n/a       40,757    133,028    synthesis-trial
sweep-32      synthesis    4b797a6         n/a       n/a        n/a         n/a   n/a       41,297    137,458    synthesis-trial
sweep-40      synthesis    4b797a6         n/a       n/a        n/a         n/a   n/a       41,865    142,645    synthesis-trial
gates-32      synthesis    4b797a6         n/a       n/a        n/a         n/a   n/a       38,000    99,968     synthesis-trial
run1          placement    working copy    -29.8     -5.55      not run     n/a   not run   40,786    102,761    run1
run2          placement    8f4562a         +2.0      0          not run     n/a   not run   40,962    102,683    run2
mutants-land  bench        8f4562a         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
coverage      bench        87f8e5a         n/a       n/a        n/a         n/a   n/a       n/a       n/a        coverage
run3-cts      clock tree   8f4562a         -10.4     -0.03      -207.7      n/a   not run   43,013    122,748    run3
run3-grt      global rt.   8f4562a         -250.1    -7.40      -336.3      0     not run   43,069    123,259    run3
run3          routed       8f4562a         -186.6    -18.7      -291.9      0     10        43,069    123,259    run3
run4-place    placement    af345eb         -47.1     -5.29      not run     n/a   not run   40,948    103,048    run4
run4-cts      clock tree   af345eb         -99.6     -0.91      +4.6        n/a   not run   42,631    117,865    run4
run4-grt      global rt.   af345eb         -595.5    -177.4     -363.2      0     not run   42,842    118,968    run4
coverage-m2   bench        b4c37fd         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
mutants-m2    bench        3abf179         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
run4-regions  placement    af345eb         +0.2      0          not run     n/a   not run   41,065    104,551    run5
run4-grt-ra   global rt.   af345eb         -75.6     -5.03      -39.1       0     not run   42,842    118,968    run5
run5-place    placement    b4c37fd         -27.9     -2.26      not run     n/a   not run   41,101    105,479    run5
run5-cts      clock tree   b4c37fd         -183.4    -3.53      -2.1        n/a   not run   42,732    119,654    run5
run6          routed       b4c37fd         -147.3    -13.78     -17.7       0     1         42,928    120,692    run6
run8-cts      clock tree   b4c37fd         -153.7    -12.1      not run     n/a   not run   n/a       n/a        run6
mutants-adm   bench        433d1df         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
run9-synth    synthesis    d02c878         n/a       n/a        n/a         n/a   n/a       n/a       108,969    run9
run9-place    placement    d02c878         -8.0      -0.87      not run     n/a   not run   n/a       n/a        run9
run9-cts      clock tree   d02c878         -0.2      -2.04      +8.0        n/a   not run   n/a       n/a        run9
run9-grt      global rt.   d02c878         +0.2      0          +8.2        0     not run   n/a       n/a        run9
run9          routed       d02c878         -52.7     -2.44      -17.5       0     1         44,229    128,497    run9
run10-synth   synthesis    78a5bcf         n/a       n/a        n/a         n/a   n/a       n/a       109,263    run10
run10-place   placement    78a5bcf         +1.9      0          not run     n/a   not run   n/a       n/a        run10
run10-cts     clock tree   78a5bcf         -27.6     -2.07      +8.0        n/a   not run   n/a       n/a        run10
run10-grt     global rt.   78a5bcf         +0.2      0          +8.0        0     not run   n/a       n/a        run10
run10         routed       78a5bcf         -56.9     -4.84      -29.7       0     0         44,341    129,134    run10
mutants-ws    bench        78a5bcf         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
mutants-fix   bench        d0edd6e         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
mutants-t4    bench        a899c28         n/a       n/a        n/a         n/a   n/a       n/a       n/a        bench
run11-place   placement    78a5bcf         +1.9      0          not run     n/a   not run   n/a       n/a        run11
run11-cts     clock tree   78a5bcf         -1.7      -0.002     +8.0        n/a   not run   n/a       n/a        run11
run11-grt     global rt.   78a5bcf         +0.05     0          +8.0        0     not run   n/a       n/a        run11
run11         routed       78a5bcf         -18.5     -0.26      -23.5       0     0         n/a       129,595    run11
run12-place   placement    a899c28         +0.4      0          not run     n/a   not run   n/a       n/a        run12
run12-cts     clock tree   a899c28         -27.3     -0.027     +8.0        n/a   not run   n/a       n/a        run12
run12-grt     global rt.   a899c28         +0.12     0          +8.0        0     not run   n/a       n/a        run12
run12         routed       a899c28         -42.6     -0.08      -0.02       0     0         n/a       128,110    run12
run13         routed       a899c28         -12.4     -0.012     +0.14       0     0         n/a       128,110    run13
run14-place   placement    96245ab         -2.2      -0.024     not run     n/a   not run   n/a       n/a        run14
run14-cts     clock tree   96245ab         +0.12     0          +8.0        n/a   not run   n/a       n/a        run14
run14-grt     global rt.   96245ab         +0.15     0          +8.1        0     not run   n/a       n/a        run14
run15-cts     clock tree   96245ab         +0.12     0          +8.0        n/a   not run   n/a       n/a        run15
run15-grt     global rt.   96245ab         +0.15     0          +8.1        0     not run   n/a       n/a        run15
run15         routed       96245ab         -27.9     -0.530     -0.3        0     0         n/a       n/a        run15
run16         routed       96245ab         -29.3     -0.343     +7.7        0     0         n/a       129,930    run16
run18         routed       96245ab         -17.4     -0.120     -15.7       0     0         n/a       n/a        run18
run17         routed       96245ab         +1.4      0          -9.9        0     0         n/a       n/a        run17
run19         routed       96245ab         +1.4      0          +5.9        0     0         n/a       130,070    run19
run20-cts     clock tree   9f8a9ec         -63.3     -0.068     +8.0        n/a   not run   42,350    133,738    run20
run20-grt     global rt.   9f8a9ec         +0.17     0          +8.0        0     not run   42,664    133,962    run20
run20-route   routed       9f8a9ec         -53.6     -4.39      -24.8       0     0         n/a       n/a        run20
run20         routed       9f8a9ec         -3.0      -0.003     -14.8       0     0         n/a       n/a        run20
run21-cts     clock tree   6fc4b7f         -68.2     -0.077     +8.0        n/a   not run   n/a       n/a        run21
run21-grt     global rt.   6fc4b7f         +0.04     0          +8.0        0     not run   n/a       133,657    run21
run21-route   routed       6fc4b7f         -69.6     -4.28      -16.1       0     0         n/a       n/a        run21
run21         routed       6fc4b7f         +1.2      0          +3.0        0     0         n/a       n/a        run21
run22-cts     clock tree   2da7e79         -61.5     -0.062     +8.0        n/a   not run   n/a       n/a        run22
run22-grt     global rt.   2da7e79         +0.35     0          +8.1        0     not run   n/a       130,725    run22
run22-route   routed       2da7e79         -49.3     -3.98      -17.6       0     0         n/a       n/a        run22
run22         routed       2da7e79         +1.4      0          +2.4        0     0         n/a       n/a        run22
run24-cts     clock tree   ed0178e         +0.3      n/a        +8.0        n/a   not run   n/a       127,833    run24
run24-grt     global rt.   ed0178e         +1.32     n/a        +8.05       0     not run   n/a       130,743    run24
run24-route   routed       ed0178e         -81.5     -5.94      -24.1       0     0         n/a       n/a        run24
============  ===========  ==============  ========  =========  ==========  ====  ========  ========  =========  =====================================

Area is the flow's design area with the macros (23,896 um2). The bench runs that
decided something are recorded in latency. From the clock tree on, timing has
propagated clocks, hold is over both corners, and the RTL column names the RTL
that the layout was made from. Run6's routed row is the sign-off's timing (``signoff run``, extracted
parasitics, worst hold over both corners in ``func``) and the router's markers; run8-cts is its tree's setup
repair alone (ungated port registers, commit d9c784d, reverted). Run13 is run12's layout from the ECO stage on, with the
ECO of commit 72a5c47. Run18's row is the ECO's measurement after its reroute and before the touch-up (the
flow's extraction, commit 89f972c); its later touch-up trial read +5.2 ps. Run17's row is the ECO's setup after the touch-up (flow) and
sign-off's hold at FF, with 93 nets open after the touch-up. Run19's row is sign-off's setup and hold (``SIGNOFF PASS``), on run17's routed
database through the ECO of commit 07b9e51. Run20-route is the ECO's measurement of the routed layout; run20's
row is the ECO touch-up's last setup on the extraction and the ``shift`` hold at FF after the reroute, before the
touch-up stopped the stage (FLW-0979); with its size changes put back (5e688bd) the touch-up read -10.2 ps. Run21-route is the ECO's measurement of run21's routed
layout (commit 6fc4b7f's stages, the ECO's SDC order of d261264); run21's row is the ECO's last measurement on the
flow's extraction after the fix sessions of d95ab8e, with 16 pins still over the slew limit and no sign-off. Run22-route is
the ECO's measurement of run22's routed layout (RTL of a078cd9, stages of 2da7e79); run22's row is sign-off's setup and hold, equal to the ECO's last measurement, on a layout whose sign-off failed ``crossings`` on the port gate of a078cd9 (mended in 54fcd86). Run24's rows are of the head's RTL (ed0178e) with the tree stage of 635ae2e; its tree and global-route rows are the repair's last figures on their estimates (hold: the shift session's and the repair's), and run24-route is the ECO's measurement of the routed layout.
