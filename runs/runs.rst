Runs
====

Runs of each level at the slow corner for setup and the fast corner for hold, with 5% derates and 27 ps
setup uncertainty. Placement runs use ideal clocks, and later stages the built tree. Overflow is the
global router's total after layer assignment, and DRC the detailed router's count. Area is the cell area
without macros; each run's record gives its netlist and settings.

==================  ===========  ==========  ========  ========  =========  ========  =====  ===========  ===================
run                 level        stage       WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC    area (um2)   die (um)
==================  ===========  ==========  ========  ========  =========  ========  =====  ===========  ===================
context-place-1     frx_context  placement   -163.4    -27.6     -12.2      not run   n/a    4,682        79.38 x 146.07
gather-place-1      frx_gather   placement   +7.5      0         -12.2      not run   n/a    5,457        347.54 x 70.20
context-place-2     frx_context  placement   -6.1      -0.019    -12.2      not run   n/a    3,912        79.38 x 129.06
gather-place-2      frx_gather   placement   -6.8      -0.014    -12.2      not run   n/a    5,675        347.54 x 71.55
context-place-3     frx_context  placement   -8.5      -0.056    -12.2      not run   n/a    3,911        79.38 x 129.06
gather-place-3      frx_gather   placement   +2.9      0         -12.2      not run   n/a    5,698        347.54 x 71.55
context-place-4     frx_context  placement   -9.4      -0.028    -12.2      not run   n/a    3,962        79.38 x 129.87
top-place-1         frx_top      placement   -5,291    -6,204    -5,259     not run   n/a    10,493       441.18 x 259.47
top-place-2         frx_top      placement   -267.1    -75.9     +14.9      not run   n/a    10,544       441.18 x 259.47
top-place-3         frx_top      placement   +0.4      0         +15.0      not run   n/a    10,607       441.61 x 260.01
top-place-4         frx_top      placement   +3.5      0         +15.0      not run   n/a    10,587       441.61 x 260.01
top-grt-1           frx_top      global rt.  n/a       n/a       n/a        12,478    n/a    10,587       441.61 x 260.01
top-grt-2           frx_top      global rt.  +5.9      0         +14.2      5,832     n/a    10,654       441.61 x 260.01
context-place-5     frx_context  placement   -15.8     -0.035    -7.7       not run   n/a    4,420        79.38 x 140.40
gather-place-4      frx_gather   placement   -30.6     -0.059    -7.5       not run   n/a    6,234        347.54 x 74.79
context-route-1     frx_context  global rt.  -2.6      -0.005    +2.2       2 gcells  n/a    4,955        79.38 x 140.40
gather-route-1      frx_gather   global rt.  -19.7     -0.347    +4.5       594       n/a    6,931        347.54 x 74.79
top-grt-3           frx_top      global rt.  -33.5     -0.096    +18.7      4,498     n/a    12,252       452.90 x 266.49
gather-route-1b     frx_gather   global rt.  -41.7     -1.438    +0.8       129       n/a    6,943        347.54 x 74.79
context-place-6     frx_context  placement   -26.3     -0.105    -7.7       not run   n/a    4,416        79.38 x 140.40
gather-place-5      frx_gather   placement   -1.8      -0.005    -7.8       not run   n/a    6,204        347.54 x 74.79
top-place-7         frx_top      placement   -5.0      -0.008    +17.6      not run   n/a    12,255       452.90 x 266.49
top-grt-4           frx_top      global rt.  n/a       n/a       n/a        2,178     n/a    12,255       452.90 x 266.49
top-grt-4b          frx_top      global rt.  n/a       n/a       n/a        527       n/a    12,255       452.90 x 266.49
context-route-2     frx_context  global rt.  -6.8      -0.016    +2.7       0         n/a    4,956        79.38 x 140.40
context-route-2     frx_context  det. route  -3.9      -0.012    +0.7       0         4      4,956        79.38 x 140.40
gather-route-2      frx_gather   global rt.  -20.9     -0.026    +5.0       30        n/a    7,009        347.54 x 74.79
gather-route-2      frx_gather   det. route  -36.3     -0.072    -7.6       30        0      7,009        347.54 x 74.79
context-route-2     frx_context  ECO         +0.7      0         +1.9       0         4      4,957        79.38 x 140.40
gather-route-2      frx_gather   ECO         +1.1      0         -6.0       30        0      7,012        347.54 x 74.79
top-size-1          frx_top      synthesis   n/a       n/a       n/a        not run   n/a    n/a          n/a
top-place-8         frx_top      placement   +6.4      0         +18.6      not run   n/a    12,138       452.30 x 266.49
top-cts-1           frx_top      tree        n/a       n/a       n/a        not run   n/a    n/a          452.30 x 266.49
context-place-7     frx_context  placement   -12.0     -0.088    +17.8      not run   n/a    4,458        79.38 x 140.40
context-route-3     frx_context  tree        -3.5      -0.009    +4.9       not run   n/a    4,798        79.38 x 140.40
context-route-3     frx_context  global rt.  -1.2      -0.002    +1.7       0         n/a    4,938        79.38 x 140.40
context-route-3     frx_context  det. route  -5.9      -0.009    +1.3       0         2      4,938        79.38 x 140.40
context-route-3     frx_context  ECO         +0.3      0         +2.1       0         2      4,938        79.38 x 140.40
top-cts-2           frx_top      tree        -108.0    -0.428    -57.0      not run   n/a    13,895       452.30 x 266.49
gather-place-6      frx_gather   placement   +0.3      0         +17.4      not run   n/a    6,324        347.54 x 74.79
gather-route-3      frx_gather   tree        +0.6      0         +4.9       not run   n/a    6,914        347.54 x 74.79
gather-route-3      frx_gather   global rt.  -24.8     -0.028    +5.0       4 gcells  n/a    7,096        347.54 x 74.79
gather-route-3      frx_gather   det. route  -51.5     -0.097    -7.3       4 gcells  0      7,096        347.54 x 74.79
gather-route-3      frx_gather   ECO         -25.5     -0.051    +1.6       4 gcells  0      7,102        347.54 x 74.79
top-place-9         frx_top      placement   -16.7     -0.037    -56.7      not run   n/a    12,055       452.30 x 266.49
top-cts-3           frx_top      tree        -210.0    -0.576    -4.8       not run   n/a    13,623       452.30 x 266.49
top-grt-5           frx_top      global rt.  n/a       n/a       n/a        24,056    n/a    13,623       452.30 x 266.49
context-eco-1       frx_context  ECO fix     +0.2      0         +2.1       not run   0      4,938        79.38 x 140.40
gather-eco-1        frx_gather   ECO fix     +2.4      0         -2.3       not run   0      7,103        347.54 x 74.79
gather-eco-1        frx_gather   VT swap     +1.1      0         +2.0       not run   n/a    7,103        347.54 x 74.79
top-place-10        frx_top      placement   0.0       0         -57.1      not run   n/a    12,097       452.30 x 266.49
top-cts-4           frx_top      tree        -70.0     -0.343    -8.8       not run   n/a    13,658       452.30 x 266.49
top-grt-6           frx_top      global rt.  n/a       n/a       n/a        6,174     n/a    13,658       452.30 x 266.49
top-place-11        frx_top      placement   -7.6      -0.014    -55.3      not run   n/a    12,169       452.30 x 266.49
top-route-1         frx_top      tree        -204.4    -0.368    -175.4     not run   n/a    13,950       452.30 x 266.49
top-route-1         frx_top      global rt.  n/a       n/a       n/a        934       n/a    13,950       452.30 x 266.49
top-route-1         frx_top      det. route  -337.9    -161.4    -254.9     934       0      13,950       452.30 x 266.49
top-route-1         frx_top      final       -337.9    n/a       -254.9     934       0      n/a          452.30 x 266.49
top-place-12        frx_top      placement   -8.2      n/a       -54.5      not run   n/a    n/a          452.30 x 266.49
top-route-2         frx_top      tree        -158.0    -0.231    -3.7       not run   n/a    n/a          452.30 x 266.49
top-route-2         frx_top      global rt.  n/a       n/a       n/a        610       n/a    n/a          452.30 x 266.49
top-route-2         frx_top      det. route  -332.5    n/a       -200.7     610       20     n/a          452.30 x 266.49
top-route-2         frx_top      final       -332.5    n/a       -100.3     610       20     n/a          452.30 x 266.49
top-eco-1           frx_top      ECO         -29.8     n/a       +2.0       n/a       n/a    n/a          452.30 x 266.49
top-cts-6           frx_top      tree        -172.2    n/a       -9.3       not run   n/a    n/a          452.30 x 266.49
top-route-3         frx_top      tree        -158.0    -0.231    -3.7       not run   n/a    n/a          452.30 x 266.49
top-route-3         frx_top      global rt.  -221.6    n/a       -125.5     654       n/a    n/a          452.30 x 266.49
top-route-3         frx_top      det. route  n/a       n/a       n/a        654       16     n/a          452.30 x 266.49
top-route-3         frx_top      final       -318.7    n/a       -106.3     654       16     14,094       452.30 x 266.49
top-cts-7           frx_top      tree        n/a       n/a       n/a        not run   n/a    n/a          452.30 x 266.49
gather-place-7      frx_gather   placement   -2.1      -0.003    +16.3      not run   n/a    6,331        347.54 x 74.79
gather-route-4      frx_gather   tree        +0.8      0         +5.0       not run   n/a    6,874        347.54 x 74.79
gather-route-4      frx_gather   global rt.  -114.6    -0.115    +4.9       3 gcells  n/a    7,044        347.54 x 74.79
top-route-4         frx_top      tree        -150.5    -0.267    +4.6       not run   n/a    14,048       452.30 x 266.49
top-route-4         frx_top      global rt.  -104.1    -10.086   -80.0      659       n/a    14,084       452.30 x 266.49
top-route-4         frx_top      det. route  -181.6    -43.490   -189.2     659       0      14,084       452.30 x 266.49
top-route-4         frx_top      final       -181.6    n/a       -81.9      659       0      14,085       452.30 x 266.49
context-reclaim-1   frx_context  func. ECO   -241.0    -7.159    +2.1       n/a       n/a    n/a          79.38 x 140.40
top-cts-8           frx_top      tree        -147.0    -0.685    +3.7       not run   n/a    13,909       452.30 x 266.49
top-cts-8           frx_top      global rt.  -181.3    -26.317   -24.8      573       n/a    13,927       452.30 x 266.49
top-eco-2           frx_top      ECO         -91.0     n/a       +5.0       n/a       n/a    n/a          452.30 x 266.49
top-eco-2           frx_top      det. route  -144.5    -8.843    -51.9      704       5      14,727       452.30 x 266.49
top-eco-2           frx_top      final       -144.5    n/a       -51.9      704       5      14,727       452.30 x 266.49
context-reclaim-2   frx_context  ECO patch   -246.1    -11.720   -12.8      n/a       n/a    n/a          79.38 x 140.40
context-reclaim-2   frx_context  final       -333.7    -28.112   +2.4       n/a       0      4,972        79.38 x 140.40
top-route-5         frx_top      det. route  -240.4    -79.526   -166.7     573       0      13,927       452.30 x 266.49
top-route-5         frx_top      final       -240.4    n/a       -34.7      573       0      13,927       452.30 x 266.49
top-eco-3           frx_top      ECO         -126.5    n/a       -0.4       n/a       n/a    n/a          452.30 x 266.49
top-eco-4           frx_top      ECO         -125.9    n/a       +5.0       n/a       n/a    n/a          452.30 x 266.49
gather-route-4      frx_gather   det. route  -110.1    -0.150    -7.6       3 gcells  0      7,044        347.54 x 74.79
gather-route-4      frx_gather   final       +2.2      0         +2.0       3 gcells  0      7,052        347.54 x 74.79
context-route-4     frx_context  det. route  -5.9      -0.009    +1.3       n/a       2      4,938        79.38 x 140.40
context-route-4     frx_context  final       +0.8      0         +2.1       n/a       0      4,938        79.38 x 140.40
gather-route-5      frx_gather   det. route  -110.1    -0.150    -7.6       n/a       0      7,044        347.54 x 74.79
gather-route-5      frx_gather   final       +2.2      0         +2.0       n/a       0      7,052        347.54 x 74.79
top-place-13        frx_top      placement   -85.2     -0.140    +18.1      not run   n/a    12,813       456.03 x 268.38
context-reclaim-3   frx_context  ECO patch   -242.6    -9.129    -12.8      n/a       n/a    n/a          79.38 x 140.40
context-reclaim-3   frx_context  final       -294.8    -19.830   +2.2       n/a       0      4,979        79.38 x 140.40
top-route-6         frx_top      global rt.  -246.8    -39.291   -30.8      271       n/a    n/a          452.30 x 266.49
top-route-6         frx_top      det. route  -245.4    -92.199   -147.0     271       0      13,939       452.30 x 266.49
top-route-7         frx_top      global rt.  -202.0    -22.072   -18.6      234       n/a    n/a          456.03 x 268.38
top-route-7         frx_top      det. route  -222.3    -40.433   -166.6     234       0      14,774       456.03 x 268.38
top-route-8         frx_top      placement   -57.0     -0.386    +18.0      not run   n/a    12,268       452.74 x 266.49
top-route-8         frx_top      tree        -82.6     -0.921    +4.7       not run   n/a    13,923       452.74 x 266.49
top-route-8         frx_top      global rt.  -332.4    -38.641   -20.8      1,601     n/a    13,961       452.74 x 266.49
top-grt-9b          frx_top      tree        -42.5     -0.243    +1.1       not run   n/a    14,272       452.25 x 266.49
top-route-9         frx_top      placement   +0.2      0         +18.9      not run   n/a    12,601       452.25 x 266.49
top-route-9         frx_top      tree        -98.4     -0.750    +1.1       not run   n/a    14,338       452.25 x 266.49
top-route-9         frx_top      global rt.  -133.6    -14.931   -20.0      206       n/a    14,374       452.25 x 266.49
top-route-9         frx_top      det. route  -186.5    -44.716   -151.0     206       0      14,374       452.25 x 266.49
top-route-9         frx_top      ECO         -84.5     -0.498    +3.5       n/a       n/a    n/a          452.25 x 266.49
top-grt-10          frx_top      placement   -39.4     -0.062    +19.0      not run   n/a    12,788       452.25 x 266.49
top-grt-10          frx_top      tree        -19.2     -0.686    +4.6       not run   n/a    14,511       452.25 x 266.49
top-grt-10          frx_top      global rt.  -105.8    -53.476   -19.4      273       n/a    14,534       452.25 x 266.49
top-grt-10          frx_top      det. route  -182.1    -112.207  -172.7     273       0      n/a          452.25 x 266.49
top-route-10        frx_top      ECO         -18.2     n/a       -1.3       n/a       n/a    n/a          452.25 x 266.49
top-route-10        frx_top      ECO route   -177.0    -26.987   -7.8       26        0      14,782       452.25 x 266.49
top-route-10        frx_top      final       -177.0    -26.80    -32.3      26        0      14,782       452.25 x 266.49
top-route-11        frx_top      placement   -2.6      -0.011    +18.8      not run   n/a    13,065       452.25 x 266.49
top-route-11        frx_top      tree        -33.3     -3.650    +4.6       n/a       n/a    n/a          452.25 x 266.49
top-route-11        frx_top      global rt.  -221.9    -107.347  -33.7      830       n/a    14,750       452.25 x 266.49
top-route-11        frx_top      det. route  -333.7    -180.943  -148.7     830       0      14,750       452.25 x 266.49
top-route-11        frx_top      ECO         -72.0     n/a       +5.0       n/a       n/a    n/a          452.25 x 266.49
top-route-11        frx_top      ECO route   -162.4    -58.132   -9.1       n/a       1      15,072       452.25 x 266.49
top-route-11        frx_top      final       -162.4    -53.964   -151.3     n/a       1      15,072       452.25 x 266.49
top-ir-2e           frx_top      placement   -1.5      -0.005    +18.8      not run   n/a    12,789       452.25 x 266.49
top-ir-2e           frx_top      tree        -32.4     -1.335    +4.7       not run   n/a    14,525       452.25 x 266.49
top-ir-2e           frx_top      global rt.  -125.0    -58.045   -17.4      308       n/a    14,562       452.25 x 266.49
context-route-5     frx_context  final       -0.4      0         +2.1       n/a       0      4,938        79.38 x 140.40
context-reclaim-4   frx_context  final       -298.0    -27.625   +2.1       n/a       0      4,974        79.38 x 140.40
gather-route-6a     frx_gather   placement   -83.4     -9.436    +16.5      not run   n/a    6,719        347.54 x 74.79
gather-route-6      frx_gather   placement   -3.7      -0.021    +17.4      not run   n/a    6,671        347.54 x 74.79
gather-route-6      frx_gather   global rt.  -197.1    -27.066   n/a        762       n/a    n/a          347.54 x 74.79
gather-route-7b     frx_gather   placement   -1.6      -0.007    +17.1      403       n/a    6,781        347.54 x 74.79
gather-route-7c     frx_gather   placement   -11.7     -0.083    +17.9      44        n/a    6,700        347.54 x 74.79
gather-route-7c     frx_gather   tree        -139.0    n/a       n/a        not run   n/a    n/a          347.54 x 74.79
gather-route-7      frx_gather   placement   -12.7     -0.049    +17.5      not run   n/a    6,693        347.54 x 74.79
gather-route-7      frx_gather   tree        -61.9     -4.580    +2.7       not run   n/a    7,336        347.54 x 74.79
gather-route-7      frx_gather   global rt.  -106.6    -53.221   -47.3      65        n/a    7,481        347.54 x 74.79
gather-route-7      frx_gather   det. route  -128.7    -71.735   -22.4      65        0      7,481        347.54 x 74.79
gather-route-7      frx_gather   ECO         -62.6     -8.486    +2.0       n/a       n/a    n/a          347.54 x 74.79
gather-route-8      frx_gather   placement   -3.1      -0.020    +17.6      not run   n/a    7,187        347.54 x 74.79
gather-route-8      frx_gather   tree        -0.0      -0.000    -0.4       not run   n/a    7,791        347.54 x 74.79
gather-route-8      frx_gather   global rt.  -195.4    -8.864    -59.4      23        n/a    7,942        347.54 x 74.79
gather-route-8      frx_gather   det. route  -227.1    -10.191   -45.6      23        0      7,942        347.54 x 74.79
gather-route-8      frx_gather   ECO         +0.0      0         +1.9       n/a       n/a    n/a          347.54 x 74.79
gather-route-8      frx_gather   ECO route   -165.9    -6.800    +0.4       n/a       0      8,012        347.54 x 74.79
gather-route-8      frx_gather   fix         -55.9     -1.257    -11.2      n/a       0      n/a          347.54 x 74.79
gather-route-8      frx_gather   final       -73.5     -1.230    -31.0      n/a       0      8,012        347.54 x 74.79
gather-route-8      frx_gather   sign-off    -55.1     -1.212    -13.5      n/a       n/a    n/a          347.54 x 74.79
gather-route-8      frx_gather   close       -9.0      n/a       +6.6       n/a       n/a    n/a          347.54 x 74.79
gather-route-8      frx_gather   close rt.   -44.0     -0.094    -9.1       n/a       0      8,197        347.54 x 74.79
gather-route-8      frx_gather   last        +2.0      n/a       +18.0      n/a       n/a    n/a          347.54 x 74.79
==================  ===========  ==========  ========  ========  =========  ========  =====  ===========  ===================

context-place-3 and gather-place-3 repeat the second runs with repair buffers joined to the supplies and
scan_en held low by case analysis in functional mode; their netlists are unchanged. The context netlist of
runs 2 and 3 predates the highest-end rule; context-place-4 places the current one. top-place-1 timed the
partitions by views that carried their unbuffered clock nets as insertion delay.
top-place-2 timed scan_en as a functional signal; its register-to-register worst slack was -119.5 ps.
top-grt-2 is the global route of top-place-5 and top-grt-3 that of top-place-6; their slack columns are
the placement's. gather-route-1 gives the clock tree stage's slack, since its global route did not
converge; gather-route-1b is its second run, on the wider west gap, whose repair after global route
stopped on an internal error of the router (GRT-0228). context-route-1 gives the global route's slack;
its detailed route was stopped with 995 violations left after three passes (see its record).

context-place-6, gather-place-5 and top-place-7 are the runs of commit d6b59c2: straps at 10.8 um, lanes
between the partitions at 555 ps, the gather's reset and scan ports at its west end. top-place-7 used
the placed views of the other two; top-grt-4 and top-grt-4b are trial global routes of it with the
stock 0.25 adjustment and with 0.10 on M6 and M7. The route rows give the slack of each stage's own
report on its parasitics; the sign-off figures are in each record. top-size-1 counts the cells of the
top's synthesized netlist in three variants and places nothing. Its record gives synthesis slack only as
a bound (66.5 ps or better in every variant). The netlist it settled on, without the dead queue field and
with SYNTH_OPT_HIER (commit c31364b), is the one that top-place-8 places on the routed views. The tree
stage on it, top-cts-1, was stopped in its padding step after 49 buffers and before any repair, and its
record gives insertion delays alone.

context-place-7 and context-route-3 are the context runs with port buffers at placement and 1.08 um between
the stacked SRAMs; the stages from the tree on are those of commit ec28b8f. top-cts-2 is the top's tree of
its own, on top-place-8; its area counts 15,569 hold buffers, and its hold figure is that of a repair
stopped at the resizer's buffer limit.
gather-place-6 and gather-route-3 are the gather runs with the M6 straps at 5.4 um and port buffers at
placement, on the same stages as context-route-3; their overflow column gives gcells, as the stage's
report counts them.
top-place-9 and top-cts-3 are the top on the routed views of context-route-3 and gather-route-3, with the
data ports' registers seeded beside their pins and the chains reordered along the clock leaves (commit
252ca5d); top-grt-5 is their global route with five passes against overflow, stopped after the first
report. Its overflow lay at the seeded west edge, and the seeding was taken out again.
context-eco-1 and gather-eco-1 continue the databases of context-route-3 and gather-route-3 through the fix
stage and, in the gather, the threshold-voltage swap stage; their slack columns are those of each stage's
own report, with the constraints read after the extracted wires.
top-place-10, top-cts-4 and top-grt-6 place the top without the seeding (commit a19ae17); their global
route, stopped in the repair after it, left the overflow at the west pins. top-place-11 and top-route-1
start from the pin stage with the west pins spread along the edge; the global-route rows of top-grt-6
and top-route-1 come before any repair, so they give no slack.

top-route-1's detailed-route row (flow of commit b7c5a27) is the stage's own report on its extracted
wires, with both corners loaded in one session. Its area is that of the tree stage, since no repair ran
after it (84,275 cells at both). The final rows give the sign-off's slack on the final database, setup at
SS and hold at FF, and the sign-off reports no TNS. Their DRC column stays the router's count. The
sign-off's deck found 124 M6.W.2 and 5 M7.W.2 markers in top-route-1, and none in top-route-2 and
top-route-3 on the 249 of the die's 1,242 windows that it drew. The later top runs keep the die of the
top-place-10 floorplan.
top-place-12 and the top-route-2 rows are the top at flow commit ab17dc2 from the pin stage on, with the
clock pin facing the gather's on M7, tree repeaters at most 80 um apart and scan_en freed while the tree
stage repairs. The placement's record gives no TNS. The scan reorder of this pass broke one functional
net, which the sign-off found (equiv, gatesim and rtl fail), and the sign-off run was stopped before its
clocks, routing, macros and constraint checks without writing its figures. top-eco-1 is the ECO stage on
top-route-2's routed database. Its row gives the repair's figures on the extracted wires. The incremental
global route of 29,268 nets that followed never ended, so the row has no overflow or DRC. top-cts-6 is the
clock gate clone trial on top-place-12, in the form where the clones drive their groups, and its step left
the flow at commit 204294a. The form with subtrees behind the clones was stopped, and neither form was
taken.
top-route-3 runs top-route-2 again from the tree stage at flow commit 13e6c5f, with the scan reorder
fixed. Its tree row repeats top-route-2's, which its record gives as the same figure for figure. Its
global route reports slack and its detailed route none. Its final stage's own report, with both corners
loaded, read -318.7 ps setup and -197.9 ps hold, and its final area is the cell area that its sign-off
recorded. The 20 and 16 router markers of top-route-2 and top-route-3 lie on the clock port's net where it
crosses the gather on M7.
top-cts-7 is four tree-stage trials (A to D) on top-place-12, each stopped after the partition feeds and
the register padding and before repair. Their record gives clock arrivals alone, so the four share one
row. Trial A, the clock pin drawn across the gather as a trunk, went into the flow at commit db01d1a.
gather-place-7 places the gather on the m5 grid set by the SRAM column pitch (commit c43c610), and
gather-route-4 builds and routes it with the tree balance of commit 36c63f5; its global-route row gives
the slack of that stage's own report, and its detailed route was stopped by the machine running out of
memory.

top-route-4 runs top-place-12 again from the tree stage at flow commit 94b1f91, with the clock pin drawn
across the gather as the trunk and the pad chains balanced on the first global route. Its detailed-route
row is the stage's own report on its extracted wires with both corners loaded, and its final row the
sign-off's slack (setup at SS, hold at FF) and the cell area that its sign-off recorded.
context-reclaim-1 is the functional ECO of the ECO revision on the routed database of context-eco-1, with
its figures from the stage's own report on the placed patch before routing; its detailed route was stopped
(see its record).
top-cts-8 runs top-place-12 again through the tree stage and the first global route at flow commit
ecaee37, with the top's designed tree; both rows are the stages' own reports, and setup and hold are not
repaired on the global route.
top-eco-2 repairs top-route-4's routed database on its extracted wires (5_3_eco_top) and routes the
repaired design again from the start (5_4_eco_route). Its ECO row gives the repair stage's own figures on
those wires, with estimates on the changed nets, at SS for setup and at the worst corner for hold. Its
detailed-route row is the route stage's own report, and its final row the sign-off's slack (setup at SS,
hold at FF) with the route stage's cell area.
context-reclaim-2 makes the same change as a netlist patch on the same database; its first row gives the
stage's own report on the placed patch before routing, and its final row the final stage's report on the
extracted wires.
top-route-5 routes top-cts-8's global route of the designed tree in detail at flow commit cb56d9a. Its
detailed-route row is the stage's own report with both corners loaded, and its final row the sign-off's
slack (setup at SS, hold at FF). gather-route-4's detailed-route row is its route run again, the stage's
own report with both corners loaded, and its final row the sign-off's slack (setup at SS, hold at FF) with
the final stage's cell area, after its ECO and fix stages were run again (see its record).
top-eco-3 repairs top-route-5's routed database on its extracted wires; its ECO row gives the repair
stage's own figures at SS for setup and at the worst corner for hold, and its route had not ended (see its
record).
top-eco-4 trims the clock tree of top-route-5's routed database on its extracted wires before the same
repair; its ECO row gives the repair stage's own figures (setup at SS, hold at FF), and no route ran on it
(see its record).
context-route-4 and gather-route-5 rebuild the partitions from a clean checkout of commit fe73d96; each
detailed-route row is the stage's own report, and each final row the sign-off's slack (setup at SS, hold at FF).
top-place-13 places the RTL change of runs/top-place-13.patch, whose crossbar selects the granted request a cycle after
the grant, on the placed partitions; its row is the detailed placement's own report. The base RTL placed
beside it the same way stopped in detailed placement (see its record).
context-reclaim-3 is the ECO patch with split cones on the routed base of context-route-4; its ECO patch row
is the stage's repair figures and its final row the sign-off's slack (setup at SS, hold at FF).
top-route-6 routes the top of commit fe73d96 on the partitions of context-route-4 and gather-route-5, and
top-route-7 the retimed crossbar of top-place-13 beside it; their rows are the stages' own reports.
top-route-8 puts the pull register on an enable and the crossbar's registers in one block at
``u_context_0``'s corner, and was stopped in its detailed route; its rows are the stages' own reports.
top-route-9 puts the pull port's pull and skid registers at the pins (commit 72febbc); its ECO row is its
routed repair stage's own estimate (setup at SS, hold at FF). top-grt-9b is the same with the crossbar's
registers in a column beside ``u_context_0``, stopped in the legalisation after its global route.
top-grt-10 adds the credit ports' output register on an enable (commit b68284e); its global route needed
the wider legalisation of the flow change beside it (see top-route-9's record); its repair stage was
stopped before it reported.
top-route-10 continues top-grt-10 through the repair stage and the route after it (commit d460ef0); its
ECO row is the repair's own estimate (setup at SS, hold at FF), its ECO route row the route stage's own report
on extracted wires, and its final row the sign-off's slack (setup at SS, hold at FF). top-ir-2e is the grid
of top-ir-2's candidate e, run to global route on top-grt-10's netlist.
gather-route-7b and gather-route-7c are trials toward gather-route-7: 7b holds each column's registers at
its north SRAM, 7c is the RTL of commit d3f2497; their overflow column gives a trial global route of five
passes on the placement, with no repair. 7c's tree row is that stage's own report. gather-route-7 is the
RTL of commit 79dfd85 on the flow of commit 8cf62f5, each row its stage's own report; its overflow is the
router's last total, and its ECO row the repair's own figures before the route that stopped (DRT-1231).
gather-route-8 is the RTL of commit 6ee3811 on the flow of commit c86ee9b, each row its stage's own
report; its ECO row is the repair's own estimate before the route after it. Its sign-off row is
``signoff run --only parasitics,slack,electrical,clocks`` on the final stage (worst of setup and output
setup at SS, hold at FF). Its close and last rows are the stages of commit c0cc2c8 on the routed
database: the close row the repair's estimate, close rt. the stage's own report after its route, and the
last row the last stage's estimate.
top-route-11 is the RTL of commit 6ee3811 on the flow of commit 5e335d3, built on the views of
gather-route-8's final stage of commit ceb3683 (see its record); each row is its stage's own report, the
ECO row the repair's estimate, and the detailed route's and final rows' hold the one hop from clk into
axil_clk as a session with several corners times it.
