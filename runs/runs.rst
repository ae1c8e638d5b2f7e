Runs
====

Each row is one run of the flow, or one sign-off run, on the base revision, or on ``quad`` where the first column names it. Slack is in ns, setup at slow_1p08V_125C and hold at fast_1p32V_m40C, both modes. Overflow is global-route overflow in tracks against the adjusted capacity. Area is the standard-cell area in mm2, and power is sign-off's figure in mW at the typical corner on the workload run. The record named in the first column gives the cause, the fix and the reports.

======================================== ======================== ======== ======== ======== ======== ======== ======== ========
Run                                      Stage reached            WNS      TNS      Hold     Overflow DRC      Area     Power
======================================== ======================== ======== ======== ======== ======== ======== ======== ========
001 first synthesis                      synthesis                n/a      n/a      n/a      n/a      n/a      0.538    n/a
002 run 1 (130 um gap, no fences)        global route             n/a      n/a      n/a      22,869   n/a      n/a      n/a
002 run 2 (200 um gap)                   global route             n/a      n/a      n/a      9,376    n/a      n/a      n/a
002 run 7 (fenced strips kept)           clock tree, global route n/a      n/a      n/a      failed   n/a      n/a      n/a
002 first placement, placed              detailed placement       -0.119   -0.463   -0.258   10,313   n/a      0.711    n/a
002 first placement, tree                clock tree               +0.392   0        +0.037   10,758   n/a      n/a      n/a
002 first placement, routed globally     global route             +0.039   0        +0.041   10,812   n/a      n/a      n/a
003 first route (router's report)        detailed route           -0.106   -0.350   -0.006   n/a      21       n/a      n/a
003 first final (sign-off timing)        final                    -0.050   -0.096   -0.036   n/a      0        n/a      n/a
003 final after routed repair            final                    +0.206   0        +0.063   n/a      0        0.751    n/a
004 first whole sign-off, clean checkout sign-off                 +0.206   0        +0.063   n/a      0        0.751    n/a
005 quad synthesis                       synthesis                n/a      n/a      n/a      n/a      n/a      0.569    n/a
005 quad routed (router's report)        detailed route           -0.196   -0.652   -0.005   9,788    21       n/a      n/a
005 quad first final (sign-off)          final                    -0.080   -0.080   met      n/a      not run  n/a      n/a
005 quad final, setup margin 0.15 ns     sign-off                 +0.257   0        +0.028   n/a      0        0.804    n/a
006 trial base, flow's final report      final                    +0.054   0        +0.060   n/a      0        n/a      n/a
006 trial base, sign-off timing          final                    +0.085   0        +0.060   n/a      n/a      n/a      n/a
006 trial quad, flow's final report      final                    +0.044   0        +0.063   n/a      0        n/a      n/a
006 trial quad, sign-off timing          final                    +0.123   0        +0.064   n/a      n/a      n/a      n/a
007 whole run, base                      sign-off                 +0.085   0        +0.060   n/a      0        0.784    58.2
007 whole run, quad                      sign-off                 +0.123   0        +0.064   n/a      0        0.802    59.5
008 release 1.0, base                    sign-off, release bars   +0.085   0        +0.060   n/a      0        0.784    58.2
008 release 1.0, quad                    sign-off, release bars   +0.123   0        +0.064   n/a      0        0.802    59.5
009 trial base, three units gated        power only               n/a      n/a      n/a      n/a      n/a      n/a      54.5
009 trial base, image units gated        power only               n/a      n/a      n/a      n/a      n/a      n/a      50.8
009 trial base, every unit gated         power only               n/a      n/a      n/a      n/a      n/a      n/a      47.0
009 trial base, insertion target         final, sign-off timing   +0.142   0        +0.055   n/a      0        n/a      46.5
009 trial quad, insertion target         final, sign-off timing   +0.208   0        +0.054   n/a      0        n/a      47.7
010 first whole run, base (not released) sign-off                 +0.142   0        +0.055   n/a      0        0.757    46.5
010 first whole run, quad (not released) sign-off                 +0.208   0        +0.054   n/a      0        0.794    47.7
010 whole run, base                      sign-off                 +0.265   0        +0.031   n/a      0        0.767    46.2
010 whole run, quad                      sign-off                 +0.445   0        +0.057   n/a      0        0.798    48.0
010 release 1.1, base                    sign-off, release bars   +0.265   0        +0.031   n/a      0        0.767    46.2
010 release 1.1, quad                    sign-off, release bars   +0.445   0        +0.057   n/a      0        0.798    48.0
011 release 1.1 base, 130 MHz            sign-off timing          -0.517   -11.690  +0.031   n/a      n/a      n/a      n/a
011 release 1.1 quad, 130 MHz            sign-off timing          -0.337   -1.722   +0.057   n/a      n/a      n/a      n/a
011 trial base, flow at 7.692 ns         final, sign-off timing   -0.509   -1.436   +0.055   n/a      n/a      n/a      n/a
011 trial base, bus ready gate           final, sign-off timing   +0.172   0        +0.053   n/a      n/a      n/a      n/a
011 trial base, pad hold misses          final, sign-off timing   +0.119   0        +0.006   n/a      n/a      n/a      n/a
011 trial base, hold margin 0.05         final, sign-off timing   +0.118   0        +0.015   n/a      n/a      n/a      n/a
011 trial base, reset gating             final, sign-off timing   +0.114   0        -0.013   n/a      n/a      n/a      n/a
011 trial base, second repair            final, sign-off timing   +0.114   0        +0.044   n/a      n/a      n/a      n/a
011 trial quad, second repair            final, sign-off timing   +0.101   0        +0.050   n/a      n/a      n/a      n/a
011 trial base, buf_4 and buf_8 tree     final, sign-off timing   +0.089   0        +0.050   n/a      n/a      n/a      n/a
011 trial quad, buf_4 and buf_8 tree     final, sign-off timing   +0.083   0        +0.044   n/a      n/a      n/a      n/a
012 first whole run (stopped)            project checks           n/a      n/a      n/a      n/a      n/a      n/a      n/a
012 whole run, base 118 MHz              sign-off                 +0.871   0        +0.050   n/a      0        0.748    46.3
012 whole run, base 130 MHz              sign-off                 +0.089   0        +0.050   n/a      0        0.748    51.1
012 whole run, quad 118 MHz              sign-off                 +0.865   0        +0.044   n/a      0        0.800    48.6
012 whole run, quad 130 MHz              sign-off                 +0.083   0        +0.044   n/a      0        0.800    53.5
012 release 1.2, base 118 MHz            sign-off, release bars   +0.871   0        +0.050   n/a      0        0.748    46.3
012 release 1.2, base 130 MHz            sign-off, release bars   +0.089   0        +0.050   n/a      0        0.748    51.1
012 release 1.2, quad 118 MHz            sign-off, release bars   +0.865   0        +0.044   n/a      0        0.800    48.6
012 release 1.2, quad 130 MHz            sign-off, release bars   +0.083   0        +0.044   n/a      0        0.800    53.5
014 trial base, memory lead 1.25 ns      final, sign-off timing   +0.140   0        +0.049   n/a      n/a      n/a      n/a
015 spares, base (flow at 7.692 ns)      final                    +0.059   0        +0.053   n/a      0        n/a      n/a
015 spares, base 130 MHz                 final, sign-off timing   +0.094   0        +0.045   n/a      n/a      n/a      n/a
017 trial metal-only change, 118 MHz     sign-off timing, frozen  +0.997   0        +0.048   n/a      0        n/a      n/a
017 trial metal-only change, 130 MHz     sign-off, 22 groups      +0.215   0        +0.048   n/a      0        0.752    n/a
018 first whole run, base 118 MHz        sign-off                 +0.876   0        +0.045   n/a      0        0.753    47.1
018 first whole run, base 130 MHz        sign-off                 +0.094   0        +0.045   n/a      0        0.753    51.9
018 first whole run, quad 118 MHz        sign-off                 +0.982   0        +0.047   n/a      0        0.804    49.0
018 first whole run, quad 130 MHz        clock agreement failed   +0.200   0        +0.047   n/a      0        0.804    54.0
018 whole run, base 118 MHz              sign-off                 +0.997   0        +0.048   n/a      0        0.752    46.7
018 whole run, base 130 MHz              sign-off                 +0.215   0        +0.048   n/a      0        0.752    51.4
018 whole run, quad 118 MHz              sign-off                 +0.850   0        +0.045   n/a      0        0.810    48.5
018 whole run, quad 130 MHz              sign-off                 +0.068   0        +0.045   n/a      0        0.810    53.5
018 release 1.3, base 118 MHz            sign-off, release bars   +0.997   0        +0.048   n/a      0        0.752    46.7
018 release 1.3, base 130 MHz            sign-off, release bars   +0.215   0        +0.048   n/a      0        0.752    51.4
018 release 1.3, quad 118 MHz            sign-off, release bars   +0.850   0        +0.045   n/a      0        0.810    48.5
018 release 1.3, quad 130 MHz            sign-off, release bars   +0.068   0        +0.045   n/a      0        0.810    53.5
019 change, base (flow at 7.692 ns)      metal-only change        +0.180   0        +0.051   n/a      0        n/a      n/a
019 change, quad (flow at 7.692 ns)      metal-only change        +0.055   0        +0.049   n/a      0        n/a      n/a
019 change, base 130 MHz                 sign-off, no record      +0.214   0        +0.048   n/a      0        0.752    51.4
019 change, quad 130 MHz                 sign-off, no record      +0.072   0        +0.046   n/a      0        0.810    53.5
020 whole run, base 118 MHz              sign-off                 +0.997   0        +0.048   n/a      0        0.752    46.7
020 whole run, base 130 MHz              sign-off                 +0.215   0        +0.048   n/a      0        0.752    51.4
020 whole run, quad 118 MHz              sign-off                 +0.850   0        +0.045   n/a      0        0.810    48.5
020 whole run, quad 130 MHz              sign-off                 +0.068   0        +0.045   n/a      0        0.810    53.5
020 whole run, change, base 118 MHz      sign-off                 +0.996   0        +0.048   n/a      0        0.752    46.7
020 whole run, change, base 130 MHz      sign-off                 +0.214   0        +0.048   n/a      0        0.752    51.4
020 whole run, change, quad 118 MHz      sign-off                 +0.854   0        +0.046   n/a      0        0.810    48.5
020 whole run, change, quad 130 MHz      sign-off                 +0.072   0        +0.046   n/a      0        0.810    53.5
020 release 1.4, base 118 MHz            sign-off, release bars   +0.997   0        +0.048   n/a      0        0.752    46.7
020 release 1.4, base 130 MHz            sign-off, release bars   +0.215   0        +0.048   n/a      0        0.752    51.4
020 release 1.4, quad 118 MHz            sign-off, release bars   +0.850   0        +0.045   n/a      0        0.810    48.5
020 release 1.4, quad 130 MHz            sign-off, release bars   +0.068   0        +0.045   n/a      0        0.810    53.5
020 release 1.4, change, base 118 MHz    sign-off, release bars   +0.996   0        +0.048   n/a      0        0.752    46.7
020 release 1.4, change, base 130 MHz    sign-off, release bars   +0.214   0        +0.048   n/a      0        0.752    51.4
020 release 1.4, change, quad 118 MHz    sign-off, release bars   +0.854   0        +0.046   n/a      0        0.810    48.5
020 release 1.4, change, quad 130 MHz    sign-off, release bars   +0.072   0        +0.046   n/a      0        0.810    53.5
021 first layouts, base (flow, 7.692 ns) final                    +0.060   0        +0.050   n/a      0        n/a      n/a
021 first layouts, quad (flow, 7.692 ns) final                    +0.051   0        +0.048   n/a      0        n/a      n/a
021 first sign-off, base 118 MHz         sign-off, no record      0.000    0        +0.048   n/a      0        0.761    46.8
021 trial flush_gate, base (flow)        metal-only change        +0.053   0        n/a      n/a      0        n/a      n/a
021 trial flush_gate, quad (flow)        metal-only change        +0.051   0        n/a      n/a      0        n/a      n/a
022 whole run, base 118 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.761    46.8
022 whole run, base 130 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.761    51.5
022 whole run, quad 118 MHz              sign-off                 0.000    0        +0.045   n/a      0        0.797    48.6
022 whole run, quad 130 MHz              sign-off                 0.000    0        +0.045   n/a      0        0.797    53.6
022 release 1.5, base 118 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.761    46.8
022 release 1.5, base 130 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.761    51.5
022 release 1.5, quad 118 MHz            sign-off, release bars   0.000    0        +0.045   n/a      0        0.797    48.6
022 release 1.5, quad 130 MHz            sign-off, release bars   0.000    0        +0.045   n/a      0        0.797    53.6
023 one memory tree, fast lead 0.62      repair after routing     failed   n/a      n/a      n/a      n/a      n/a      n/a
023 memory in two trees, base            final (flow)             +0.056   0        +0.050   n/a      n/a      n/a      n/a
023 memory in two trees, quad            repair after routing     failed   n/a      n/a      n/a      n/a      n/a      n/a
023 memory in three trees, base          final (flow)             +0.236   0        +0.046   n/a      n/a      n/a      n/a
023 memory in three trees, quad          final (flow)             +0.126   0        +0.049   n/a      n/a      n/a      n/a
023 hold after routing only, base        final (flow)             +0.253   0        +0.051   n/a      n/a      n/a      n/a
023 hold after routing only, quad        final (flow)             -0.081   -0.134   -0.021   n/a      n/a      n/a      n/a
023 late port groups kept, base          final (flow)             +0.245   0        +0.047   n/a      n/a      n/a      n/a
023 wide upper tree, base (flow)         final (flow)             +0.245   0        +0.048   n/a      n/a      n/a      n/a
023 wide upper tree, quad (flow)         final (flow)             +0.126   0        +0.051   n/a      n/a      n/a      n/a
024 whole run, base 118 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    46.9
024 whole run, base 130 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    51.6
024 whole run, quad 118 MHz              sign-off                 0.000    0        +0.042   n/a      0        0.796    48.5
024 whole run, quad 130 MHz              sign-off                 0.000    0        +0.042   n/a      0        0.796    53.4
024 lead trial, base (flow)              final (flow)             +0.194   0        +0.051   n/a      n/a      n/a      n/a
024 release 1.6, base 118 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    46.9
024 release 1.6, base 130 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    51.6
024 release 1.6, quad 118 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    48.5
024 release 1.6, quad 130 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    53.4
025 trial change, base 1.6 (flow)        metal-only change        +0.617   0        +0.210   n/a      0        n/a      n/a
025 trial change, quad 1.6 (flow)        metal-only change        +2.021   0        +0.218   n/a      0        n/a      n/a
026 e12, first tree at 2.60 ns           clock tree, stopped      n/a      n/a      n/a      n/a      n/a      n/a      n/a
026 e12 (flow)                           final (flow)             +0.240   0        +0.051   n/a      0        n/a      n/a
026 e12 118 MHz, before the record       sign-off, record missing 0.000    0        +0.050   n/a      0        0.672    43.0
026 e12 130 MHz, before the record       sign-off, record missing 0.000    0        +0.050   n/a      0        0.672    47.4
026 trial change, e12 (flow)             metal-only change        +0.769   0        +0.449   n/a      0        n/a      n/a
027 whole run, base 118 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    46.9
027 whole run, base 130 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    51.6
027 whole run, quad 118 MHz              sign-off, stopped        n/a      n/a      n/a      n/a      n/a      n/a      n/a
027 quad 118 MHz, run again alone        sign-off                 0.000    0        +0.042   n/a      0        0.796    48.5
027 whole run, quad 130 MHz              sign-off                 0.000    0        +0.042   n/a      0        0.796    53.4
027 whole run, e12 118 MHz               sign-off                 0.000    0        +0.050   n/a      0        0.672    43.0
027 whole run, e12 130 MHz               sign-off                 0.000    0        +0.050   n/a      0        0.672    47.4
027 release 1.7, base 118 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    46.9
027 release 1.7, base 130 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    51.6
027 release 1.7, quad 118 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    48.5
027 release 1.7, quad 130 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    53.4
027 release 1.7, e12 118 MHz             sign-off, release bars   0.000    0        +0.050   n/a      0        0.672    43.0
027 release 1.7, e12 130 MHz             sign-off, release bars   0.000    0        +0.050   n/a      0        0.672    47.4
028 e12, root unchanged (flow)           first repair, stopped    -0.074   -0.120   -0.080   n/a      n/a      n/a      n/a
028 e12, root moved (flow)               first repair, not kept   +0.084   0        +0.034   n/a      0        n/a      n/a
028 e12, port buffer (flow)              final (flow)             +0.131   0        +0.047   n/a      0        0.638    n/a
028 e12 118 MHz, working tree            sign-off                 0.000    0        +0.051   n/a      0        0.677    42.5
028 e12 130 MHz, working tree            sign-off                 0.000    0        +0.051   n/a      0        0.677    46.8
029 whole run, base 118 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    46.9
029 whole run, base 130 MHz              sign-off                 0.000    0        +0.048   n/a      0        0.751    51.6
029 whole run, quad 118 MHz              sign-off                 0.000    0        +0.042   n/a      0        0.796    48.5
029 whole run, quad 130 MHz              sign-off                 0.000    0        +0.042   n/a      0        0.796    53.4
029 whole run, e12 118 MHz               sign-off                 0.000    0        +0.051   n/a      0        0.677    42.5
029 whole run, e12 130 MHz               sign-off                 0.000    0        +0.051   n/a      0        0.677    46.8
029 release 1.8, base 118 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    46.9
029 release 1.8, base 130 MHz            sign-off, release bars   0.000    0        +0.048   n/a      0        0.751    51.6
029 release 1.8, quad 118 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    48.5
029 release 1.8, quad 130 MHz            sign-off, release bars   0.000    0        +0.042   n/a      0        0.796    53.4
029 release 1.8, e12 118 MHz             sign-off, release bars   0.000    0        +0.051   n/a      0        0.677    42.5
029 release 1.8, e12 130 MHz             sign-off, release bars   0.000    0        +0.051   n/a      0        0.677    46.8
029 trial change, e12 (flow)             metal-only change        +1.921   0        +0.209   n/a      0        n/a      n/a
030 chain from pos_pixel, base (flow)    first repair             -0.394   -14.814  n/a      n/a      n/a      n/a      n/a
030 chain from registers, base (flow)    first repair             +0.235   0        +0.030   12,966   n/a      n/a      n/a
030 chain from registers, quad (flow)    second repair            -0.302   -2.1     n/a      24,371   n/a      n/a      n/a
030 table tree over, e12 (flow)          first repair, failed     n/a      n/a      n/a      n/a      n/a      n/a      n/a
030 calib fenced, base (flow)            first repair             +0.211   0        +0.060   15,110   n/a      n/a      n/a
030 calib fenced, quad (flow)            first repair             +0.128   0        +0.056   19,591   n/a      n/a      n/a
030 tree chosen again, e12 (flow)        first repair             +0.101   0        +0.045   n/a      n/a      n/a      n/a
031 whole run, base 118 MHz              sign-off                 0.000    0        +0.050   n/a      0        0.761    46.7
031 whole run, base 130 MHz              sign-off                 0.000    0        +0.050   n/a      0        0.761    51.4
031 whole run, quad 118 MHz              sign-off                 0.000    0        +0.053   n/a      0        0.803    48.0
031 whole run, quad 130 MHz              sign-off                 0.000    0        +0.053   n/a      0        0.803    52.9
031 whole run, e12 118 MHz               sign-off                 0.000    0        +0.050   n/a      0        0.680    42.7
031 whole run, e12 130 MHz               sign-off                 0.000    0        +0.050   n/a      0        0.680    47.0
======================================== ======================== ======== ======== ======== ======== ======== ======== ========

Runs 1 to 7 of record 002 are the channel studies listed there in full. The router's 21 markers of records 003 and 005 are counted against the notch edge at the scan-position pins, and sign-off's routing and DRC checks find none there. Record 006 removes them. The 006 rows are trial layouts of the working tree, timed by the flow and by sign-off's timing checks alone, and their DRC column is the router's count. The 009 rows are trial layouts of the working tree, judged by sign-off's power check and, for the last two, by its timing, routing and antenna checks. The first whole run of record 010 passed sign-off but moved the pins, and its layouts were not released. The 011 rows are trial layouts of the working tree at 7.692 ns, judged by sign-off's timing checks alone; the record gives each one's source and flow. Rows of 012 give the grade in their name, setup at that grade's period. The 014 row is a trial of the base with a memory clock lead of 1.25 ns, not adopted, at 130 MHz. The 015 rows are the first base layout with spares, before the clocks of the spare flops were tied. The 017 rows are a trial change, not delivered, made on the base layout by the metal-only change stage and judged by sign-off's checks as record 017 lists them. The first whole run of record 018 passed sign-off but failed the clock agreement, and its layouts were not released. The 020 rows without the word change are the release 1.3 layouts rebuilt by that run, and those with it are the changed layouts that release 1.4 delivers. The 019 rows are the delivered change made on release 1.3's layouts, timed by the flow at the layout's period, and signed off at 130 MHz before the change's testbench cases existed, with every check passing but the record, which had no row for the change's configurations. From record 021 on, sign-off's setup slack is the data pin of the latch ``u_port_reset``, which borrows and so shows zero by construction; the flow rows give the worst register setup slack, and record 022 gives it at both grades. The 021 first layouts are those of the whole run of record 022, byte for byte. The trial rows are a metal-only change, not delivered, timed by the flow at the layout's period. The 023 rows are trial layouts of the working tree, timed by the flow at 7.692 ns; "failed" marks a layout whose repair after routing stopped because a memory tree could not reach its lead. The 023 row "late port groups kept" is the base with no lift of late groups; its quad twin was stopped before it finished, as was the next pair, with the lift held to nearby nets. The last two 023 rows are the flow of the release, whose whole run record 024 gives. The lead trial is the base with every memory tree 30 ps later, not delivered. The 025 rows are the trial change on release 1.6's layouts, timed by the flow at 130 MHz, and the 026 trial row the same change on the derivative. The other 026 rows are the derivative's layout of the working tree: its first tree was stopped at the tree stage, and its sign-off before the whole run passed every check but the record, which had no row for it yet. The whole run's quad 118 MHz sign-off of record 027 was stopped by the kernel for want of memory and run again alone in the same checkout. The 028 rows are the derivative's layouts of the working tree from the changed source, timed by the flow at 7.692 ns: the first stopped in the first repair after routing, whose timing before that repair the row gives, the second moved the register tree's root beside the clock port and was not kept, and its row gives the timing after the first repair, and the third drives the root from a buffer beside the port. Its sign-off rows ran in the working tree before the whole run of record 029. The 029 rows are the one whole run of release 1.8, in which no configuration ran again, and the trial row is the change on its derivative, timed by the flow at 130 MHz. The 030 rows are trial layouts of the working tree from the changed source, timed by the flow at 7.692 ns, their overflow that of global routing; the first stopped after its first repair, the base and ``quad`` rows without a fence are the layouts before ``calib`` was fenced, and the derivative's first stopped in the first repair after routing. The 031 rows are the one whole run of release 1.9, in which no configuration ran again; four earlier whole runs of the changed source stopped and are listed in record 031.
