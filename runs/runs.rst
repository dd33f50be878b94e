Runs of tahoua_rpe
==================

Every run below is on the full design. Times are setup and hold slack in
picoseconds at the slow (setup) and fast (hold) corner; the placement runs use
ideal clocks. Overflow is the global route's, DRC the router's markers, area
the standard-cell area.

====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========
run   what                               commit    stage        WNS     TNS    hold   overflow  DRC  cell area
====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========
r01   first count, window 128            4d97af3   placement    +32.2   0      -      0         -    12,116 um2
r02   window 64                          ddb11a5   placement    +56.2   0      -      0         -    12,336 um2
r03   stock clock tree trial             4d97af3   clock tree   -       -      -275   -         -    -
r04   tree from the root, route, GDS     c4c6922   GDS          +57.6   0      +4.2   0         0    13,069 um2
r05   first whole sign-off               c4c6922   sign-off     +57.6   0      +4.2   0         0    13,069 um2
r06   fixes, second whole sign-off       ed3cf78   sign-off     +76.0   0      +7.4   0         0    13,142 um2
r07   denser M9 mesh, drop only          5e165aa   drop check   -       -      -      -         0    -
r08   make signoff, clean checkout       5e165aa   sign-off     +76.0   0      +7.4   0         0    13,142 um2
====  =================================  ========  ===========  ======  =====  =====  ========  ===  ===========

r06 and r08 are the last whole sign-off runs, r08 from a clean checkout with
a byte-identical layout. It failed only the static IR drop check
(4.13%), which stands in ``signoff/pending``. ``runs/signoff.csv`` holds its
recorded figures.
