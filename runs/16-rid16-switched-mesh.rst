Run 16: rid16 with the switched mesh at the always-on pitch, and its record
===========================================================================

The switched grid of ``rid16`` now has the always-on mesh on M8 and M9 (1.7 um straps at 5.4 um pitch,
twice the straps of ``rid``'s switched mesh; ``RID_RIM_MESH`` in ``flow/config.mk``), and its SLVT fault
moves the correlator bank. The layout was rebuilt from the netlist, and the whole sign-off ran with
``--record`` on the sources of commit 563f241, which wrote the rows of ``rid16`` into ``runs/signoff.csv``
beside those of ``rid``:

::

  PASS  ir           3 of 3 items passed, 735 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       5 of 5 items passed, 13 s
  SIGNOFF PASS rid16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  clock: SS insertion delay 285.9 ps, skew 40.3 ps over flops and SRAMs
  clock: FF insertion delay 192.1 ps, skew 28.1 ps over flops and SRAMs
  vt: SLVT share 6.1%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in /work/main/build/rid16/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Worst setup, SS
     - +29.6 ps
     - +28.6 ps
   * - Worst hold, FF
     - +6.2 ps
     - +7.8 ps
   * - Static drop VDD_AO
     - 0.36%
     - 0.41% (2.86 mV)
   * - Static drop VDD_RIM
     - 2.73%
     - 1.36% (9.55 mV)
   * - Static drop VSS
     - 1.89%
     - 1.20% (8.37 mV)
   * - Power at the peak interval
     - 61.61 mW
     - 61.58 mW
   * - Placed cells, utilization
     - not read
     - 69,291, 54.17%

The worst VDD_RIM point moved from (210.2, 142.8) to (166.2, 150.9) um, in the same north-east logic, and
VDD_RIM is now fed over 11 pin shapes under its four sites, against 5. The mutants check caught 27 of 30
and 20 of 20. Survivor 28 of this draw, a bit of one correlator column's port-2 term, exists only at 16
columns and is listed in the README until a test catches it. The routed layout is
``rid16_layout.png`` and the IR maps ``rid16_ir_*.png`` in this folder.
