Run 23: two bump grids of rid with the denser switched mesh
============================================================

Both layouts have the spares of run 22 and the switched mesh of ``rid16`` (1.7 um straps at 5.4 um pitch
on M8 and M9). They differ only in which alternate sites take VSS. Grid A counts the checkerboard from the
west column, as ``rid16``'s code did, which on four columns puts VSS on the east column's first and third
sites and VDD_AO on the second. Grid B counts it from the east column, so the east column's first and third
sites feed VDD_AO, as in ``rid16``, whose five columns give the same sites either way. Sign-off ran
``--only power,ir`` on each layout (``slack`` too on A), on the working tree of commit 4ec4bcb with the
changes of run 22 and the denser mesh. Both layouts have the same cells and wires below M9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid A
     - Grid B
   * - VDD_AO sites
     - (50.7, 9.2), (150.7, 9.2), (200.7, 59.2)
     - (100.7, 9.2), (200.7, 9.2), (200.7, 109.2)
   * - VDD_RIM sites
     - (100.7, 59.2), (50.7, 109.2), (150.7, 109.2)
     - (50.7, 59.2), (150.7, 59.2), (100.7, 109.2)
   * - Static drop VDD_AO
     - 0.50%, east strip clock leaf, (203.3, 113.1) um
     - 0.76%, south strip clock cell, (8.6, 9.5) um
   * - Static drop VDD_RIM
     - 1.65%, CUSUM SRAM 2, (188.1, 39.6) um
     - 1.20%, switched clock leaf, (54.1, 118.5) um
   * - Static drop VSS
     - 1.23%, switched clock leaf, (54.1, 118.8) um
     - 1.14%, CUSUM SRAM 2, (188.1, 39.2) um
   * - Power at the peak interval
     - 51.59 mW
     - 51.59 mW
   * - Worst setup, SS, and hold, FF
     - +42.6 ps, +7.8 ps
     - not run (same layout below M9)

Both pass every rail with margin and meet the aim for release 1.1: VDD_AO at most half the 2.4% bar, and no
rail worse than in release 1.0 (2.24%, 1.78%, 1.39%). Grid B is kept. Its worst rail is 1.20% against
1.65%, because its VDD_RIM site at (150.7, 59.2) um stands beside the CUSUM block, and VDD_AO stays at a
third of the bar. Its worst VDD_AO point moved to the west end of the south strip, 92 um from the nearest
VDD_AO site. ``flow/floorplan.py`` counts the alternate sites from the east column whenever it places one,
which leaves ``rid16``'s grid and routed DEF unchanged (the rebuild of ``rid16`` at commit e22897a gave the
routed DEF of its release 1.0, digest d9827b86).
