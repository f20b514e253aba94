Slice run 5
===========

The first pass of ``cfr_slice`` from synthesis to GDS, on the RTL of commit
6e6eb15 (the slice's RTL is unchanged since). Placement used the flow of commit
33b5d72, the clock tree and global route that of commit 03a0c3e, and the
detailed route that of commit f38f2cc, and the ECO, fill and GDS that of
commit f0c9e5a with the filler fix of commit 232c046. The
hold budgets of the sample and broadcast inputs (40 and 20 ps, commit
c53166a) came after global routing, so the ECO and the final timing use
them and the earlier stages did not. A rebuild from a clean checkout uses
them throughout. The stages ran at 8 threads.

Tool lines
----------

::

   5_place      tns max -3136.7   wns max -26.4   SLVT 23.1%
   6_cts        Timing SS setup: wns -23.4 tns -290.9
                Timing SS hold: wns -20.0 tns -202.0   (1,311 hold buffers)
   7_global_route  Total overflow 0, wirelength 461,733 um
                Timing SS setup: wns -27.0 tns -503.5
                Timing SS hold: wns -19.9 tns -286.1
                [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   7_route      [INFO DRT-0199]   Number of violations = 0.
                [INFO ANT-0002] Found 0 net violations.
   7_eco        Timing SS setup: wns -2.7 tns -2.8   (extracted, before the ECO)
                ECO: 4 cells added, resized or moved
   8_final      Fill: 281311 filler cells
                Timing SS setup: wns -1.8 tns -3.3
                Timing SS hold: wns 0.0 tns 0.0
                Timing FF setup: wns 0.0 tns 0.0
                Timing FF hold: wns 0.0 tns 0.0

Diagnosis
---------

Setup is limited by the same carry-save paths as at placement, and the
extracted wires come out a little faster than global routing estimated.
Hold at global route missed by up to 19.9 ps on 107 endpoints, nearly all
of them sample inputs, whose budget assumed that a sample may change right
at the mean clock arrival while the input registers' leaf clock arrives
about 50 ps later. Repair could fix them only by giving up 50 ps of setup.
The bus plan puts the hold delay of the sample inputs in the top's north
strip and channels, so the slice's hold budget now says so (40 ps for the
samples, 20 ps for the station's broadcast), and the remaining single hold
endpoint was fixed by the ECO.

The clock gates are clocked about 200 ps before their registers (258 ps
against 85 ps at the beam multiply's gate), which the enable paths absorb,
since each enable comes straight from a flop.

The detailed router needed 64 minutes and left no marker. The ECO's
reroute of four cells took 31 minutes, because the router revisits the
whole design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Final
   * - WNS setup at SS (ps)
     - −26.4
     - −23.4
     - −27.0
     - −1.8
   * - TNS setup at SS (ps)
     - −3,137
     - −291
     - −504
     - −3.3
   * - WNS hold at FF (ps)
     -
     - −20.0
     - −18.7
     - 0
   * - Overflow
     -
     -
     - 0
     - 
   * - DRC markers
     -
     -
     -
     - 0
   * - Cell area
     - 11,243 µm²
     - 11,654 µm²
     - 11,667 µm²
     - 11,667 µm², 57.4%

The sign-off run on this database is summarized in *Slice sign-off 1*.
