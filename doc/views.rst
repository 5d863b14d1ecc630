Jasper-JTP hand-off views
=========================

Views
-----

``make views`` writes the hand-off views from the final database, which the ECO stage leaves in
``build/pd/final.odb`` together with the DEF and netlist that sign-off reads. The layout view is
a copy of ``build/pd/final.gds``, which the finish stage streams from that DEF. Each view is then
checked against the database before the target ends. Set ``VIEWS_DIR`` to write the views
somewhere other than ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - Layout
     - ``jtp_top.gds``
     - a copy of the final GDS
   * - Abstract
     - ``jtp_top.lef``
     - the router, with every used layer obstructed over the outline
   * - Netlists
     - ``jtp_top.v``, and ``jtp_top_pg.v`` with the supply connections
     - the router
   * - Constraints, one for each mode
     - ``jtp_top.func.sdc``, ``jtp_top.shift.sdc``
     - the router's timer, one session for each mode, after reading ``constraints/jtp_func.sdc``
       or ``constraints/jtp_shift.sdc``
   * - Timing models at SS, TT and FF
     - ``jtp_top_ss.lib``, ``jtp_top_tt.lib``, ``jtp_top_ff.lib``
     - the router's timer, one session for each corner
   * - Parasitics at SS, TT and FF
     - ``jtp_top_ss.spef``, ``jtp_top_tt.spef``, ``jtp_top_ff.spef``
     - the router's extraction, in the same sessions

The written constraints name the reference register of every port budget, so you can read them
without the procedures that the source constraints call. They keep the input drivers. The timing
models are written from a copy of the functional constraints without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every arc. You add your own
drivers at the top.

Checks
------

``make check-views`` runs three checks, and ``make views`` depends on it. Each check prints what
it compared and ends with PASS or FAIL. A missing or unreadable input fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Fails when
   * - ``scripts/check_view_lef.py``
     - the LEF pins with the pins of ``final.def``
     - a pin is missing on either side, or differs in direction, use, layers, die edge or shapes.
       The supply pins are compared by layer only.
   * - ``scripts/check_gds_layers.py``
     - the layers of the GDS view
     - any shape lies on V7, M8, V8, M9, V9 or Pad
   * - ``scripts/check_view_liberty.py``
     - the port arcs of each timing model with the timer's figures at the same corner
     - an arc is missing, or differs from the timer by more than 3 ps

The timer's figures come from ``scripts/view_timing.tcl``, a session on the final database with
the corner's cell libraries, the constraints that the model was written from, and the corner's
SPEF view. It samples 20 ports in four groups: ingest (``csi_tvalid``, ``csi_tdata[0]``,
``csi_tdata[63]``, ``csi_tlast``, ``csi_tready``), mapper (``phy_ready``, ``phy_valid``,
``phy_data[0]``, ``phy_data[63]``, ``phy_last``), registers (``axil_awvalid``,
``axil_awaddr[2]``, ``axil_wdata[31]``, ``aresetn``, ``axil_arready``, ``axil_rdata[0]``,
``axil_bvalid``, ``irq``) and core control (``rst_n``, ``scan_in[0]``, ``scan_out[0]``). For each
rising and falling edge it gives the setup and hold of an input, and the latest and earliest
clock-to-output of an output. The session launches each sampled input at its clock's edge on the
clock port and sets the clock uncertainty to zero, so the figures count what the model counts.
The check reads each model at zero clock and data slew, and each output at the constraints'
output load (4 fF) plus the output pin's own capacitance, which it interpolates. A timer at the
top counts that capacitance, the block's wire from its output buffer to the pin, into the load of
the net, as an OpenSTA session with the view as a cell and ``set_load 4`` on its output shows
(7.17 fF on ``scan_out[0]``, whose pin capacitance is 3.17 fF). Read at 4 fF alone, the
clock-to-output of ``scan_out[0]`` on main's layout of commit a896183 came out 9.3 ps early at
SS, because its output buffer is a BUFx2 at the far end of that wire.

On the final database of commit a84b3f1 the largest difference was 1.3 ps at SS, 0.7 ps at TT and
0.6 ps at FF, all on the earliest clock-to-output of ``axil_rdata[0]``, where the load falls
between two table points. In the closing run of commit bd25f48 it was 0.82 ps at SS (the earliest
clock-to-output of ``irq``), 0.42 ps at TT and 0.33 ps at FF (the setup of ``axil_awvalid``). On main's layout of commit a896183 the check fails on one arc: the setup of ``csi_tvalid``'s
falling edge is -1.82 ps in the SS view and 3.41 ps by the timer (3.89 ps apart at TT, within
3 ps at FF). The timer's latest path for that edge runs through a full adder (FAx1) from its
``CON`` output to its ``SN`` output, an arc between two outputs of one cell. The view reads as
if it left that arc out, which was not proved; the rising edge, whose path does not take it,
matches to 0.00 ps. Every other arc
lies within 1.44 ps at SS, 1.02 ps at TT and 0.81 ps at FF.

``make test-views`` runs the checks on the built views and on doctored copies, which
``tests/cases/views/doctor.py`` makes. Each copy must fail with its own message.

.. list-table::
   :header-rows: 1

   * - Case
     - Doctored copy
     - Must fail with
   * - ``lef_missing_pin``
     - ``csi_tvalid`` removed from the LEF
     - ``csi_tvalid is in the DEF, not in the LEF``
   * - ``lef_layer``
     - ``phy_valid`` moved from M4 to M5
     - ``phy_valid on M5 in the LEF, M4 in the DEF``
   * - ``lef_side``
     - ``csi_tvalid`` mirrored to the east edge
     - ``csi_tvalid on the east edge in the LEF, the west edge in the DEF``
   * - ``lib_setup``
     - 25 ps added to the setup of ``csi_tvalid``
     - the ``csi_tvalid`` setup rows marked FAIL
   * - ``lib_clock_to_output``
     - 25 ps taken off the latest clock-to-output of ``phy_valid``
     - the ``phy_valid`` late rows marked FAIL
   * - ``lib_output_capacitance``
     - 10 fF added to the capacitance of ``phy_valid``
     - the ``phy_valid`` late rows marked FAIL
   * - ``lib_missing_hold``
     - the hold arc of ``rst_n`` removed
     - ``rst_n has no hold rise arc to clk``
   * - ``gds_m8``
     - one shape drawn on M8
     - ``1 shapes on M8``

The runner also feeds the LEF and Liberty checks a missing input, and gives the Liberty check
the source constraints with their drivers, which it must refuse.

What the timing models leave out
--------------------------------

Each model describes the block in functional mode, with ``scan_en`` held at 0. It holds the setup
and hold of every timed input to the rising edge of ``clk`` or ``aclk``, the earliest and latest
clock-to-output of every timed output, and the insertion delay, minimum period and minimum pulse
width of both clocks. The earliest clock-to-output stands in the arc that has an ``sdf_cond``.
Note the following before you time the block with these models:

- The setup and hold arcs include the block's own on-chip variation (5% on cells and wires, 10%
  on the SRAM). The clock-to-output arcs carry none, so your timer's cell derate on the block
  must supply it. With the block's own derates (0.95 early, 1.05 late) the arcs give the block's
  own figures, as the check shows.
- The clock uncertainty is left out of every arc. Add your own.
- The models hold no power, leakage or noise data, and no timing in shift mode. Time shift with
  the netlist, the SPEF and ``jtp_top.shift.sdc``.
- No arc relates one clock to the other, and no arc leads from an input to an output.
- ``scan_en`` has no arcs, because it is held constant. ``axil_awaddr[1:0]`` and
  ``axil_araddr[1:0]`` have none, because the registers take the word address from bit 2 up, and
  ``axil_bresp`` and ``axil_rresp`` have none, because the block ties them to zero.
- The SRAM has a typical model only, and it serves all three corners. Every arc that passes an
  SRAM is an estimate.
- The extraction rules hold one process corner, so the three SPEF views carry the same wires.
  They differ only by rounding in a few coupling capacitances.
