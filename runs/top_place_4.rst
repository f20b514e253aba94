Top placement 4
===============

The fourth placement of ``cfr_top``, on the RTL of commit 33b5d72 (each
station keeps its own broadcast register), with signal wires estimated as M6
and the abstract of slice placement 4.

Tool lines
----------

::

   [INFO RSZ-0038] Inserted 4494 buffers in 2180 nets.
   Check: SLVT 7633 of 29029 cells, 26.3%
   tns max -145526.4
   wns max -365.7
   Startpoint: u_spine.u_node.refused_count[1]$_SDFFE_PN0P_
    241.3  767.6 ^ _27408_/Y (NAND2x1_ASAP7_75t_R)
    221.8  989.4 ^ _27409_/Y (XNOR2x2_ASAP7_75t_R)
          -365.7   slack (VIOLATED)
   Startpoint: u_spine.u_centre.centre_mu[230]$_DFF_P_
   Endpoint: u_spine.u_centre.partial_sum[401]$_DFF_P_
          -339.9   slack (VIOLATED)

Diagnosis
---------

The sample inputs no longer appear among the worst paths, and each slice now
takes its broadcast from its own row station. The worst paths are inside the
spine, through single gates of 100 to 240 ps that drive long wires. The
placed cells show why: 7,355 of the top's cells stand east of the slice
array, in the bay above the notch, and the ring node's cells reach from the
spine (x = 153 µm) to x = 428 µm. The bay is about 100 x 400 µm of empty
rows, and global placement spread the spine's logic into it.

Fix
---

The floorplan blocks the bay except for a strip along E2 and E3 and a strip
along the notch edge, where the east outputs' repeaters and port buffers
stand. Global placement of the top is now timing-driven.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 3
     - Top placement 4
   * - WNS at SS
     - −415.6 ps
     - −365.7 ps
   * - TNS at SS
     - −240,209 ps
     - −145,526 ps
   * - Top cells after placement
     - 
     - 29,029
   * - SLVT share
     - 
     - 26.3%
