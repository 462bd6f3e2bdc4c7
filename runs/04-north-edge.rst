Run 04: routing room at the north edge
======================================

Run 03 left 3 tracks of global-route overflow, with the tightest spot in the 6.2 um channel between
the sample row and the CUSUM block. That channel faces the CUSUM SRAMs' pins and also carries the
detector's nets to the north-east corner, so it was widened to the 11.0 um of a sample channel.

The overflow then rose to 40 tracks, now along the north edge above the east end of the sample row:

::

  violation type: Horizontal congestion
          srcs: net:smp_data[108] net:smp_data[109] net:smp_data[32] ... net:u_rim/u_ingest/_1139_ ...
          bbox = (162.4500, 160.1700) - (163.0200, 160.7400)

The sample SRAMs stood flush with the north edge, so the sample nets had only the strip above the
core to run along to the ingest registers, which the placer put north-east of the row. The row now
stands ten rows (2.7 um) below the edge. The strip holds the input registers and gives the sample
nets horizontal room on M2, M4 and M6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Wider channel
     - North strip
   * - Global route overflow
     - 3 tracks
     - 40 tracks
     - 7 tracks
   * - Wire length
     - 535,382 um
     - 539,086 um
     - 518,134 um
   * - Worst setup, clk_core
     - +46.6 ps
     - +65.1 ps
     - +49.6 ps

Hold was not read in these two runs. The overflow figures move by a few tracks from one placement
to the next, so only the change from 40 to 7 is taken as the effect of the strip.
