Run 13: added buffers in front of the clamps, and the renewed record
====================================================================

The power-intent check of the hand-off, which reads the UPF's domains and isolation on the routed
database, failed on the layout of run 11:

::

  power: FAIL _392_ leaves PD_RIM into u_iso/g_rpt_word[63].u_clamp/hold5350/A (BUFx4_ASAP7_75t_R), not into a clamp

Hold repair had put a buffer between a switched driver (``u_rim/u_det/_2808_``) and the clamp of
``rpt_word[63]``, and named it after the clamp's module. The rule that takes added cells into their domain
passed over every cell named ``u_iso/`` or ``u_ao/``, so the buffer stayed on VDD_AO, outside the fence.
With VDD_RIM off its input would float. The clamp behind it still gives 0, so no simulation shows it.

Now an added cell that a switched cell drives joins the switched domain whatever its name, and only the
clamps themselves stay out of that rule (``flow/domains.tcl``). The rule that joins a cell whose loads are
all switched still leaves out the always-on modules. The layout was rebuilt from the floorplan on. The
flow's last join reported 2 more cells in the switched domain, and the check passed:

::

  power: PD_RIM (u_rim) has 36951 cells, all in the fence RIM
  power: 352 cells that the layout added joined a switched domain
  power: isolation iso_rim covers 77 outputs of PD_RIM, clamped to 0 by AND2x2_ASAP7_75t_R
  power: the layout agrees with the domains, rails and isolation of the power intent

The testbench gained the port rule of a core reset in every run, the first reads after ``hresetn`` and
the busy time of COMMIT and CLEAR, which catch two of the five mutant survivors (the snapshot's reset
value and a state bit of the CLEAR handshake). The whole sign-off then ran with ``--record`` on the sources
of commit ba6cf58, and renewed ``runs/signoff.csv``:

::

  PASS  mutants      2 of 2 items passed, 590 s
  PASS  faults       5 of 5 items passed, 26 s
  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Worst setup, SS
     - +35.4 ps
     - +35.4 ps
   * - Worst hold, FF
     - +8.9 ps
     - +8.9 ps
   * - Static drop, VDD_AO, VDD_RIM, VSS
     - 2.24%, 1.78%, 1.39%
     - 2.24%, 1.78%, 1.39%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - Faults of the own checks
     - none listed
     - 5 of 5 caught (1 more at a release)
   * - Power-intent check
     - not run
     - passes

Moving the buffer into the switched region changed no sign-off figure at the precision shown. Mutants 14
(the clamp of the window start stuck open), 18 (the switched clock gate's test enable) and 27 (the last
column's move bit) survive. The integration notes give the reason that no port shows them.
