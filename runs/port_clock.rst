PHY port flip-flops clocked at the mean
=======================================

Finding
-------

The whole sign-off of main at commit 0f4db3b missed setup at SS by 0.6 ps, on two of the paths
from ``phy_ready`` to the 64 data flip-flops of the PHY port (runs record *Port defects and the
layout of commit 0f4db3b*). The clock reached those flip-flops after the mean clock arrival that
the port budgets count from, so their hold at FF from ``phy_ready``'s minimum delay of 0 ps
needed padding, and the route stage put two hold buffers (51 ps at SS) on ``phy_ready``'s trunk,
ahead of its fan-out to every port flip-flop.

Cause
-----

A timing session of the final database of commit 0f4db3b, with its own extraction at SS, gives
the clock arrival of each port register from the mean late arrival of the ``clk`` registers
(320.0 ps; clock gates and macros left out):

.. list-table::
   :header-rows: 1

   * - Port group
     - Registers
     - From the mean at SS, least to most
   * - PHY, east
     - 69
     - +30.8 to +32.4 ps
   * - CSI, west (clock gates aside)
     - 208
     - up to +13.3 ps (``u_ingest.ready`` and ``u_ingest.csi_tready``)
   * - AXI4-Lite, north
     - 232
     - -24.3 to +1.4 ps
   * - Scan chain ends
     - 32
     - -2.4 to +8.0 ps

All 69 PHY port flip-flops hang on seven leaf buffers (``clkbuf_leaf_132_clk`` to
``clkbuf_leaf_138_clk``), which hang below one more leaf-level buffer, ``clkbuf_leaf_60_clk``,
where every other register of that branch hangs one level higher. That buffer's 35 ps is the
lateness. The CSI leaf of ``ready`` and ``csi_tready`` (``clkbuf_leaf_139_clk``) has the same
shape, but there the extra buffer costs less than the step would give back.

Fix
---

``flow/port_clock.tcl``, run by the tree stage after the SRAM clocks are hung, gives each group
of leaf buffers that clock only port registers and lie more than 5 ps after the mean at SS a
driver of its own: a copy of the buffer above their old driver, on that buffer's input net, so
that their registers sit as many buffers below that net as the tree's other registers. A group
moves only where leaving out its old driver's delay brings it nearer the mean. The new driver
stands a quarter of the way from the net's driver to the group.

The hold repairs of the tree, route and ECO stages run with the nets of each input port that
reaches 16 registers or more, and of its input buffer, held (``flow/port_timing.tcl``), so that
one short branch's padding does not delay a port's whole fan-out. The ECO repairs setup to a
margin of 5 ps rather than 0 (``tools/eco_repair.tcl``), and times the SRAM inputs' hold with 6 ps
more uncertainty during its repair (``flow/eco.tcl``), for the reasons below.

Variants tried
--------------

Each variant ran the tree stage on the placement of commit 0f4db3b. The offsets are the tree
stage's estimates for the 69 PHY port flip-flops, from the mean late arrival at SS and the mean
early arrival at FF; slacks are the flow timer's after the tree's repair. Variants a to c ran at
8 threads, d at 6 and again at 8 in ``make finish`` with the same figures, and e to i at 5 to 7.

.. list-table::
   :header-rows: 1

   * - Variant
     - At SS
     - At FF
     - Setup, hold after the tree
     - Outcome
   * - a. Leaf buffers moved onto the net above their old driver, no new driver
     - +9.0 to +10.2 ps
     - not read
     - +2.8, +5.0 ps
     - the seven extra loads slow that net's driver; three hold buffers behind the load-enable
       gate (+0.6 ps of setup, with the three on ``phy_ready``'s own net, before the trunks were
       held)
   * - b. New driver at the group's centre
     - +0.1 to +1.1 ps
     - not read
     - +1.1, +5.0 ps
     - three hold buffers behind the load-enable gate
   * - c. New driver halfway
     - +1.8 to +3.7 ps
     - not read
     - +3.2, +4.9 ps
     -
   * - d. New driver a quarter of the way from the net's driver (chosen)
     - -4.5 to -2.5 ps
     - +3.3 to +4.8 ps
     - +7.5, +3.7 ps
     - one hold buffer behind the load-enable gate, three on ``sent_valid``'s own branch
   * - e. As d at the net's driver, BUFx16f, leaf buffers BUFx12f
     - -6.5 to -4.1 ps
     - +5.6 to +7.5 ps
     - +4.2, +5.0 ps
     -
   * - f. Copy of the buffer one more level up, on its input net
     - -65.8 to -63.9 ps
     - -29.0 to -27.5 ps
     - -3.1, +4.9 ps
     - beyond sign-off's port skew bar of 34.7 ps at SS
   * - g. As f with a BUFx4f
     - -53.9 to -51.9 ps
     - -26.3 to -24.8 ps
     - not read
     - beyond the bar
   * - h. No leaf buffers: one BUFx16f at the group's centre drives the 69 flip-flops
     - -18.9 to -16.5 ps
     - -1.3 to +0.8 ps
     - +4.3, +4.2 ps
     - route and ECO at margin 0: +0.8, +5.2 ps; one driver for 69 clock pins
   * - i. As h, halfway or at the net's driver
     - up to +28.0 and +76.4 ps
     - not read
     - -
     - the long wire to 69 pins is slow

The clock wire to the east edge is long, and wire delay does not shrink at FF as cell delay does,
so every variant lies later from the mean at FF than at SS. With the mean's derates of 5% either
way and the 8 ps hold uncertainty, a path from ``phy_ready`` needs about 32 ps at FF to a
flip-flop at the mean, and the flow's port hold margins (3 ps after the tree, 8 ps in the ECO)
ask for more. The shortest branch to the data flip-flops takes about 36 ps, so a little padding
remains in every variant that keeps the registers within the port skew bar.

Results
-------

Layout of variant d at 8 threads (``make finish``), on the placement of commit 0f4db3b:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - After the tree
     - +7.5 ps
     - +3.7 ps
   * - Routed database (flow gate)
     - -10.6 ps, ``phy_ready`` to ``u_output.port_data_n[0]``
     - +2.3 ps
   * - ECO, setup margin 0
     - +1.0 ps
     - +2.3 ps
   * - ECO, setup margin 5 ps
     - +7.4 ps
     - +2.3 ps

Sign-off's slack, electrical and clocks checks on the ECO stage's database with the margin of
5 ps (commit b874e20): setup +10.6 ps at SS on ``phy_ready``'s paths, electrical passes (13 of
13), and hold fails by 1.4 ps at FF, from ``u_buffer_1.u_sram_h0_m3.macro_address[2]`` into its
SRAM's ``addr_in[2]``, where the flow timer read +2.3 ps. The SRAM's clock comes over a long wire
from its own buffer, and the capture arrival there is 6.2 ps later by sign-off's extraction than
by the flow's. Of the 1,776 SRAM inputs, 7 have less than 8 ps of hold by the flow timer and 1
less than 5 ps, so the ECO now times the SRAM inputs' hold with 14 ps of uncertainty during its
repair, and adds 11 buffers (flow timer after the ECO: setup +6.1 ps, hold +5.3 ps).

Views
-----

The views step of the whole sign-off below failed on two arcs of the Liberty views:

.. code-block:: text

   check_view_liberty: ingest        csi_tvalid       setup fall      -1.82     3.41  -5.23  FAIL
   check_view_liberty: core_control  scan_out[0]      late rise      400.96   410.24  -9.28  FAIL

The second was a fault of the project's check. The view's output pins carry the capacitance of
the block's wire from the output buffer to the pin (3.17 fF on ``scan_out[0]``, driven by a
BUFx2 at the far end of that wire), and a timer at the top adds it to the net's load: an OpenSTA
session with the SS view as a cell and ``set_load 4`` on ``scan_out[0]`` times it at 7.17 fF.
The check read every output at 4 fF alone. Read at the load plus the pin's capacitance (commit
a39459d), every output arc lies within 0.36 ps of the timer at each corner.

The first is not mended. The timer's latest path from a falling ``csi_tvalid`` runs through the
full adder ``_272669_`` (FAx1) from its ``CON`` output to its ``SN`` output, and reaches
``u_ingest.ready`` with a setup of 3.41 ps at SS; the view gives -1.82 ps, as if it left that
arc out (not proved), and 3.89 ps too little at TT, within 3 ps at FF. The rising edge, whose path does not take that arc, matches to 0.00 ps.
A layout that held only ``phy_ready``'s trunk in the hold repairs, so that ``csi_tvalid``'s
padding went where the repair put it before, gave the same fault (5.83 ps at SS, 4.37 ps at TT),
so the held trunks are not its cause. The layout of commit 0f4db3b passed this check, and what
moved this path onto that arc was not found.

Whole sign-off
--------------

The whole sign-off ran on a clean clone of commit a896183, with ``build/`` absent, an empty HOME
and a copy of the lock beside the checkout: ``make signoff SIGNOFF_ARGS="-j 3 --record"``. It
rebuilt synthesis, every layout stage and the views, ran the command in full (6,504 s), then the
project's checks and the proof of the final netlist against the RTL, in 123 minutes. Its final
DEF has the MD5 checksum cca63f78059f57c99b2ffe85d2edd719, the same as the ECO stage's database
that the slack check above passed on, and the command wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 53 s
   PASS  slack        36 of 36 items passed, 2239 s
   PASS  clocks       16 of 16 items passed, 4479 s
   PASS  drc          3 of 3 items passed, 6233 s
   PASS  mutants      2 of 2 items passed, 6504 s
   SIGNOFF OPEN jtp (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed (lock, design, structure, placement, grid, equiv, crossings, lvs,
macros, bench, power, electrical, parasitics, corners, ir, coverage, rtl, exceptions,
constrained, sdc, routing, gatesim, goals). Of the project's steps, ``check-cells`` failed as
listed, and the views step failed unlisted, on the two arcs of section *Views*; with the check of
commit a39459d only ``csi_tvalid``'s falling setup fails. The scan shift of 16 chains and 34,670
flip-flops, the four-state runs, the 1,000-tone-group frame (167.52 us), the clock check, the
SLVT share (27.0%), the floorplan check and the proof of the final netlist against the RTL passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 0f4db3b
     - Commit a896183
   * - Setup at SS, functional mode
     - -0.6 ps (``phy_ready`` to ``u_output.port_data_n[19]``)
     - +9.8 ps (``phy_ready`` to ``u_output.sent_valid``), +66.0 ps at TT, +98.3 ps at FF
   * - Hold at FF
     - +0.8 ps
     - +4.1 ps (``u_buffer_1.u_sram_h0_m0.macro_data[58]`` into its SRAM)
   * - Port registers of ``clk`` from the mean at SS, TT and FF
     - 32.6 ps at SS (``u_output.port_data_n[38]``)
     - 12.6 ps at SS and 8.1 ps at TT (``u_ingest.ready``), 7.5 ps at FF (a scan end)
   * - Port registers of ``aclk`` from the mean
     - not recorded
     - 1.2 ps
   * - Synthesized and placed cells
     - 178,351 and 201,977
     - 178,351 and 201,816
   * - Power at TT on the workload
     - 211.5 mW
     - 219.1 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.32% and 1.03%
     - 1.36% and 1.05%
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%

By the flow timer on the final database, the port registers lie from the mean at SS and FF as
follows (clock gates aside): PHY -9.3 to -7.2 ps and -0.3 to +1.3 ps, CSI -6.2 to +13.2 ps and
-5.8 to +6.8 ps, AXI4-Lite -1.3 to +1.4 ps and -0.9 to +1.1 ps, scan ends -2.5 to +7.9 ps and
-3.5 to +7.2 ps. Of the input ports, 115 have a hold buffer on the port's net or its input
buffer's net, most of them data bits with one register each. The budgets of the CSI, AXI4-Lite,
reset and scan inputs leave hundreds of picoseconds of setup, so their padding was not followed
further. On ``phy_ready``'s input buffer net one buffer splits off the branch that enables the 64
data flip-flops (two buffers, 16.2 ps at FF, on that branch), and ``u_output.sent_valid``'s short
path carries three of its own.

The whole sign-off took 123 minutes beside CI, which passed on a clean checkout of commit
a896183 with an empty HOME in 24 minutes. ``tests/test_views.sh`` of commit a39459d on that
run's views gave 13 of 14 cases as they must be: every doctored copy fails with its own message,
``lib_output_capacitance`` among them (16.9 ps on ``phy_valid``), and ``lib_good`` fails on the
open arc of ``csi_tvalid``.

Not checked
-----------

- The views of the variants of section *Variants tried* were not written, except for the layout
  that held only ``phy_ready``'s trunk, at SS and TT.
- Why ``csi_tvalid``'s latest falling path moved onto the full adder's arc between its outputs,
  and whether the view leaves that arc out, was not established.
- The routed database still misses setup by 10.6 ps at SS; only the ECO closes it.
