Run 12: a core reset reaches the switched domain
================================================

A bench run from a random start state (``test=handshakes`` with ``+verilator+rand+reset+2`` and
``+verilator+seed+1``) failed at the first ``clk_core`` edge:

::

  %Error: rid_ingest.sv:133: Assertion failed in rid_tb.dut.u_rim.u_ingest: 'assert' failed.

The assertion judged the capture state before any reset had reached the unit, so its guard was wrong.
The ingest assertions now wait for the unit's first reset. With only the design change below and the
old guard, the same run still failed, at the same assertion.

Reading the reset path showed a second fault. A core reset set ``rim_rst`` and cleared the switched clock
enable in the same cycle, so the switched domain's own reset registers never took the reset, and the
domain kept its state out of reset, with the clamps closed, while the always-on side was in reset. The
synchronized core reset is now ORed into ``rim_rst`` and the clock enable, and it gates ``iso_open``
(commit 6573db3). The clamps close and the switched reset rises in the first cycle of the core reset,
and the domain is clocked while the reset lasts. The failing run is one of the bench's runs now.

The layout was rebuilt from synthesis and the whole sign-off run on it, without ``--record``, on the
sources of commit d1b0d19:

::

  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  output_setup/func/SS 0.24266 ns (at least 0), u_ao/u_core_reset/rst$_DFF_P_/QN to smp_ready
  setup/func/SS 0.035396 ns (at least 0), u_rim/u_corr/g_group[0].g_column[1].u_column.swap[3]$_DFF_P_/QN
    to u_rim/u_corr/g_group[0].g_column[1].u_column.acc[207]$_DFFE_PP_/D

The synchronized core reset now starts the worst output path, to ``smp_ready``, with 242.7 ps to spare.
Synthesis gave 696 more cells, nearly all of them buffers and inverters in ``u_ao`` (2,225 before, 3,262
after). Where they stand was not traced further. The worst setup path is still in the correlator bank and
the QF lanes, and it moved by 6.4 ps, which is within the placement's run-to-run spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Worst setup, SS
     - +41.8 ps
     - +35.4 ps
   * - Worst hold, FF, TT, SS
     - +8.6, +15.0, +25.9 ps
     - +8.9, +16.7, +30.0 ps
   * - Static drop, VDD_AO, VDD_RIM, VSS
     - 2.18%, 1.74%, 1.39%
     - 2.24%, 1.78%, 1.39%
   * - Power at the peak interval
     - 51.57 mW
     - 51.62 mW
   * - Cells, synthesized and placed
     - 43,570 and 49,538
     - 44,266 and 49,600
   * - Utilization
     - 54.05%
     - 53.94%
   * - clk_core insertion and skew, SS
     - 277.2 ps, 43.8 ps
     - 276.7 ps, 43.2 ps
   * - clk_core insertion and skew, FF
     - 190.9 ps, 36.6 ps
     - 186.6 ps, 32.8 ps
   * - SLVT share
     - 6.7%
     - 6.4%

``make checks`` passed on the same layout: every scan chain shifts intact, the power-sequencing run has
0 unknown in 25,430 checks, and the SLVT share is 6.4%. The mutants check still reports the five
survivors of run 10, which no test answered yet in this run.
