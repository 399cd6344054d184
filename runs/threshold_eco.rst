=============
Threshold ECO
=============

The third full pass ended with hold misses that only detailed routing
shows: func FF -10.4 ps on 102 endpoints, and the ``scan_in[10]`` link at
-18.4 ps in shift mode at SS (whole sign-off run, record Third full pass).
A hold buffer needs routing, and the router reroutes every net once it
runs again. This record covers the ECO stage that mends those misses
without routing, on the third pass's routed database (flow of commit
63684b6).

Cause
=====

We timed every endpoint at FF on the global-route database with its
estimated parasitics and on the final database with extracted ones, in
scratch sessions with the flow's own corner setup (71,601 endpoints with a
hold check in both):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mean change of FF hold slack, global route to final
     - -2.5 ps
   * - change at the 1st and 0.1th percentile
     - -20.9 ps, -29.2 ps
   * - endpoints under 0 ps after routing
     - 163
   * - endpoints under 10, 15, 20 and 25 ps at global route
     - 2, 17,998, 30,596, 36,157

The worst path, ``marker_tail[0]`` to the SI of ``busy[194]``, shows where
the loss comes from. Launch reaches its clock pin at 235.7 ps by the
estimate and at 201.5 ps after extraction, capture at 270.4 and 251.2 ps:
the estimate overstates the clock wires' capacitance, by 25 to 35% on the
trunk nets (25.6 against 19.1 fF at the root buffer), because the clock
rule doubles their spacing and the per-layer estimate does not see it.
The register leaves under long trunk wires gain more than the gated and
macro leaves, so hold between them gets worse. A wider hold margin at
global route would have buffered about 36,000 endpoints to catch some
hundreds.

Fix
===

The ASAP7 cells come in three thresholds that are drawn alike but for the
threshold layer (we compared the LVT and RVT abstracts of BUFx2: they
differ in the names and in the LVTN/RVTN obstruction layers only). A cell
can therefore move to its twin on the routed database with no wire
changed. ``make eco`` (``flow/eco.tcl``):

- extracts the routed database in a session of its own
  (``flow/eco_extract.tcl``), because extraction drops the router's
  patches from the database in memory;
- reads the functional constraints at SS and FF, moves cells on setup
  misses to SLVT (none this time) and cells on hold misses from LVT to
  RVT, one cell per failing path and round, the slowest first, and only
  where the setup slack through the cell is at least twice its delay plus
  15 ps;
- then reads the shift view of the global-route stage with the scan input
  budgets added, and does the same there with the functional setup slack
  kept from before;
- refuses a twin whose abstract differs in size or pin boxes.

The final stage reads its database, reads the RVT Liberty of every group
(``flow/rvt.tcl``), offers RVT fillers, and the GDS merge takes the RVT
cell layouts.

Results
=======

``make final`` in a second build folder with the stamps of the third pass
up to the routed database (``build/flow/reports/5_3_eco.txt``, 6 threads,
17 minutes with the GDS):

.. list-table::
   :header-rows: 1

   * - view
     - before (ps)
     - after (ps)
   * - func FF hold
     - -10.4
     - +3.0
   * - func SS setup
     - +2.8
     - +2.8
   * - shift SS hold
     - -17.8
     - -3.8
   * - shift FF hold
     - -3.6
     - +0.3

242 endpoints were under the 3 ps margin in the first functional round,
113, 48, 11, 6 and 1 in the next; 426 cells moved to RVT in all (379
BUFx2, 18 INVx1, 15 SDFHx1, 9 NOR2x1, 4 BUFx4 and one BUFx12f). The
``scan_in[10]`` link is left at -3.8 ps at SS in the shift view: its only
cell is the port's input buffer, already RVT. The final stage's own report
reads setup +2.8 ps at SS and +244.7 ps at FF, hold +19.1 ps at SS and
+3.0 ps at FF. The final DEF holds the router's 235,358 patches, as before
the ECO.

The first try extracted inside the ECO session and wrote its database
after that. Its DEF had no patch at all, and sign-off's LVS found 33
patches of the database missing from the GDS (``gds/wires``, on M2 at scan
flops), which is why extraction now has its own session.

Sign-off
========

``signoff run signoff/farsund_sbm.toml --only
slack,clocks,electrical,lvs,drc,equiv,gatesim,structure,size,parasitics,corners
-j 8 --out build/signoff/eco`` on the ECO's final database (second build
folder), stopped at the end of the session after every group but clocks had
reported:

- size, structure, equiv, gatesim (24 of 24), lvs (7 of 7), drc (on 145 of
  722 windows, 53,711 markers in the 16 stock rules), electrical (13 of 13),
  parasitics and corners pass;
- slack is open, 37 of 39 items: every setup and every functional hold
  item passes (func SS, TT and FF), and shift FF passes; the
  ``scan_in[10]`` link to the SI of admission ``skid_data[60]`` misses
  shift hold by 4.4 ps at SS and 0.1 ps at TT, one endpoint each (it was
  -18.4 and -7.3 ps, with 104 endpoints at shift FF, before the ECO);
- clocks had not reported when the run was stopped.

The project checks on that database (``make -k checks``): xstate, hold
share (4.65%, 379 of the 14,648 hold buffers now RVT), SLVT share (0.30%),
scan (all 16 chains shift) and the shift exception pass; the clock report
fails on insertion and skew as before.

Open
====

- The ``scan_in[10]`` link in shift mode (-3.8 ps at SS in the flow's
  view): the shift view of the global-route stage needs the scan input
  budgets, so that a hold buffer goes in before routing. That change
  reruns the flow from global route.
- The ECO does not time TT; sign-off does.
