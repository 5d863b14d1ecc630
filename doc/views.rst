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
     - the router's timer, one session for each corner, with the arcs that the model writer
       leaves out mended in the same session (section *Arcs between two outputs of one cell*);
       the writer's own models stay in ``work/jtp_top_<corner>.written.lib``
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
SPEF view. It times every port but the two clocks, 271 of them, each in a group by its prefix:
ingest (``csi_``), mapper (``phy_``), registers (``axil_``, ``aresetn``, ``irq``) and core control
(``rst_n``, ``scan_``). For each rising and falling edge it gives the setup and hold of an input
to each clock that captures it, and the latest and earliest clock-to-output of an output from
each clock that launches it: 1,048 figures a corner. The session launches each input at its
clock's edge on the clock port and sets the clock uncertainty to zero, so the figures count what
the model counts. Nine ports must have no timed path in functional mode, and the session fails if
one has one, or if any other port has none: ``scan_en``, which is held at 0, ``axil_awaddr[1:0]``
and ``axil_araddr[1:0]``, which the registers do not read, and ``axil_bresp`` and
``axil_rresp``, which the block ties to zero.

The check reads each model at zero clock and data slew, and each output at the constraints'
output load (4 fF) plus the output pin's own capacitance, which it interpolates. A timer at the
top counts that capacitance, the block's wire from its output buffer to the pin, into the load of
the net, as an OpenSTA session with the view as a cell and ``set_load 4`` on its output shows
(7.17 fF on ``scan_out[0]``, whose pin capacitance is 3.17 fF). It fails an arc of the model that
has no figure, so the model may hold no arc that the timer does not time.

In the whole sign-off of commit 3fa8620 (main's layout, flow of commit a896183) every one of the
1,048 arcs lies within 1.44 ps of the timer at SS, 1.02 ps at TT and 0.81 ps at FF, the largest
on the registers' ports; the ingest port's arcs lie within 0.25, 0.27 and 0.29 ps.

Arcs between two outputs of one cell
------------------------------------

The model writer leaves out every cell arc from one output pin of a cell to another. In the ASAP7
libraries those are the arcs from ``CON`` to ``SN`` of the full adder (FAx1) and the half adder
(HAxp5), whose sum output follows the carry output; the timer counts them. On the final
database of the whole sign-off of commit 3fa8620, with the SS parasitics of its views step,
``tests/cases/views/model_arcs_probe.tcl`` writes the SS model once as it stands and
once with all 13,264 such arcs of the design disabled, and the two files are the same byte for
byte (MD5 d498b7dafd060875ef946ead936926da both). The timer gives the setup of a falling
``csi_tvalid`` as -1.82 ps with those arcs disabled, the model's figure, and 3.41 ps with them:
its worst path runs from the full adder ``_272669_``'s ``A`` input to ``CON`` (22.8 ps) and on to
``SN`` (24.6 ps), where the direct arc from ``A`` to ``SN`` takes 42.1 ps.

``flow/view_arcs.tcl`` therefore mends the model in the session that wrote it:

1. It finds the masters of the design with a timing arc from one output pin to another (FAx1 in
   its L and SL flavors on main), and the ports whose fan-out or fan-in holds one of their
   instances (``csi_tvalid`` alone).
2. For each such input, it times every setup and hold arc of the model at each of the 64 points
   of its table, the clock port's slew and the input's slew set to the table's indexes, and looks
   at each worst path for a step from one output of a cell to another.
3. It rewrites the table of each arc whose worst path takes such a step at any point with the
   timer's figures, and keeps the writer's table otherwise. A kept table that differs from the
   timer by more than 0.5 ps at any point fails the step, since the step would then not time
   the arcs as the writer does. So does an output or a clock port whose cone holds such a cell,
   since the step rewrites only setup and hold tables.

In the whole sign-off of commit 3fa8620 it rewrote the falling setup of ``csi_tvalid`` at SS
(the writer gave -1.82 ps at zero slew, the timer 3.41 ps) and at TT (-23.13 and -19.24 ps); its
worst path takes ``_272669_``'s ``CON`` to ``SN`` at all 64 points at both corners. At FF that
edge's worst path does not take the arc, and no table changed. The kept tables of
``csi_tvalid`` lie within 0.05 ps of the timer at every point and corner. The first line of each
model says how many tables the step rewrote.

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
   * - ``lib_untimed_arc``
     - ``scan_en``, which is held at 0, given the setup arc of ``csi_tvalid``
     - ``scan_en has a setup rise arc to clk in the Liberty, which the timer does not time``
   * - ``written_hold``
     - 1 ps added to the hold of ``csi_tvalid`` in the written SS model, whose path takes no
       arc between two outputs, before ``flow/view_arcs.tcl`` mends it
     - ``csi_tvalid hold rise to clk: the writer's table and the timer differ by 1.00 ps``
   * - ``gds_m8``
     - one shape drawn on M8
     - ``1 shapes on M8``

The runner also feeds the LEF and Liberty checks a missing input, and gives the Liberty check
the source constraints with their drivers, which it must refuse. It runs
``flow/view_arcs.tcl`` at SS on the written model, where it must rewrite the falling setup of
``csi_tvalid`` (``arcs_good``), and on an empty model, which it must refuse (``arcs_no_pin``).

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
- The falling setup table of ``csi_tvalid`` in the SS and TT models holds the timer's figures,
  not the writer's (section *Arcs between two outputs of one cell*).
- ``scan_en`` has no arcs, because it is held constant. ``axil_awaddr[1:0]`` and
  ``axil_araddr[1:0]`` have none, because the registers take the word address from bit 2 up, and
  ``axil_bresp`` and ``axil_rresp`` have none, because the block ties them to zero.
- The SRAM has a typical model only, and it serves all three corners. Every arc that passes an
  SRAM is an estimate.
- The extraction rules hold one process corner, so the three SPEF views carry the same wires.
  They differ only by rounding in a few coupling capacitances.
