Runs
====

Each row is a run that decided something. GR marks a figure read at global route, before detailed
routing; detailed-route rows give the router's markers in the last iteration that ran. The cluster's
clock-tree row is before timing repair. Setup slack is at the SS corner and hold at the FF corner,
both with 5% OCV and the specification's uncertainty. Overflow is of global routing, DRC the router's
count. Area is standard-cell area without taps.

===============  =======  ===========  ==============  ==========  =======  ==========  ========  =======  ===========  =======================
run              commit   level        stage reached   WNS, ps     TNS, ps  hold, ps    overflow  DRC      area, um2    record
===============  =======  ===========  ==============  ==========  =======  ==========  ========  =======  ===========  =======================
tile-synth-1     7153e5c  cdr_tile     synthesis                                                           2,065        synthesis-detectors.rst
tile-place-0     7153e5c  cdr_tile     placement       -495.5               not run                        2,117        tile-place-1.rst
tile-place-1     7153e5c  cdr_tile     placement       -12.2       -142     not run     0                  2,117        tile-place-1.rst
tile-place-2     9d4a393  cdr_tile     placement       +64.7       0        not run     0                  2,142        tile-place-2.rst
cluster-place-1  d2df2c5  cdr_cluster  placement       -62.3       -125.6   not run                        1,021 (top)  cluster-place-1.rst
tile-cts-4       1df617a  cdr_tile     clock tree      +35.0       0        +9.0                           61.3% util.  tile-backend-1.rst
tile-rt-5        1df617a  cdr_tile     detailed route  +9.6 (GR)   0        +0.3        0         93                    tile-backend-1.rst
tile-rt-7        1df617a  cdr_tile     detailed route  +10.0 (GR)  0        +9.2        0         1,978                 tile-backend-1.rst
cluster-place-2  d2df2c5  cdr_cluster  placement       -74.6       -92.2    not run                        1,042 (top)  cluster-backend-1.rst
cluster-cts-2    d2df2c5  cdr_cluster  clock tree      -79.4       -951.9   -307.1                                      cluster-backend-1.rst
tile-rt-8        8b89750  cdr_tile     detailed route  -4.5 (GR)   -4.5     +7.6 (GR)   0         0                     tile-backend-1.rst
cluster-place-3  da034ad  cdr_cluster  placement       +5.9        0        not run                        1,022 (top)  cluster-place-3.rst
tile-final-1     da034ad  cdr_tile     sign-off        +25.7       0        +7.3        0         0        2,412        tile-final-1.rst
cluster-place-4  5ad1760  cdr_cluster  placement       -5.8        -10.0    not run                        1,026 (top)  cluster-backend-2.rst
cluster-cts-3    5ad1760  cdr_cluster  clock tree      -23.9       -32.1    +5.7                           1,261 (top)  cluster-backend-2.rst
cluster-gr-3     5ad1760  cdr_cluster  global route    -44.5 (GR)  -309.3   -2.6 (GR)   0                               cluster-backend-2.rst
cluster-route-1  5ad1760  cdr_cluster  detailed route  -44.5 (GR)  -309.3   -2.6 (GR)   0         3,114                 cluster-route-1.rst
cluster-probe-1  5ad1760  cdr_cluster  sign-off        -64.0       -190.7   -85.9       0         3,199                 cluster-backend-3.rst
cluster-place-5  68c08ef  cdr_cluster  placement       -24.4       -90.1    not run                        1,050 (top)  cluster-backend-3.rst
cluster-cts-4    68c08ef  cdr_cluster  clock tree      -41.4       -119.4   +9.1                           1,848 (top)  cluster-backend-3.rst
cluster-cts-5    4678f76  cdr_cluster  clock tree      +14.2       0        -7.4                           1,279 (top)  cluster-backend-3.rst
cluster-gr-5     4678f76  cdr_cluster  global route    -12.2 (GR)  -13.3    -0.9 (GR)   0                               cluster-backend-3.rst
cluster-final-1  79bdb81  cdr_cluster  sign-off        -46.5       -118.2   -22.0       0         0        1,281 (top)  cluster-backend-3.rst
cluster-eco-1    d7571ca  cdr_cluster  detailed route                                             298,225               cluster-eco-1.rst
cluster-eco-2    d7571ca  cdr_cluster  detailed route  +9.4 (GR)   0        -40.5 (GR)  0         12                    cluster-eco-1.rst
cluster-eco-3    9000c99  cdr_cluster  detailed route  +9.4 (GR)   0        -40.5 (GR)  0         0                     cluster-eco-1.rst
cluster-final-2  9000c99  cdr_cluster  sign-off        -57.4       -230.2   -34.9       0         0                     cluster-eco-1.rst
cluster-final-3  42a32e5  cdr_cluster  sign-off        +1.9        0        -34.9       0         0                     cluster-eco-1.rst
cluster-final-4  42a32e5  cdr_cluster  sign-off        +1.9        0        -34.9       0         9,675                 cluster-eco-1.rst
tile-final-2     1f68add  cdr_tile     sign-off        +22.4       0        +8.4        0         0        2,362        tile-final-2.rst
cluster-clock-1  42a32e5  cdr_cluster  sign-off        +1.9        0        -34.9                                       cluster-clock-1.rst
cluster-cts-6    ea28472  cdr_cluster  clock tree                                                                       cluster-clock-1.rst
cluster-cts-7    d417de6  cdr_cluster  clock tree      -6.9        -13.8    -17.5                                       cluster-clock-1.rst
cluster-gr-7     d417de6  cdr_cluster  global route    -15.0 (GR)  -18.4    -52.5 (GR)  0                               cluster-clock-1.rst
cluster-eco-4    b9dff18  cdr_cluster  detailed route  +1.9        0        -34.9                 0                     cluster-eco-2.rst
cluster-hold-1   1b99cc0  cdr_cluster  detailed route  +8.6        0        +9.3        0         0        1,308 (top)  cluster-eco-2.rst
cluster-final-5  a1c8217  cdr_cluster  sign-off        +8.6        0        +7.6        0         0        1,308 (top)  cluster-eco-2.rst
tile-final-3     b783424  cdr_tile     detailed route  +10.2       0        +13.3                                       tile-final-2.rst
tile-final-4     d71b576  cdr_tile     sign-off        +22.4       0        +8.4        0         0        2,362        release-1.0.rst
cluster-final-6  3d5e556  cdr_cluster  sign-off        +3.2        0        +4.9        0         0        1,314 (top)  release-1.0.rst
flat-timing-1    3d5e556  both levels  flat timing     -6.1        -14.8    -6.1                                        flat-timing-1.rst
tile-full-1      8fd9e81  cdr_tile     sign-off        +22.4       0        +8.4        0         0        2,362        full-1.rst
cluster-full-1   2f3f593  cdr_cluster  sign-off        +3.6        0        +2.8        0         0        1,317 (top)  full-1.rst
flat-full-1      2f3f593  both levels  flat timing     -6.0                 -6.5                                        full-1.rst
tile-trim-1      1407b72  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        tile-trim-1.rst
flat-trim-1      1407b72  both levels  flat timing     +3.6                 +0.9                                        tile-trim-1.rst
cluster-trim-1   1407b72  cdr_cluster  sign-off        +3.6        0        +2.8        0         0        1,317 (top)  tile-trim-1.rst
tile-full-2      5f301c3  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-2.rst
cts-repeat-1     4776e9f  cdr_cluster  clock tree      -9.2        -15.8    -15.5                                       full-2.rst
flat-full-2      4776e9f  both levels  flat timing     +3.6                 +0.9                                        full-2.rst
cluster-full-2   592b76c  cdr_cluster  sign-off        +3.6        0        +2.8        0         0        1,317 (top)  full-2.rst
tile-full-3      7441992  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-3.rst
cts-full-3       bfdc538  cdr_cluster  clock tree      -10.2       -18.0    -14.6                                       full-3.rst
gr-full-3        bfdc538  cdr_cluster  global route    -8.5 (GR)   -31.6    -30.0 (GR)  0                               full-3.rst
tile-full-4      7fdc76b  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-4.rst
cts-full-4       9f1fe10  cdr_cluster  clock tree      -22.3       -29.5    +0.9                                        full-4.rst
cts-repeat-2     2395f52  cdr_cluster  clock tree      -22.3       -29.5    +0.9                                        full-4.rst
gr-full-4        9f1fe10  cdr_cluster  global route    -3.2 (GR)   -10.1    -25.8 (GR)  0                               full-4.rst
route-full-4     2395f52  cdr_cluster  detailed route                                               0                     full-4.rst
hold-full-4      2066136  cdr_cluster  hold ECO        +5.9        0        +8.4                                        full-4.rst
cluster-full-4   2066136  cdr_cluster  sign-off        +5.9        0        +8.5        0         0        1,297 (top)  full-4.rst
flat-full-4      2066136  both levels  flat timing     +5.9                 +1.9 (FF)                                   full-4.rst
tile-full-5      92ddd1a  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-5.rst
cts-full-5       92ddd1a  cdr_cluster  clock tree      -22.3       -29.5    +0.9                                        full-5.rst
gr-full-5        92ddd1a  cdr_cluster  global route    -3.2 (GR)   -10.1    -25.8 (GR)  0                               full-5.rst
route-full-5     92ddd1a  cdr_cluster  detailed route                                             0                     full-5.rst
hold-full-5      92ddd1a  cdr_cluster  hold ECO        +5.9        0        +8.4                                        full-5.rst
cluster-full-5   92ddd1a  cdr_cluster  sign-off        +5.9        0        +8.5        0         0        1,297 (top)  full-5.rst
flat-full-5      92ddd1a  both levels  flat timing     +5.9                 +1.9 (FF)                                   full-5.rst
clock-trial-1    9497d0b  cdr_cluster  global route    -8.1 (GR)   -14.9    -23.7 (GR)  0                  1,286 (top)  cluster-clock-2.rst
clock-trial-4    9497d0b  cdr_cluster  global route    -7.3 (GR)   -21.0    +8.0 (GR)   0                  1,287 (top)  cluster-clock-2.rst
cts-off-1        9497d0b  cdr_cluster  clock tree      -22.3       -29.5    +0.9                                        cluster-clock-2.rst
clock-trial-5    f916665  cdr_cluster  final report    -19.2       -66.4    +6.4                  0        1,298 (top)  cluster-clock-3.rst
tile-full-6      f916665  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-6.rst
cts-full-6       f916665  cdr_cluster  clock tree      -22.3       -29.5    +0.9                                        full-6.rst
gr-full-6        f916665  cdr_cluster  global route    -3.2 (GR)   -10.1    -25.8 (GR)  0                               full-6.rst
route-full-6     f916665  cdr_cluster  detailed route                                             0                     full-6.rst
hold-full-6      f916665  cdr_cluster  hold ECO        +5.9        0        +8.4                                        full-6.rst
cluster-full-6   f916665  cdr_cluster  sign-off        +5.9        0        +8.5        0         0        1,297 (top)  full-6.rst
flat-full-6      f916665  both levels  flat timing     +5.9                 +1.9 (FF)                                   full-6.rst
tile-full-7      ab4dafe  cdr_tile     sign-off        +25.9       0        +9.0        0         0        2,373        full-7.rst
cts-full-7       ab4dafe  cdr_cluster  clock tree      -43.9       -57.2    +8.1                                        full-7.rst
gr-full-7        ab4dafe  cdr_cluster  global route    -4.2 (GR)   -8.8     +5.5 (GR)   0                               full-7.rst
route-full-7     ab4dafe  cdr_cluster  detailed route                                             0                     full-7.rst
flavour-full-7   ab4dafe  cdr_cluster  flavours        -24.3                -15.0                                       full-7.rst
chain-full-7     9050842  cdr_cluster  flavours        +5.8        0        -5.1                                        full-7.rst
hold-full-7      9050842  cdr_cluster  hold ECO        +2.0        0        +9.9                  0                     full-7.rst
cluster-full-7   9050842  cdr_cluster  sign-off        +2.0        0        +2.9        0         0        1,296 (top)  full-7.rst
flat-full-7      9050842  both levels  flat timing     +2.0                 -10.2 (FF)                                  full-7.rst
chain-full-8     ad0c7c7  cdr_cluster  flavours        +5.8        0        -11.6                                       full-8.rst
hold-full-8      ad0c7c7  cdr_cluster  hold ECO        +0.9        0        +9.9                  0                     full-8.rst
cluster-full-8   ad0c7c7  cdr_cluster  sign-off        +0.9        0        +9.9        0         0        1,296 (top)  full-8.rst
flat-full-8      ad0c7c7  both levels  flat timing     +0.9                 +6.1 (FF)                                   full-8.rst
===============  =======  ===========  ==============  ==========  =======  ==========  ========  =======  ===========  =======================

RTL freeze
----------

The RTL of both levels is frozen at commit 757b5a7. Its last changes before that each answered a
placed timing report, and the one change since answered a failing bench run:

==========  ==================================================  ===============================
commit      change                                              report
==========  ==================================================  ===============================
9d4a393     served ring writes land one edge after the edge     tile-place-1, -12.2 ps at the
            that registers the served packet                    ring stop
d2df2c5     the error engines' count compare is made on the     cluster-place-1, -62.3 ps at the
            next values and registered                          SRAM address pins
757b5a7     each downward ring stage takes its reset from a     cluster-place-2, -74.6 ps from
            register beside it                                  the core reset
ab4dafe     the ring host clears ``ring_rsp_rdata`` and         cluster ``test=host_reset``, 55
            ``ring_rsp_error`` with its registered ring reset   mismatches (run full-7)
==========  ==================================================  ===============================

Line and branch coverage of both benches is judged in CI (``signoff run --only coverage``). A later
RTL change needs a reason from a report, a review or a failing test, and is listed here.
