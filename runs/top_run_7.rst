Top run 7
=========

``cfr_top`` on commit 93382fa, on the final views of slice run 6, at 4
threads: the test ports stand level with the channels, and global routing
routes the most critical tenth of the nets with their resistance in view.
The session ended while the repair after global routing was running, so
the figures below are from before that repair.

Tool lines
----------

::

   6_cts        Inserted 1885 hold buffers.
                Timing SS setup: wns -5.7 tns -15.8
                Timing SS hold: wns 0.0 tns 0.0
   7_global_route  M2 to M7: 0 overflow on every layer   Total wirelength: 853369 um
                Timing SS setup: wns -1263.1 tns -434693.8   (before repair)
                Timing FF hold: wns -223.4 tns -97933.1    (before repair)

Diagnosis
---------

With the test ports beside the channels the clock tree needed 1,885 hold
buffers instead of 3,174 and closed within 5.7 ps, and global routing
ended without overflow after its first pass. Routing the critical nets
with their resistance in view did not bring the sample inputs back to M7:
setup before repair is as bad as in top run 6. The worst paths were not
read in this run. The next step is to read them and, if they are again the
row 0 inputs in the spine, to keep their repeaters out of the spine and
hold their nets to M7 over the slices.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 6
     - Top run 7
   * - WNS setup at SS after the clock tree (ps)
     - −21.9
     - −5.7
   * - Hold buffers at the clock tree
     - 3,174
     - 1,885
   * - Global route overflow
     - 0
     - 0
   * - WNS setup at SS at global route, before repair (ps)
     - −1,249
     - −1,263
