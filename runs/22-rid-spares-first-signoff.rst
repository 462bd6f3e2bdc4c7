Run 22: rid with spare cells and the east bump column, first whole sign-off
============================================================================

The first layout of release 1.1 added the spare groups after global placement (``flow/spares.tcl``) and
moved the bump grid so that its last column stands over the always-on east strip, as in ``rid16``
(``--east-bump-column``). The switched mesh was still the one of release 1.0, 1.6 um straps at 10.8 um
pitch. The whole sign-off ran without ``--release`` on the working tree of commit 4ec4bcb with those two
changes, and failed on the drop of VDD_RIM::

  PASS  slack        54 of 54 items passed, 163 s
  PASS  drc          3 of 3 items passed, 707 s
  PASS  mutants      2 of 2 items passed, 779 s
  FAIL  ir           2 of 3 items passed, 845 s
          fail drop/VDD_RIM: 3.0399 % (at most 2.4), 21.3 mV at u_rim/u_det/u_ram2/u_macro (188.072, 39.552)

The faults check also failed, because the hand-off views that three faults need had not been built on this
machine, and the record was not compared. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 22
   * - Worst setup, SS
     - +35.4 ps
     - +32.3 ps
   * - Worst hold, FF
     - +8.9 ps
     - +7.4 ps
   * - Static drop VDD_AO
     - 2.24%
     - 0.53%, at an east strip clock leaf, (203.4, 100.2) um
   * - Static drop VDD_RIM
     - 1.78%
     - 3.04%, at CUSUM SRAM 2, (188.1, 39.6) um
   * - Static drop VSS
     - 1.39%
     - 2.20%, at a switched clock leaf, (148.4, 113.9) um
   * - Placed cells
     - 49,600
     - 51,120, of which 504 spares

The column over the east strip cut the VDD_AO drop to a quarter. The shift of the grid also took the VDD_RIM
site of release 1.0 at (179.3, 59.2) um, over the CUSUM block, and made it a VDD_AO site over the strip, so
VDD_RIM had three sites, the nearest about 80 um from the CUSUM SRAMs. With the sparse switched mesh that
current crossed too much M9. The next runs (run 23) give ``rid`` the switched mesh of ``rid16``, twice the
straps, which takes no signal track, and compare two ways of laying the alternate VSS sites.

The repair after the clock tree inserted 1,030 buffers here, against 364 in a rebuild of release 1.0 on
the same machine. The spares are added after global placement, and the legalizer moves the cells that they
displace, so the placement after the tree differs from release 1.0's and starts 25 ps further from closure
(-77.3 ps against -52.1 ps before repair). Repair closed it, and the cell area grew by 2%.
