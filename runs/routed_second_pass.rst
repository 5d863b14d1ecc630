Routed runs of the re-pipelined RTL
===================================

Two netlists were taken from synthesis through the ECO stage at 8 threads: the RTL of commit
a73303d (171,007 cells, after the QR lane multipliers were cut and ``phy_ready`` went only into
the port selects) and that of commit 05a7b8f (170,015 cells). Each flow run took about
9 minutes to the routed database and 5 to 11 more in the ECO.

Router violations
-----------------

On the netlist of commit a73303d the detailed router stalled at 47 violations for several
iterations and ended with 59, which the flow gate counts.

.. list-table::
   :header-rows: 1

   * - Violation in the router's report
     - Count
   * - Short (M6)
     - 36
   * - End-of-line keep-out
     - 8
   * - End-of-line spacing
     - 6
   * - Cut spacing (V4 to V6)
     - 6
   * - Corner spacing
     - 3

All of them lay between x = 124.0 and 125.2 um, at y = 197 to 213 um and 2 to 6 um, that is at
the west corners of the register file gap, where wires into the gap cross the macro row on M6.
A second detailed routing pass on the routed design cleared them in 144 s, and the router's
check then found none in boxes around those corners. The route stage now runs that pass whenever
the first leaves violations. On the netlist of commit 05a7b8f the first pass ended clean.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - a73303d setup
     - a73303d hold
     - 05a7b8f setup (TNS)
     - 05a7b8f hold
   * - Placement
     - 13.8 ps
     -
     - 14.1 ps (0)
     -
   * - Clock tree
     - 5.0 ps
     - 5.0 ps
     - -6.8 ps (-21.9 ps)
     - 5.1 ps
   * - Global route
     - 4.7 ps
     - 5.4 ps
     - -19.3 ps (-68.7 ps)
     - 5.9 ps
   * - Detailed route, extracted
     - 2.2 ps
     - 3.1 ps
     - -20.8 ps (-83.5 ps)
     - 4.8 ps
   * - ECO, extracted
     - 2.2 ps
     - 4.0 ps
     - -18.5 ps (-61.8 ps)
     - 4.9 ps

Setup is at SS and hold at FF. On commit a73303d the ECO's only change was to two pins over a
slew or capacitance limit. On commit 05a7b8f the few failing paths run from
``u_qr.solve_column[1]`` to ``u_qr.column_earlier[4..8]`` through 28 SLVT cells, and the capture
clock arrives 45 ps before the launch clock.

.. code-block:: text

   305.0  305.0   clock network delay (propagated)
   ...
    20.7  956.0 ^ _318700_/Y (XNOR2xp5_ASAP7_75t_SL)
   260.4  954.8   clock network delay (propagated)
          -20.8   slack (VIOLATED)

The ECO with its default rounds undid its first round for too little gain and left -20.8 ps.
With every gain kept and its extra rounds it reached -18.5 ps. A useful-skew round of the clock
tree on the routed design lost 12 ps of setup and 21 ps of hold and was undone. The paths are
logic depth in the RTL, which is being re-pipelined, so the flow is left as it is for them.

Sign-off routing check
----------------------

Sign-off's routing check ran alone on the final database of commit 05a7b8f (the ECO of commit
e38eb88) in 2,162 s. The router's checker reported 295 markers in its 17 um tiles and 55 in its
21.3 um tiles, and not one of them stood at the same place in both, so all lay on tile edges.
The handover run's 390 markers were of the same kind: 377 of them lay on a few lines of x or y,
and boxes around the other 13 showed no marker in the router's own check. No change to the flow
was needed for them.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 2162 s
           fail pending/*: nothing fails under the pending row jtp:routing: remove the row
   figures: wire_length_um=1.4996e+06

``routing/violations.txt`` was empty, and the trace found no open, short or wire outside the die.

Not checked
-----------

Sign-off's timing, power, ir, drc and lvs checks were not run on these databases. The ``phy_ready`` input
still reaches the enables of ten clock gates that synthesis infers for the ``phy_data``
flip-flops (``clockgate$_81`` to ``clockgate$_90``), so those port flip-flops are gated.
