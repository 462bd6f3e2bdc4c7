Run 02: floorplan check on the global placement
===============================================

With the scan swap and stitch in the flow, the CI run stopped twice. First, after the swap every
scan enable pin was an unconstrained endpoint, because scan_en had no input delay in the layout
mode of the constraints:

::

  rid: 13289 unconstrained endpoints, such as u_ao/u_cfg.active_seed[0]$_SDFFE_PP0P_/SE

The constraints now give scan_en the scan ports' budget on both clocks in that mode. Until they did,
the runs up to 04 added the same input delays locally, with the crossings through scan_en cut.

Second, the floorplan check failed four items on the globally placed DEF:

::

  FAIL  keep-outs        342 cells within 2.0 um of an SRAM, such as u_ao/_14026_ near u_rim/u_det/u_ram0/u_macro
  FAIL  regions          u_ao/_08640_ of the always-on logic lies in the switched region; ...
  FAIL  supplies         rebuffer1126/VDD on VDD_AO, not VDD_RIM; rebuffer1234/VDD on VDD_AO, not VDD_RIM; ...
  FAIL  isolation        _302_ reaches u_ao/_11370_/B unclamped; net1724 reaches u_ao/rebuffer2616/A unclamped; ...

Global placement overlaps cells and fences loosely, so the keep-out and region items judged a
placement that is not yet legal, and the isolation item took the driver's domain from its place.
The supply item was real: timing-driven placement adds buffers, and these had joined no domain and
no supply when the DEF was written.

Three changes followed. The buffers of global placement now join their domain before the DEF for
the early sign-off is written. The isolation item takes each driver's domain from its module or
group. The check, and so CI, reads the DEF after detailed placement, where the fence and the row
cuts hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Global placement
     - Detailed placement (run 03)
   * - keep-outs
     - 342 cells
     - 0 cells
   * - regions
     - fail
     - pass
   * - supplies
     - 51 pins on the wrong rail
     - pass
   * - isolation
     - fail
     - 77 crossings, each through a clamp

No timing was read in this run.
