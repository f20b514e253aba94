Top run 22
==========

Top placement 6's clock-tree database (global placement, placement and
clock tree with the flow of commit 5b1920e at 6 threads), then global
route with the flow of commit 25ab876 and the later stages with the flow of
the commit current when each started, at 6 threads, on the views of slice
run 10 (``/var/cache/p6-build``). Against top run 21 it has the centre's
far logic spread over its window (top placement 6) and M7 alone blocked
along the slices' pin edges (commit 615a0f6), and it is the first build to
run the ECO with the changes of this run's session (the retry on DRT-1231,
the route repair's new global route, the late port registers' repair).
Commit 7d02eaa, between 5b1920e and 25ab876, changed only a comment of
global placement, so the same flow rebuilt from a clean checkout would give
this placement.

Tool lines
----------

::

   7_global_route  50 extra iterations to clear overflow; no overflow at the end
                   before repair: SS setup -101.2 (TNS -13,995.9)
                   repair_design: 530 buffers in 303 nets, 28 resized; setup repair: 78 resized, 4 buffers;
                   hold repair: 3 buffers
                   after repair and the incremental route: SS setup -9.0 (TNS -20.4), hold met   (3373 s)
   7_route         held for about two hours while top run 21's routers ran; about an hour after it went
                   on, the kernel stopped it for memory (status 137) beside top run 21's whole sign-off
                   and a CI dry run, as it was set up to be the first process taken; started again from
                   the global route: 9,807, 1,017, 530, 3, then 0 violations after 5 iterations   (4419 s)
   7_extract, 7_eco  running at the time of this record

Against top placement 6 (the same clock-tree database, M6 blocked as well
as M7 along the pin edges): before repair −101.2 against −91.2 ps, after
repair −9.0 / −20.4 against −28.6 / −477 ps, and 56 against 69 minutes.
Whether the blockage or the order of the repair's moves makes the
difference after repair was not looked into.

Its detailed route ended clean in 5 iterations, against 21 for top run 21
(11,116 violations after the first pass there, 9,807 here). Not done in
this record: the ECO rounds, final, GDS and any sign-off. There is no
picture yet.
