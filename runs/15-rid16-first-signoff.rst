Run 15: rid16, the first layout and whole sign-off
==================================================

The first layout of the derivative ``rid16`` (16 columns), built by ``make DESIGN=rid16 signoff
SIGNOFF_FLAGS=--record`` on the sources of commit 5524ead, with 8 threads for the layout. Synthesis gave
60,493 cells (13,285 flops), and the floorplan script derived a die of 226.044 x 161.46 um from them (the
plan, Derivative rid16). The switched grid was still that of ``rid``. The layout flow took about 8 minutes
from the netlist to GDS, and its router left 0 violations.

::

  FAIL  ir           2 of 3 items passed, 1024 s
          fail drop/VDD_RIM: 2.7253 % (at most 2.4), 19.1 mV at clkbuf_leaf_52_u_rim_clk_rim_tap_north_east6520 (210.168, 142.83)
  FAIL  faults       4 of 5 items passed, 13 s
          fail lanes_on_slvt: the command exited with 0 and did not print 'VT FAIL'
  SIGNOFF FAIL rid16 (not signed off): 27 passed; failed: ir, faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: setup +29.6 ps at SS, hold +6.2 ps at FF, and the own checks (scan shift,
power sequencing, clock report with 284.3 ps insertion and 41.7 ps skew at SS, SLVT 5.6%, views and power
intent).

The drop on VDD_AO was 0.36%, against 2.24% in ``rid``: the bump grid of ``rid16`` puts its last column over
the east strip, and site C5 feeds the strip's north half. That same shift turned the site at (213, 109),
which a centred grid gives to VDD_RIM, into that VDD_AO site. The logic of the QF engine and the detector
above the CUSUM block then stood about 90 um from the nearest VDD_RIM sites (B4 and C3), and fed over the
switched mesh at half the always-on pitch it dropped 2.73%. The next run gives the switched mesh of
``rid16`` the always-on pitch on M8 and M9 (run 16).

The SLVT fault of ``rid`` moves the QF engine to SLVT. The engine holds a quarter of the synthesized cells
at 8 columns (about 11,100 of 44,266) but under a fifth at 16 (11,181 of 60,493), so the share stayed under 25%
and the check rightly passed. ``rid16``'s fault
moves the correlator bank instead (``columns_on_slvt``).

The record written by this run was not kept.
