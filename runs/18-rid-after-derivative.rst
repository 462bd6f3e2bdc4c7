Run 18: rid after the derivative's changes to the flow
======================================================

The flow, the scripts and the build folders were made to serve both designs (``DESIGN``, with ``rid``'s
results in ``build/rid``), and the testbench gained ``test=rounding``. ``make signoff`` of ``rid`` then ran
on the sources of commit f17a147, from an empty ``build/rid`` (the layout was rebuilt by ``make final``
first), with 8 threads for the layout, under the release bars as release 1.0 did:

::

  PASS  ir           3 of 3 items passed, 908 s
  PASS  faults       6 of 6 items passed, 266 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rid: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  clock: SS insertion delay 276.7 ps, skew 43.2 ps over flops and SRAMs
  clock: FF insertion delay 186.6 ps, skew 32.8 ps over flops and SRAMs
  vt: SLVT share 6.4%, limit 25%
  views: abstract, netlist and 3 timing views agree
  power: the layout agrees with the domains, rails and isolation of the power intent
  handoff: 15 views in /work/main/build/rid/handoff

The routed DEF is that of release 1.0 line for line but its header, every figure of the record equals run
14's (setup +35.4 ps at SS, hold +8.9 ps at FF, drops 2.24%, 1.78% and 1.39%), and the hand-off views equal
release 1.0's byte for byte but for the time stamps in the GDS. The mutants check caught 27 of 30 and 20 of
20, with the same survivors; the new run catches nothing in ``rid``'s draw that was not caught before.
