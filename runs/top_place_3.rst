Top placement 3
===============

The third placement of ``cfr_top``, on the RTL of commit 6e6eb15 and the flow
of commit 8485553, against the abstract of slice placement 2. Its purpose
was to read the spine's own register-to-register slack, which placement 2
did not report.

Tool lines
----------

::

   [INFO RSZ-0038] Inserted 2158 buffers in 1084 nets.
   tns max -240209.1
   wns max -415.6
   Startpoint: u_spine.g_row[3].u_row.beam[199]$_SDFF_PN0_
   Endpoint: g_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
    585.6  655.6 v g_slice[0].u_slice/beam[199] (cfr_slice)
          -306.1   slack (VIOLATED)
   Startpoint: u_spine.g_half[1].u_half.candidate[193]$_DFF_P_
   Endpoint: u_spine.u_centre.centre_digits[283]$_DFF_P_
          -245.9   slack (VIOLATED)

Diagnosis
---------

Three causes, none of them in the spine's logic depth:

- Synthesis merged the broadcast registers of all six stations into one set,
  since they hold the same value. The row 3 station's register drove every
  slice, 585 ps of wire down to row 0.
- The placement estimate takes every signal wire at the platform's average of
  M2 to M7, about 32 ohm/um, where the top's long buses run on M6 and M7 at
  12 ohm/um. A 470 µm sample input came out at 552 ps.
- The sample inputs still met the old slice's ``in_first`` logic, with
  284 ps of setup in the slice's view.

The worst path inside the spine runs from a half station's candidate through
the centre's compare into the select of 300 ``centre_digits`` bits, through a
chain of four BUFx2 (60 ps each) that repair left on the select.

Fix
---

The station's broadcast registers carry a keep attribute, so that each
station keeps its own (six sets in the next netlist). The top's placement
estimates signal wires as M6. The next run uses the abstract of slice
placement 4, whose sample inputs feed registers only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 2
     - Top placement 3
   * - WNS at SS
     - −415.6 ps
     - −415.6 ps
   * - TNS at SS
     - −263,806 ps
     - −240,209 ps
   * - Worst spine register-to-register path
     - not reported
     - −245.9 ps
