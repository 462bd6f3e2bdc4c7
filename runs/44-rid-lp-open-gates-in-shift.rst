Run 44: rid_lp with open gates that sign-off times in shift
===========================================================

In run 43 sign-off traced ``clk_core`` in ``shift`` to 5,663 register clock pins only, those behind the gates of
synthesis. The open gates' enable was the inverse of ``scan_en``, a constant 0 in ``shift``, and sign-off's timer
stopped the clock there although the gates' test enable, ``scan_en``, passes it. Their enable is now ``scan_en``
or its inverse (an inverter and an ``OR2`` in each domain), a constant 1 in every mode of sign-off and no
constant in the layout, whose constraints leave ``scan_en`` free. The layout was run again from the tree (commit
c282f95), and ``signoff run signoff/rid_lp.toml --only clocks`` then traced 10,016 pins in ``shift``.

``make DESIGN=rid_lp signoff SIGNOFF_FLAGS=--record`` then ended::

  SIGNOFF PASS rid_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the 13 faults caught and the record rewritten (``runs/signoff.csv``, 7 figures moved). The timed endpoints
rose from 53,898 to 63,962, the shift paths of the 4,353 registers behind open gates among them. The own checks,
the hand-off views and their checks passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 44
   * - power at the peak interval
     - 32.675 mW
     - 32.672 mW
   * - flops, gates, clock buffers, other logic
     - 9.576, 3.268, 2.593, 6.657 mW
     - 9.559, 3.270, 2.594, 6.667 mW
   * - energy of one window
     - 2,262.4 nJ
     - 2,262.2 nJ (29.35 mW mean)
   * - setup at SS, ``func`` and ``shift``
     - +38.7 and +858.8 ps
     - +42.7 and +800.8 ps
   * - hold at FF, ``func`` and ``shift``
     - +7.2 and +7.8 ps
     - +7.3 and +7.3 ps
   * - clock-gating checks at the 1,058 gate enables
     - +106.6 ps setup at SS, +46.9 ps hold at FF
     - +219.2 ps setup at SS, +48.6 ps hold at FF
   * - clock report, SS and FF
     - 305.4 and 62.2 ps, 207.2 and 47.7 ps
     - 304.9 and 59.4 ps, 207.5 and 45.7 ps
   * - sign-off's skew and port skew
     - 45.8 and 24.8 ps
     - 42.0 and 22.3 ps
   * - SLVT share, utilization
     - 10.9%, 53.70%
     - 11.0%, 53.78%
   * - static IR drop, VDD_AO, VDD_RIM, VSS
     - 0.52%, 0.92%, 0.67%
     - 0.52%, 0.92%, 0.69%
   * - placed cells
     - 45,458
     - 45,724

The clock-gating figures are the project's run of the routed netlist at SS and FF with the constraints' 5%
derates; sign-off times the gates' enables as register paths. The power table gave the same split by unit as in
run 43 within 0.01 mW, and the same 4,475 idle flops at 2.132 mW. The layout picture in ``runs/`` is this run's.
