Sign-off of commit 5fb0039
==========================

A clean checkout of commit 5fb0039 was taken through ``make synth finish`` (synthesis, floorplan,
placement, clock tree, routing, the routed ECO and the GDS) on 6 to 8 threads, and
``signoff run signoff/jtp.toml -j 3 --record`` was started on its layout. The flow took
13 minutes from the netlist to the GDS. The sign-off run was stopped unfinished when the work
landed, so it gives no verdict and wrote no ``runs/signoff.csv``. These are its lines up to
then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 116 s
   OPEN  structure    4 of 6 items passed, 174 s
         fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
         axil_bresp[0], axil_bresp[1], axil_rresp[0], axil_rresp[1]
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
         axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
   PASS  grid         7 of 7 items passed, 282 s
   FAIL  equiv        6 of 7 items passed, 532 s
         fail pending/*: nothing fails under the pending row jtp:equiv: remove the row
   FAIL  crossings    2 of 3 items passed, 923 s
         fail pending/*: nothing fails under the pending row jtp:crossings: remove the row
   PASS  placement    4 of 4 items passed, 1101 s
   FAIL  lvs          7 of 8 items passed, 1742 s
         fail pending/*: nothing fails under the pending row jtp:lvs: remove the row
   PASS  macros       7 of 7 items passed, 2634 s
   FAIL  power        4 of 5 items passed, 3704 s
         fail pending/*: nothing fails under the pending row jtp:power: remove the row
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if
         anything, so power and IR drop are estimates

The run also passed coverage (3 of 3 items) and the bench (15 of 15 items) before the stop. Its
IR solver had written the VDD rail's log, which reads a worst drop of 10.9 mV (1.56%) against
the 2.5% limit; the VSS rail and the check's verdict had not come when the run was stopped.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 4146 s
   PASS  bench        15 of 15 items passed, 4306 s
   ir/VDD.log:  Worstcase IR drop: 1.09e-02 V
                Percentage drop  : 1.56 %

Equivalence, crossings, LVS and power passed, and failed only because the pending list still
named them, so those rows are gone. The power check's per-instance table adds up to 199.7 mW on
the bench's workload at the typical corner, 96 mW of it the 24 SRAMs at 4 mW each and 3.8 mW
leakage. It is an estimate, since the SRAM model is typical-only. The structure check found the OKAY responses and the ignored
address bits that the interface fixes, which signoff/jtp.toml now allows with that reason.

The timing sessions had written their reports when the run was stopped, though the timing check
had not given its verdict. Setup in the functional mode at SS reads -8.9 ps at worst, on
``u_qr.solve_column`` to ``u_qr.column_earlier``, against -18.0 ps in the ECO stage's own report
on the same database. Hold at FF reads +1.8 ps, and the shift mode meets setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (ECO stage)
     - Sign-off timer
   * - Setup WNS, func, SS
     - -18.0 ps
     - -8.9 ps
   * - Setup TNS, func, SS
     - -2,422 ps
     - not read
   * - Hold WNS, func, FF
     - +2.8 ps
     - +1.8 ps

Not run before the stop, so not judged: mutants (CI runs them on every landing), the gate-level
benches, the RTL comparison, the IR drop verdict and the VSS rail, routing, DRC and the verdicts
of the timing group.

Named paths at placement
------------------------

The placement report of the same run (``build/pd/placed_units.rpt``, ideal clocks) gives the
two paths that the plan singles out. Both meet, and the worst placed slack is -4.8 ps in the QR
array.

.. code-block:: text

   phy_ready (in)                           455.2   (451 ps input delay)
   input22611/Y (BUFx6f_ASAP7_75t_SL)       474.4
   _247751_/Y (OR2x6_ASAP7_75t_SL)          507.7   advance = phy_ready || !phy_valid
   rebuffer6366/Y (INVx6_ASAP7_75t_SL)      536.4
   rebuffer23702/Y (INVx4_ASAP7_75t_SL)     568.9   fan-out to the port selects
   _279433_/Y, _279485_/Y                   624.5   select in front of the port flip-flop
   u_output.port_first_n/D                  624.6   required 647.4, slack 22.9 ps

   u_scaler.point_sum[0][39] (40-bit access point power sum)   slack 14.4 ps

The ``phy_ready`` path takes 170 ps from the pin to the port flip-flop, within the 222 ps that
the 451 ps budget leaves, because synthesis no longer puts a clock gate on the port flip-flops
(commit 868cf4f).
