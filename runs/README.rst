Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (SS) for setup and at the fast corner (FF) for hold, with
ideal clocks before the clock tree. Cell area is the placed design's area
without the macros, taps included. Overflow and DRC are given once a run
reaches global and detailed routing. The two trials of commit b4247cc ran
with its scripts changed as their record describes, and so did the 1.2
clock tree and ECO trials: each names the commit whose scripts it started
from. The 1.2 ECO trials ran on the routed database of the ninth full run,
and the 1.2.1 ECO run on the final database of the eleventh, with the
patch and route stages of commit 84cd493.

==========================  =======  ==================  ========  =========  ==========  ========  ====  =============  ==========================
run                         commit   stage reached       WNS (ps)  TNS (ps)   hold WNS    overflow  DRC   cell area      record
                                                                              FF (ps)                     (um2)
==========================  =======  ==================  ========  =========  ==========  ========  ====  =============  ==========================
comparator sizing           af74baf  synthesis           -         -          -           -         -     6,954 to       comparators.rst
                                                                                                          11,360
first placement, C = 8      6479252  detailed placement  +18.5     0          -13.3       -         -     8,369          place_first.rst
trace and mirror fixes      d4f2348  detailed placement  +65.9     0          -15.2       -         -     8,555          place_rtl_fixes.rst
acknowledgment rules        6ae807c  detailed placement  +66.6     0          -13.5       -         -     8,630          place_rtl_fixes.rst
first clock tree            d4f2348  clock tree          +10.8     0          +9.8        -         -     9,098          cts_grt_first.rst
first global route          d4f2348  global route        -19.6     -1,076.5   +7.4        0         -     9,149          cts_grt_first.rst
trial route                 d4f2348  detailed route      -21.4     -570.4     +3.6        0         0     9,124          route_trial.rst
first full run, route       6a61e04  detailed route      -74.7     -967.0     +0.9        0         0     9,301          signoff_first.rst
first full run, ECO         ccd8228  ECO and finish      -2.3      -3.6       +16.7       0         0     9,741          signoff_first.rst
second full run, route      b6e3b6a  detailed route      -52.4     -1,086.9   -4.4        0         0     9,306          signoff_second.rst
second full run, ECO        b6e3b6a  ECO and finish      -3.0      -3.0       +12.1       0         0     9,759          signoff_second.rst
ECO on second route         6e27ba0  ECO and finish      +10.9     0          -21.2       0         0     9,768          signoff_second.rst
ECO trial, second route     b4247cc  ECO, two rounds     +16.4     0          +13.3       0         0     9,768          clock_rework.rst
clock tree trial, BUFx12f   b4247cc  global route        -68.9     -1,418.8   -6.2        0         -     9,433          clock_rework.rst
third full run, route       537732b  detailed route      -10.6     -11.9      -3.4        0         0     9,281          signoff_third.rst
third full run, ECO         537732b  ECO and finish      +27.7     0          +3.3        0         0     9,699          signoff_third.rst
fourth full run, GRT        0f193f8  global route        -         -          -           69        -     -              signoff_fourth.rst
fourth full run, route      ddfa65a  detailed route      -0.0      0          +3.5        0         0     9,266          signoff_fourth.rst
fourth full run, ECO        368ca66  ECO and finish      +20.7     0          +2.1        0         0     9,686          signoff_fourth.rst
fifth full run, clean       5eb4f07  sign-off            +20.7     0          +2.1        0         0     9,686          signoff_fifth.rst
ECO hold floor trial        502d15d  ECO and finish      +20.7     0          +10.7       0         0     9,687          signoff_fifth.rst
fifth full run, hold floor  502d15d  sign-off            +20.7     0          +10.7       0         0     9,687          signoff_fifth.rst
closure trial               434e63e  sign-off (failed)   +17.6     0          +10.1       0         0     9,209          signoff_sixth.rst
sixth full run, clean       b00e2b6  sign-off            +23.4     0          +2.9        0         0     8,981          signoff_sixth.rst
1.1 ECO trial               555d600  ECO and finish      -7.8      -71.3      +10.1       0         0     9,206          release_1_1.rst
seventh full run, 1.0       9ad1abd  sign-off            +23.4     0          +2.9        0         0     8,981          release_1_1.rst
seventh full run, 1.1 ECO   9ad1abd  sign-off (open)     +23.9     0          +7.8        0         0     9,026          release_1_1.rst
1.1.1 ECO trial             ae7d0b8  ECO and finish      +23.9     0          +7.8        0         0     9,027          release_1_1_1.rst
eighth full run, 1.0        fb94625  sign-off            +23.4     0          +2.9        0         0     8,981          release_1_1_1.rst
eighth full run, 1.1.1 ECO  fb94625  sign-off            +23.9     0          +7.8        0         0     9,027          release_1_1_1.rst
1.2 tree, no group          f2d3b2a  clock tree          +4.9      0          +9.8        -         -     9,211          release_1_2.rst
1.2 tree, buffer on tap     73c2339  clock tree          +1.1      0          +9.6        -         -     9,095          release_1_2.rst
1.2 tree, leaf taps         d09a6d1  clock tree (stop)   -         -          -           -         -     -              release_1_2.rst
1.2 tree, buffer at tap     d09a6d1  clock tree (fail)   -         -          -           -         -     -              release_1_2.rst
1.2 tree, repeater, -40 ps  295fa12  clock tree          +9.0      0          +9.7        -         -     9,098          release_1_2.rst
1.2 tree, repeater, -30 ps  295fa12  clock tree          +9.0      0          +9.7        -         -     9,080          release_1_2.rst
ninth full run, 1.2         295fa12  ECO round 2 (fail)  -8.5      -30.8      -18.1       0         0     9,214          release_1_2.rst
1.2 ECO trial, mended       65d4576  ECO round 2         -9.7      -77.5      -29.4       0         0     9,229          release_1_2.rst
1.2 ECO trial, copy at net  2e6acf3  ECO round 1         -23.0     -90.8      -10.2       0         0     9,201          release_1_2.rst
1.2 ECO trial, router stop  2e6acf3  ECO round 2         +9.4      0          +8.7        0         269   9,224          release_1_2.rst
tenth full run, 1.2         2e6acf3  sign-off (fail)     +11.1     0          +10.0       0         0     9,235          release_1_2.rst
tenth run at 22f4371        22f4371  sign-off (pass)     +11.1     0          +10.0       0         0     9,236          release_1_2.rst
eleventh full run, 1.2      d18efa7  sign-off (pass)     +11.1     0          +10.0       0         0     9,236          release_1_2.rst
1.2.1 ECO on the 1.2 run    84cd493  sign-off (fail)     +11.0     0          +10.0       -         12    9,236          release_1_2_1.rst
1.2.2 full run              ecb8d14  GDS, unsigned       +26.2     0          +9.9        0         0     9,217          release_1_2_2.rst
1.2.2 clock stages          e1ea750  sign-off (pass)     +26.2     0          +3.3        0         0     9,221          release_1_2_2.rst
1.2.2 hold stage trial      e06274b  ECO trial (stop)    +26.2     0          +2.6        0         0     9,221          release_1_2_2.rst
==========================  =======  ==================  ========  =========  ==========  ========  ====  =============  ==========================
