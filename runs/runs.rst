Runs
====

Each row is one run of the flow. Timing is setup at the slow corner with 5% derates and
28 ps uncertainty; hold is with ideal clocks where no tree was built. A dash means the
stage that gives the figure was not reached or that the run did not report it.

===============  =====  =========  ==========  =========  ========  =========  ========  =====  ===========  ==========
Run              Level  Commit     Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
===============  =====  =========  ==========  =========  ========  =========  ========  =====  ===========  ==========
tile-s64-trial   tile   --         placement   -52        --        --         --        --     --           tile_place
tile-s64         tile   30293d4    placement   +20.3      0         +9.4       --        --     2,767.1      tile_place
top-s64          top    8ae074b    placement   -162.5     -6,183    --         --        --     --           top_place
tile-s96         tile   d3fdfc2    placement   +21.2      0         +9.4       --        --     3,348.7      tile_place
top-s96          top    505e30c    placement   +33.0      0         -12.0      --        --     6,793.3      top_place
tile-s96-route   tile   8bd1524    final       +8.5       0         +8.0       0         0      3,839.7      tile_route
tile-s96-sign    tile   c48f4dd    sign-off    +7.7       0         +5.7       0         0      3,839.7      tile_route
top-s96-views    top    e4e19d1    placement   +53.1      0         -12.2      --        --     --           top_route
top-s96-base     top    --         global rt   -28.8      -5,520    +9.6       0         --     --           top_route
top-s96-v2       top    c18dccf    global rt   -26.4      -34.5     +9.6       0         --     --           top_route
tile-s96-rerun   tile   3f5335d    sign-off    +7.7       0         +5.7       0         0      3,839.7      tile_route
top-s96-v3       top    a8e15e1    tree        +0.9       0         +7.7       --        --     --           top_route
top-s96-v4       top    f764de4    placement   +55.0      0         --         --        --     --           top_route
top-s96-v4       top    f764de4    tree        +14.7      0         +6.3       --        --     --           top_route
top-s96-v4       top    5573e3b    global rt   -57.9      -928.5    -67.3      0         --     --           top_route
top-s96-v5       top    --         global rt   -79.7      -1,177    -66.8      0         --     --           top_route
top-s96-v6       top    --         global rt   -43.1      -1,494    -74.5      0         --     --           top_route
top-s96-p5       top    ec7d675    global rt   -4.3       -4.3      +9.8       0         --     --           top_route
top-s96-p5       top    a606487    final       -55.1      -363.4    -18.7      0         0      7,526.9      top_route
top-s96-p6       top    a87a4f0    global rt   +3.4       0         +10.0      0         --     --           top_route
top-s96-p6       top    a87a4f0    final       -45.5      -134.1    -12.3      0         0      8,054.0      top_route
top-s96-p7-buf   top    --         repair      -107.4     --        -6.5       0         344    --           top_route
top-s96-p7       top    b7e14c5    repair      -71.3      --        -10.2      0         0      8,054.0      top_route
top-s96-p7       top    b7e14c5    sign-off    -69.5      -413.5    -10.2      0         0      8,054.0      top_route
tile-s96-p8      tile   a6a84b2    sign-off    +7.7       0         +5.7       0         0      3,839.7      top_route
top-s96-p8a      top    a6a84b2    global rt   -25.6      --        -0.9       0         --     --           top_route
top-s96-p8       top    727ab14    global rt   -28.5      -322.6    -8.2       0         --     --           top_route
top-s96-p8       top    727ab14    final       -142.0     -870.0    -20.4      0         0      8,003.9      top_route
top-s96-p10      top    --         global rt   -19.8      --        -20.1      --        --     --           top_route
top-s96-p11      top    --         global rt   -8.4       -15.4     +7.2       0         --     --           top_route
top-s96-p16      top    --         global rt   -19.9      -130.9    +7.0       0         --     --           top_route
top-s96-p9a      top    --         global rt   -34.2      --        +0.4       0         --     --           top_route
top-s96-p9b      top    --         global rt   -34.2      --        +0.4       0         --     --           top_route
top-s96-p9       top    5da4067    global rt   -34.2      -435.7    +5.2       0         --     --           top_route
top-s96-p9       top    5da4067    sign-off    -46.9      -97.2     -23.0      0         0      7,982.9      top_route
top-s96-r10      top    0c9d9c9    global rt   -31.7      -442.9    +5.3       0         --     --           top_route
top-s96-r10      top    0c9d9c9    final       -78.1      -334.7    -14.4      0         --     --           top_route
top-s96-r11      top    9ff9eb6    global rt   -38.1      -38.1     +6.6       0         --     --           top_route
top-s96-r11      top    9ff9eb6    sign-off    +34.3      0         -27.7      0         0      8,081.6      top_route
top-s96-r11e     top    --         repair      +32.2      --        -13.2      0         --     --           top_route
top-s96-r12      top    b1bd6cb    global rt   -32.8      -32.8     +6.6       0         --     --           top_route
top-s96-r12      top    b1bd6cb    final       +32.3      0         -6.9       0         0      8,090.0      top_route
tile-s96-r13     tile   38a27b3    sign-off    +7.7       0         +5.7       0         0      3,839.7      tile_route
top-s96-r13      top    38a27b3    global rt   -32.8      -32.8     +6.6       0         --     --           top_route
top-s96-r13      top    38a27b3    sign-off    +33.8      0         +0.3       0         0      8,109.1      top_route
top-s96-p24      top    3b0e04b    final       +34.3      0         +0.6       0         0      8,109.1      top_route
top-s96-p24      top    3b0e04b    sign-off    +33.8      0         +2.6       0         0      8,109.1      top_route
tile-s96-r14     tile   d387651    sign-off    +7.7       0         +5.7       0         0      3,839.7      tile_route
top-s96-r14      top    d387651    global rt   -32.8      -32.8     +6.6       0         --     --           top_route
top-s96-r14      top    06a6c75    final       +32.1      0         +2.7       0         0      8,109.0      top_route
top-s96-r14      top    06a6c75    sign-off    --         --        --         0         --     8,109.0      top_route
top-s96-p25      top    d5e2f27    final       +32.1      0         +2.7       0         0      8,109.0      top_route
top-s96-p25      top    d5e2f27    sign-off    +35.9      0         +3.8       0         0      8,109.0      top_route
tile-s96-r15     tile   bb5c078    sign-off    +7.7       0         +5.7       0         0      3,839.7      record
top-s96-r15      top    bb5c078    global rt   -32.8      -32.8     +6.6       0         --     --           record
top-s96-r15      top    bb5c078    final       +31.8      0         +2.3       0         0      8,109.0      record
top-s96-r15      top    bb5c078    sign-off    +35.4      0         +3.6       0         0      8,109.0      record
top-s96-h1       top    --         placement   +42.9      0         -22.1      --        --     --           top_size
top-s96-h1       top    --         global rt   +17.1      0         +5.1       0         --     --           top_size
tile-s96-r16     tile   3c2bcd4    sign-off    +7.7       0         +5.7       0         0      3,839.7      top_mend_route
top-s96-r16      top    3c2bcd4    global rt   +6.8       0         +5.0       0         --     --           top_mend_route
top-s96-r16      top    3c2bcd4    detail rt   --         --        --         0         1      --           top_mend_route
top-s96-r16      top    08248e4    sign-off    +21.65     0         +4.44      0         --     --           top_mend_route
top-s96-r17      top    9226534    sign-off    +53.6      0         +5.0       0         --     --           top_mend_route
top-s96-r18      top    82528ea    global rt   +3.9       0         +5.7       0         --     --           top_mend_route
top-s96-r18      top    82528ea    final       +47.4      0         +0.2       0         0      7,925.7      top_mend_route
top-s96-r18      top    82528ea    sign-off    +47.4      0         +5.0       0         0      7,925.7      top_mend_route
top-s96-r19      top    2a978f1    final       +64.9      0         +0.2       0         0      7,926.1      top_mend_route
top-s96-r19      top    2a978f1    sign-off    +64.9      0         +5.0       0         0      7,926.1      top_mend_route
top-s96-r20      top    c1b040e    final       +57.8      0         +1.7       0         0      7,926.4      top_mend_route
top-s96-r20      top    c1b040e    sign-off    +58.3      0         +4.0       0         0      7,926.4      top_mend_route
top-s96-r21      top    c1b040e    final       +64.9      0         +1.7       0         0      7,926.4      top_mend_route
top-s96-r21      top    c1b040e    sign-off    +64.9      0         +4.0       0         0      7,926.4      top_mend_route
tile-s96-r22     tile   fe43ac0    sign-off    +7.7       0         +5.7       0         0      3,839.7      top_write_mend
top-s96-r22      top    fe43ac0    global rt   --         --        --         --        --     --           top_write_mend
top-s96-r22e     top    --         global rt   -129.5     -139.7    +5.2       0         --     --           top_write_mend
top-s96-r22x     top    --         global rt   -147.2     --        --         --        --     --           top_write_mend
top-s96-r22s     top    4a5eae3    global rt   +1.8       0         +5.5       0         --     --           top_write_mend
top-s96-r22s     top    4a5eae3    detail rt   --         --        --         0         0      --           top_write_mend
top-s96-r22s     top    4a5eae3    repair      +29.7      --        -24.2      0         --     --           top_write_mend
top-s96-r22s     top    c0e46fb    final       +29.7      0         -24.4      0         0      8,026.8      top_write_mend
tile-s96-r23     tile   8a18246    sign-off    +7.7       0         +5.7       0         0      3,839.7      top_record_r23
top-s96-r23      top    8a18246    global rt   +1.8       0         +5.5       0         --     --           top_record_r23
top-s96-r23      top    8a18246    detail rt   --         --        --         0         0      --           top_record_r23
top-s96-r23      top    8a18246    repair      +27.3      --        -24.3      0         --     --           top_record_r23
top-s96-r23      top    8a18246    reroute     --         --        --         0         37     --           top_record_r23
top-s96-r23s     top    a21cd7d    final       +28.1      0         +5.2       0         0      8,054.7      top_record_r23
tile-s96-r24     tile   f3f02ac    sign-off    +7.7       0         +5.7       0         0      3,839.7      top_record_r24
top-s96-r24      top    f3f02ac    global rt   +1.8       0         +5.5       0         --     --           top_record_r24
top-s96-r24      top    f3f02ac    detail rt   --         --        --         0         0      --           top_record_r24
top-s96-r24      top    f3f02ac    repair      +24.3      --        -23.0      0         --     --           top_record_r24
top-s96-r24      top    f3f02ac    reroute     --         --        --         0         0      --           top_record_r24
top-s96-r24      top    f3f02ac    final       +24.7      0         +4.4       0         0      8,055.2      top_record_r24
top-s96-r24      top    f3f02ac    sign-off    +24.7      0         +6.8       0         0      8,055.2      top_record_r24
===============  =====  =========  ==========  =========  ========  =========  ========  =====  ===========  ==========

The sizing decision is in tile_sizing.
