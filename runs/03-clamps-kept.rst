Run 03: clamps kept from repair
===============================

Setup repair after placement was added to bring the placed slack inside the budget. On its first
run it rebuilt 71 cones of logic, and some of them took a clamp into the always-on logic behind it,
so switched outputs reached always-on gates directly. The isolation item of the floorplan check
caught it:

::

  FAIL  isolation        _004_ reaches u_ao/remap5533/A3 unclamped; _005_ reaches u_ao/remap5528/A3 unclamped; _006_ reaches u_ao/remap5529/A3 unclamped

The same run spent its effort on the scan enable tree, whose paths from the hclk input delay to
clk_core flops fell under the crossing bound, and stopped at -110 ps there.

The flow now marks every cell of u_iso and every clock gate as not to be touched, from the
floorplan on, and lifts the mark only for the supply connections and for the stitch, which hands
the switched chains' ends to the clamp inputs. The local constraints cut the crossings through
scan_en.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Isolation item
     - fail
     - pass, 77 crossings through clamps
   * - Worst setup, clk_core
     - -53.4 ps
     - +46.6 ps
   * - Setup TNS, all groups
     - -636.2 ps
     - 0
   * - Worst setup, hclk
     - 
     - +739.5 ps
   * - Worst hold (before the tree)
     - -9.6 ps
     - -8.9 ps
   * - Global route overflow
     - 
     - 3 tracks

After the fix every item of the floorplan check passed, including the eight scan chains (1,756 or
1,757 switched flops each, 2,107 always-on clk_core flops and 642 hclk flops). The tightest spot of
global routing moved into the CUSUM block's west pin channel.
