route-15: the split clock gates on the base outline (database lost before sign-off)
===================================================================================

This run (flow variant ``base``) built the RTL of 1d3873c with the clock tree of e3490e1 (fine gates copied up to
sixteen times, a lone register on a gate copy of its own) on the 50% outline, as ``make final FLOW_VARIANT=base
FLOW_CORES=8`` in a clean clone, beside shrink-3 (7 threads). Its machine was shut down after the final stage and
before sign-off, and its build folder was lost, so it has no sign-off record and no entry in ``signoff.csv``. The
figures below were read from the flow's logs while it ran. Route-16 repeats it from the same commit (3116a13).

What it decided
---------------

Its second ECO round stopped at its first attempt: the setup repair with buffers ended with RSZ-0074 on net
``_029469_``, whose global route the sizing before it had left out of date, and the whole round failed (about 40
minutes lost). Commit 3116a13 catches that error in ``flow/eco_signoff.tcl``: the round warns (FLW-765), keeps
what the repair did until then and goes on with hold repair. The round was then run again from the first round's
database with that change.

Figures
-------

.. code-block:: text

   tree stage    latest register 2.739 ns, skew 0.443 ns (estimated parasitics)
   global route  setup -0.950 ns after repair (tns -195; route-14 -1.195 and -432)
   detailed route 46.8 minutes, no violation, 6,805,634 um of wire, 580,363 vias
   round 1   before: setup -1.467 ns (tns -78.9), hold -0.116 ns
             clock pins 6 over 0.170 ns, 3 buffers (route-14: 76); late clock: latest 2.889 ns; early clock 102 buffers
             after: setup +0.075 ns; 517 cells added, 1,752 nets touched
   round 2   before: setup -0.198 ns, hold -0.019 ns
             late clock: 56 pins over 2.920 ns, latest 2.952 ns; setup repair with buffers stopped (RSZ-0074, caught)
             after: setup +0.116 ns; 58 cells added, 437 nets touched
   round 3   before: setup -0.153 ns, hold +0.044 ns
             late clock: 36 pins over 2.920 ns, latest 2.940 ns; RSZ-0074 caught again
             after: setup +0.090 ns; 2 cells added, 8 nets touched

In rounds 2 and 3 the report after the caught error said that none of the touched nets still had a wire (FLW-747),
and detailed routing then ended with no violation.

A sign-off of its clocks alone (``signoff run ... --only parasitics,clocks``) passed 16 of 17 items; the one
failure was the pending row for the base's port skew, which no longer failed, so the row would have made the
whole sign-off fail as stale.
