Timing closure at RTL freeze
============================

The layout of commit 5fb0039 missed setup at SS by 8.9 ps at sign-off (runs record *Sign-off of
commit 5fb0039*). This record gives the diagnosis, the one RTL change and the flow changes that
followed, and the runs that judged them. Every flow run here went from the synthesized netlist to
the GDS on 8 threads, in 9 to 12 minutes.

Diagnosis
---------

Of the 89 endpoints that missed at sign-off on commit 5fb0039, 78 lay in the QR array, 7 in the
scaler and 4 in the ingest unit. The worst four all ended at ``u_qr.column_earlier`` and started
at ``u_qr.solve_column``, through 28 SLVT cells. The RTL took the largest earlier exponent of the
current column by a loop that compared and selected eight times in a row. Synthesis reported the
clock out of its reach by 146 ps on that path, and in that case it aims only at what it can reach
and lets other paths miss by as much; the lane multiplier paths that missed by up to 6 ps came
from that. The placement stage met its estimate within 4.8 ps, the tree and the routes then took
13 ps more, and each repair stopped with the message that further steps cost more area than the
slack they gained was worth at the layout tool's default price.

Sign-off also found 33 scan enable pins over the 0.32 ns slew limit at SS, on commit 5fb0039 and
again on 75c770d.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f0d623e (RTL freeze)
     - The largest earlier exponent is taken by a balanced tree of three comparisons, and the
       column's lane shift less 16 is added beside it. The value is the same in every cycle.
     - the worst path at sign-off and the cause of synthesis relaxing the clock
   * - 84c969b
     - The layout tool prices 1% of the period at 20% of area, and closes the ends within reach
       where the worst cannot meet.
     - repairs stopped at the default price with 23,000 um2 of the core free
   * - 75c770d
     - Setup repair keeps 10 ps at placement and after the tree and 5 ps on the global routes;
       repair_design keeps 10% of the slew and load limits. The ECO stage swaps SLVT logic cells
       with 100 ps of slack or more for LVT until the SLVT share is 27%.
     - slack lost between placement and routing; the repairs raised the SLVT share to 29.0%,
       over the specification's 28%
   * - 2c827cf
     - The placement and global-route stages repair the scan enable's tree once more with its
       case analysis taken off.
     - the functional constraints hold ``scan_en`` by case analysis, so the flow's timer gave its
       tree no slew

Results
-------

Synthesis of the freeze's RTL meets its estimate of the clock, with 179,828 cells (168,528
before), 40,245 um2 and an SLVT share of 26.4% (18.0% before).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5fb0039
     - 75c770d
     - 2c827cf
   * - Setup WNS at placement
     - -4.8 ps
     - +25.3 ps
     - +20.6 ps
   * - Setup WNS after the tree
     - -19.4 ps
     - -0.1 ps
     - -13.6 ps
   * - Setup WNS and TNS after the ECO, flow
     - -18.0 ps, -2,422 ps
     - +9.3 ps, 0
     - +8.9 ps, 0
   * - Hold WNS after the ECO, flow
     - +2.8 ps
     - +5.5 ps
     - +3.5 ps
   * - Setup WNS, sign-off timer, func at SS
     - -8.9 ps
     - +22.9 ps
     - see the sign-off record of commit 2c827cf
   * - Hold WNS, sign-off timer, at FF
     - +1.8 ps
     - +2.7 ps
     - see the sign-off record of commit 2c827cf
   * - Scan enable slew, worst, at SS
     - over the limit (sign-off)
     - 0.3228 ns by sign-off, 0.3298 ns by the flow's extraction
     - 0.2804 ns by the flow's extraction
   * - SLVT share of the final layout
     - 24.7%
     - 29.0% before the swap, 27.0% after 4,008 swaps
     - 25.9%, no swap needed
   * - Cells after the ECO, no fill or taps
     - 204,593
     - 204,652
     - 204,077

The sign-off figures of commit 75c770d come from ``signoff run --only slack,electrical,clocks``
on the flow's layout, which passed every setup and hold item and failed only the scan enable
slew in both modes; its clocks verdict had not come when it was stopped for the layout of commit
2c827cf. A clean checkout of commit 75c770d reproduced the flow's figures exactly.
