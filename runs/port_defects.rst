Port defects and the layout of commit 0f4db3b
=============================================

Three defects at the ports broke rules of the interface. Each is mended at its cause in the RTL,
and each has a run in the port testbench (``tb/jtp_ports_tb.sv``, an extra bench of the sign-off
configuration, run by ``tests/unit/top/ports.sh``) that fails on the RTL before the mend (commit
fe72ea5) and passes after it. The mended RTL then went through one new layout and the whole
sign-off.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend (commit)
     - Run, and its failure before the mend
   * - A frame that closely follows another takes a commit that completes after its first beat
     - the ingest copied the committed set when the first beat left the two-beat input queue,
       one to eight cycles after the port took it
     - each queue entry holds the committed set of the edge that took its beat (0c8fa93)
     - ``commit_edge``: "a COMMIT taken at clk edge 0 from frame B's first beat reached frame B
       (B directly after A)"
   * - With ``rst_n`` released before the first ``aresetn``, frames use the register file's
       power-up staging set
     - the ``clk`` domain copied a request that the register file held from power-up, and
       ``aresetn`` leaves the committed set as it is
     - a set copied from a request that did not rise outside both resets returns to its reset
       values with the next register reset (0c8fa93); the interface's *Resets* section gives the
       rule
     - ``power_up`` with two random power-up states (Verilator seeds 147 and 169, the two of 300
       seeds tried that show it first): "PHY beat 0 after both resets is 0000000000000000 ... and
       f84b1006f2c31306 after committing the reset values"
   * - A PHY beat taken at edge ``E + 1`` of a core reset never shows in ``FRAME_DONE``
     - the output cleared its report of the beat with the port reset, and the core reset cleared
       the status event stages one cycle later
     - the report counts a beat taken at ``E + 1`` with ``phy_ready`` high, and the event stages
       have no reset (0c8fa93)
     - ``reset_last_beat``: "FRAME_DONE is 0 after a core reset with beat 63 taken at edge E + 1,
       E on an aclk edge (2 of 4 trials wrong)"

The locked top-level bench passed 16 of 16 on the mended RTL. The mutant check then drew a mutant
of the new request tracking (``hold || !commit_request`` inverted in the logic of
``u_config.request_seen``), which no run caught, and the draw of all modules fell to 25 of 30
against a floor of 26. The run ``commit_across_reset`` (commit df5b1e8) checks the interface's
rule at its edges: a commit written inside the core reset, at ``R + 2`` and at ``E`` returns to
the reset values with a later ``aresetn`` alone, and one written at ``R + 3`` keeps its set. It
fails on that mutant ("(a) COMMIT inside the core reset: after aresetn alone the frame uses the
staged set, expected the reset values"), and the draw is back at 26 of 30.

The CSI port's ready
--------------------

With each queue entry taking a copy of the committed set, the flip-flop of ``csi_tready`` also
enabled the 334 bits of those copies. On the first layout of the mended RTL (commit cb4c09d) the
hand-off views failed their check on that port alone:

.. code-block:: text

   check_view_liberty: ingest        csi_tready       late rise      491.77   497.65  -5.88  FAIL
   check_view_liberty: FAIL 4 of 84 arcs missing or beyond 3.0 ps

A second flip-flop with the same input now enables the queue, so the port's flip-flop drives its
pin alone (commit c70005c). The clock-to-output of ``csi_tready`` fell from 497.7 to 440.9 ps at
SS, and every arc of the views lies within 2.45 ps of the timer.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells, SLVT
     - Flow after the ECO (setup, hold)
     - Sign-off slack (setup at SS, hold)
     - Views
   * - RTL of commit cb4c09d
     - 178,773, 26.4%
     - +7.0 ps, +2.7 ps
     - +9.6 ps, +3.1 ps (``--only slack,electrical,clocks``; electrical and clocks pass)
     - fail, ``csi_tready`` 5.88 ps off
   * - RTL of commit c70005c (main, commit 0f4db3b)
     - 178,375, 25.6%
     - -5.9 ps, +6.3 ps
     - -0.6 ps on 2 of 73,682 endpoints, +0.8 ps (``--only slack``)
     - pass, 2.45 ps at most

The one register changed synthesis throughout the netlist, as equal-function RTL does here. On the
second layout the route stage put two hold buffers (51 ps at SS) on ``phy_ready``'s trunk, ahead
of its fan-out to the 64 data flip-flops of the PHY port:

.. code-block:: text

   0.4510    0.7713 v input external delay
   0.0218    0.7957 v hold19794/Y (BUFx2_ASAP7_75t_L)
   0.0293    0.8250 v hold33174/Y (BUFx4_ASAP7_75t_L)
   0.0185    0.8436 v input14228/Y (BUFx3_ASAP7_75t_SL)
   ...
   0.0308    0.9452 ^ _276413_/Y (OAI22xp33_ASAP7_75t_SL)
                                        -0.0006   slack (VIOLATED)

The clock reaches these flip-flops after the mean that the port budgets count from: by 16 ps at
SS and 29 ps at FF without the derates (sign-off's setup path at SS, and a timing session of FF
alone on the same database). With ``phy_ready``'s minimum delay of 0 ps, the derates and the 8 ps
of hold uncertainty, the paths need that delay at FF, and the route stage buys it with the two
buffers on the trunk, which cost 51 ps at SS. The session of FF alone reads +9.0 ps of hold on
these paths after the ECO. The ECO stage cannot take the buffers out without losing that hold. The
mend is to clock the PHY port flip-flops at the mean, so that they need no padding. It was not
made, because it changes the layout after the whole sign-off below, and the miss stays listed in
``signoff/pending`` with both figures.

The flow gate holds the routed database to two rows: the setup row of sign-off (-6.1 ps against
the listed -5.9 ps, within its 0.5 ps tolerance) and the project's own row for the routed hold
miss of -8.9 ps from ``phy_ready`` to ``u_output.sent_valid``, the short path that the mended
report of a PHY beat added. The ECO stage repairs that hold (+6.3 ps at FF on its database).

Whole sign-off
--------------

The whole sign-off ran on a clean clone of commit 0f4db3b, with ``build/`` absent, an empty HOME
and a copy of the lock beside the checkout: ``make signoff SIGNOFF_ARGS="-j 3 --record"``. It
rebuilt synthesis, every layout stage and the views, ran the command in full, then the project's
checks and the proof of the final netlist against the RTL, in 126 minutes. Its final DEF has the
MD5 checksum 556596842ae3cc5e1c42b3384b2dbbfc, the same as the working build of the same commit,
and the command wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 1279 s
   PASS  lvs          7 of 7 items passed, 2151 s
   PASS  power        4 of 4 items passed, 2878 s
   OPEN  slack        35 of 36 items passed, 3165 s
           fail setup/func/SS: -0.000609 ns (at least 0), phy_ready to u_output.port_data_n[19]$_DFFE_PP_/D; 2 of 73682 endpoints miss, by 0.000714 ns in all
   PASS  ir           2 of 2 items passed, 3472 s
   PASS  rtl          7 of 7 items passed, 3839 s
   PASS  gatesim      24 of 24 items passed, 5032 s
   PASS  clocks       16 of 16 items passed, 5313 s
   PASS  drc          3 of 3 items passed, 6480 s
   PASS  mutants      2 of 2 items passed, 6776 s
   SIGNOFF OPEN jtp (not signed off): 26 passed; open: size, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed (lock, placement, design, structure, crossings, grid, bench, macros,
coverage, electrical, parasitics, corners, routing, exceptions, constrained, sdc, goals). The
project's steps all passed but ``check-cells``, which is listed: the views (every arc within
2.45 ps of the timer), the scan shift of 16 chains and 34,670 flip-flops, the four-state runs, the
1,000-tone-group frame (167.52 us), the clock check, the SLVT share (25.1%), the floorplan check
and the proof of the final netlist against the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (release run)
     - Main, commit 0f4db3b
   * - Setup at SS, functional mode
     - +22.2 ps
     - -0.6 ps (listed), +63.7 ps at TT, +100.8 ps at FF
   * - Hold at FF
     - +2.7 ps
     - +0.8 ps (``u_qr.g_lane[3].u_lane.dot_re[5]`` to a scan input of ``u_output.return_word``)
   * - Synthesized and placed cells
     - 180,196 and 203,320
     - 178,351 and 201,977
   * - Power at TT on the workload
     - 210.4 mW
     - 211.5 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.97% and 0.97%
     - 1.32% and 1.03%
   * - Port registers of ``clk`` from the mean at SS
     - 24.2 ps
     - 32.6 ps (``u_output.port_data_n[38]``), against 34.7 ps
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20 (25 of 30 by the design's own bench alone)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 99.0%


Not checked
-----------

- Gate-level runs of the port testbench: the sign-off command's gate-level check runs the design's
  own bench, not the extra bench.
- The port testbench's ``power_up`` run covers one reset order from a random start; the other
  orders start from a random state only in the reasoning of the interface's *Resets* section.
- ``commit_across_reset`` takes commits at ``E``, ``R - 1``, ``R + 2`` and ``R + 3`` only.
