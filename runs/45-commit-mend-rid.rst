Run 45: the COMMIT mend, rid's new database and the change joined again
=======================================================================

The locked testbench's ``test=handshakes`` gained core resets 8 to 20.6 ``hclk`` cycles after a COMMIT, with
STATUS read in every cycle. On the sources of commit 5d72fd6 with that testbench, sign-off's bench check failed
both runs of the test::

  FAIL  bench        13 of 15 items passed, 74 s
        fail run/test=handshakes: BENCH FAIL, after: [83420000 ps] ERROR COMMIT_BUSY fell with CFG_VALID clear
             (STATUS 0x004, read 18), core reset 16.00 hclk cycles after the COMMIT
        fail run/test=handshakes,verilator+rand+reset+2,verilator+seed+1: BENCH FAIL, after: [82758000 ps] ERROR
             COMMIT_BUSY fell with CFG_VALID clear (STATUS 0x004, read 18), core reset 15.60 hclk cycles after
             the COMMIT

The request side of COMMIT confirmed on ``snapshot[96]`` as loaded at the edge before. In the cycle in which the
``hclk`` view of the core reset is already 1, the snapshot reads as reset values and STATUS shows CORE_RESET, but
CONFIRM went to IDLE on the stale bit. With ``commit_confirmed = snapshot[96] && !core_in_reset`` (commit
cb51471) the lock, design and bench checks pass, 15 of 15 bench items.

Layouts
-------

Every level was laid out again from the mended sources, at 8 threads, each in about three minutes. Synthesis
gave 44,536 cells for ``rid`` (44,266 before), 44,310 for the change's patched RTL (44,050), 61,041 for
``rid16`` (60,493), 43,440 for ``rid_950mhz`` (43,506) and 36,640 for ``rid_lp`` (36,636). The flow's last report
of ``rid`` read +38.4 ps of setup. Two builds of ``rid``'s routed database, the second after a change to a
hook that acts for another design only, had the same digests (DEF ``c34328dd...``, database ``84c26af2...``),
which ``eco/start.sha256`` now holds.

The change's stage
------------------

The stage joins the change to named nets, and synthesis numbered ``rid``'s nets anew. A script of this run
(not committed) paired each net of the stage with the new netlist's net of the same fan-in cone, down to
registers and ports, with buffers taken as wires and drive strengths ignored, and where the cone had
changed, by the register that the net feeds:

.. list-table::
   :header-rows: 1

   * - What the net is
     - Release 1.2
     - Release 1.3
   * - drop condition, gated by the core reset
     - ``u_ao/_09632_``
     - ``u_ao/_09690_``
   * - core reset or transfer of the head report
     - ``u_ao/_02760_``
     - ``u_ao/_08142_``
   * - decode of word 0
     - ``u_ao/_02907_``
     - ``u_ao/_02904_``
   * - next state of ``ahb_hrdata[0]`` and ``[1]``
     - ``u_ao/_03063_``, ``u_ao/_03150_``
     - ``u_ao/_03058_``, ``u_ao/_03147_``
   * - ``clk_core`` leaf of the always-on region
     - ``clknet_leaf_0_u_ao_clk_ao_tap_east3323``
     - ``clknet_leaf_0_u_ao_clk_ao_tap_east3229``

The next states of ``ahb_hrdata`` now include the mend, through the busy bit that STATUS reads, which is
what the change must take. The spares are those of release 1.2 (``spare_ao_1_6`` and ``spare_ao_0_3``).

The first stage with these names routed with 0 violations but touched M1 to M7 and V1 to V6: on the new
database the FIFO's bit-47 QN net ``u_ao/_01967_`` and the port buffer's input ``net272`` both run up to M7,
and the router routes a changed net with wire above M4 again whole. The change's frozen layers are M6 to M9
and V5 to V8. The second stage took bit 47 from the hold buffer on that flop's QN beside the flop
(``u_ao/net6663``, on M2 and M3) and put the NAND2 on the port in place of the port buffer: 16 nets, M1 to M5
and V1 to V4. ``rid``'s sign-off then passed, and ``rid_eco1``'s failed one item::

  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  FAIL  electrical   18 of 19 items passed, 247 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_data[47]

That run was stopped. The third stage (commit ec28659) drives the port through the group's spare BUFx2 over a
new net ``eco1_bit47``; the port buffer stays in place with its output open. It changes 17 nets, routes with 0
violations and touches M1 to M5 and V1 to V4, M5 and V4 only by taking out old wiring. The change's goal on
nets routed again follows its change list, 17. Sign-off's frozen, electrical and slack checks of ``rid_eco1``
alone then passed (16, 19 and 54 items): setup +45.5 ps at SS, hold +6.0 ps at FF. The whole sign-off of
``rid_eco1`` is that of the release run (run 47).

rid
---

``make DESIGN=rid signoff SIGNOFF_FLAGS=--record`` at commit 71ac0e2 with documents changed: sign-off
passed every item in the modes ``func``, ``rim_off`` and ``shift`` at SS, TT and FF, with the 10 faults that run
without the release bars, and wrote ``rid``'s rows of ``runs/signoff.csv``::

  PASS  bench        15 of 15 items passed, 249 s
  PASS  slack        54 of 54 items passed, 275 s
  PASS  gatesim      22 of 22 items passed, 1619 s
  PASS  ir           3 of 3 items passed, 1860 s
  PASS  faults       10 of 10 items passed, 63 s
  SIGNOFF PASS rid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's database (run 24)
     - ``rid`` of release 1.3
   * - clk_core setup at SS and hold at FF
     - +42.6 ps and +7.8 ps
     - +45.5 ps and +5.9 ps
   * - hclk setup at SS and hold at FF
     - +491.8 ps and +14.3 ps
     - +468.0 ps and +12.4 ps
   * - power at the peak interval
     - 51.59 mW
     - 51.73 mW
   * - IR drop, VDD_AO, VDD_RIM, VSS
     - 0.76%, 1.20%, 1.14%
     - 0.69%, 1.18%, 1.14%
   * - cells placed, utilization
     - 51,238, 54.43%
     - 50,749, 54.26%
   * - clock insertion and skew at SS, at FF
     - 271.0 and 35.6 ps, 187.7 and 32.5 ps
     - 273.9 and 33.4 ps, 184.5 and 26.1 ps
   * - SLVT share
     - 7.0%
     - 6.2%

The own checks (scan shift, power sequencing with 25,430 checks and 0 unknown, clock report, SLVT share, the
routed floorplan at 54.26%, spare check, survivors) and the hand-off views with the view, power-intent and
one-library checks passed on the same layout.

CI
--

``make ci`` in a fresh clone of commit 71ac0e2 with no home folder, beside this run's sign-off: 30 passed, 0
failed, in 1,159 s.
