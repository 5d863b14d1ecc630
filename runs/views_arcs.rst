Arcs between two outputs of one cell in the timing views
========================================================

Finding
-------

In the whole sign-off of main at commit a896183 the views step failed on one arc. The SS timing
model gave the setup of a falling ``csi_tvalid`` as -1.82 ps where the timer read 3.41 ps, 5.23 ps
apart against the views check's 3.0 ps, and the TT model -23.13 ps against -19.24 ps, 3.89 ps
apart. The FF model and the rising edge matched. The check then sampled 20 ports.

Cause
-----

The timer's latest path for that edge enters the full adder ``_272669_`` (FAx1) at ``A``, leaves
it at ``CON`` after 22.8 ps and takes the cell's arc from ``CON`` to ``SN``, 24.6 ps more, on its
way to ``u_ingest.ready``. The cell's direct arc from ``A`` to ``SN`` takes 42.1 ps. The ASAP7
libraries give ``SN`` of FAx1 and HAxp5 timing arcs related to ``CON``, an output of the same cell.

``tests/cases/views/model_arcs_probe.tcl``, a session at SS on the final database of the whole
sign-off of commit 3fa8620 (below) with the SS parasitics of its views step, found 13,264 such arcs in the design, all on FAx1 cells of the L and
SL flavors. It wrote the timing model as the database stands and again with all 13,264 arcs
disabled, and the two files were the same byte for byte (MD5
d498b7dafd060875ef946ead936926da). With the arcs disabled the timer gave the falling setup of
``csi_tvalid`` as -1.82 ps, the model's figure, and with them 3.41 ps; the rising edge was
-4.11 ps both ways. The model writer therefore leaves such arcs out, and the view, not the check,
was wrong.

Of the design's ports, only ``csi_tvalid`` has a full adder in its fan-out or fan-in, as the views
step below prints at each corner.

Mend
----

``flow/view_arcs.tcl`` runs in each corner's views session after the model is written (commit
a3a76e6). It finds the masters with an arc from one output pin to another and the ports whose cones
hold one, times each setup and hold arc of such an input at all 64 points of its table, and
rewrites each table whose worst path takes such an arc at any point with the timer's figures. It
compares every kept table with its own figures and fails beyond 0.5 ps, and it fails an output or
clock port whose cone holds such a cell. The views check now times every port and fails a model
arc without a figure (commit 372201b), and ``make test-views`` runs the mending on the written
model, on a copy whose ``csi_tvalid`` hold is 1 ps off and on an empty model (commits 2f8d365 and
3fa8620).

On the views of commit a896183's final database, rebuilt with the mend, the step rewrote the
falling setup of ``csi_tvalid`` at SS and TT and no table at FF, and ``make check-views`` passed
all 1,048 arcs of each corner; ``make test-views`` gave 18 of 18 cases as they must be.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="-j 3 --record"`` on a clean checkout of commit 3fa8620, with
``build/`` absent and an empty HOME, 147 minutes beside CI. It rebuilt synthesis and every
layout stage to the final DEF of commit a896183's flow (MD5 cca63f78059f57c99b2ffe85d2edd719),
and the command wrote the same 15 figures to ``runs/signoff.csv``. Excerpts of its log:

.. code-block:: text

   signoff: views passed
   SIGNOFF OPEN jtp (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: check-cells FAILED (log in build/signoff/project/checks.log)
   signoff: check-floorplan passed
   signoff: equivalence-routed passed
   signoff:   check-cells failed, listed in signoff/pending
   signoff: 0 failures not listed as pending

The views step, at each corner:

.. code-block:: text

   view_arcs: masters with an arc between two outputs: FAx1_ASAP7_75t_L, FAx1_ASAP7_75t_SL
   view_arcs: the cone of csi_tvalid holds 1 such cells
   SS: view_arcs: rewrote csi_tvalid setup fall to clk: its worst path takes _272669_ CON>SN at 64 of 64 points; at zero slew the writer gave -1.82 ps and the timer 3.41 ps
   TT: view_arcs: rewrote csi_tvalid setup fall to clk: its worst path takes _272669_ CON>SN at 64 of 64 points; at zero slew the writer gave -23.13 ps and the timer -19.24 ps
   FF: view_arcs: kept csi_tvalid setup fall to clk: the writer's table is within 0.05 ps of the timer at every point
   SS: check_view_liberty: PASS 1048 arcs within 3.0 ps, load 4.0 fF and each output's own capacitance
   TT: check_view_liberty: PASS 1048 arcs within 3.0 ps, load 4.0 fF and each output's own capacitance
   FF: check_view_liberty: PASS 1048 arcs within 3.0 ps, load 4.0 fF and each output's own capacitance

The largest difference between a model and the timer was 1.44 ps at SS, 1.02 ps at TT and
0.81 ps at FF, on the registers' ports (0.25, 0.27 and 0.29 ps on the ingest port's). The kept
tables of ``csi_tvalid`` lay within 0.04 to 0.05 ps of the timer at every point. Setup was
+9.8 ps at SS, hold +4.1 ps at FF, port skew 12.6 ps, IR drop 1.36% and power 219.1 mW, as in
the whole sign-off of commit a896183.

On that run's database and views, ``make test-views`` gave 18 of 18 cases as they must be, and
``tests/cases/views/model_arcs_probe.tcl`` gave the MD5 sums and the timer's figures of section
*Cause*. CI (``.ci/run``) passed on a clean checkout of commit 3fa8620 with an empty HOME in 28
minutes, beside the sign-off.
