Jasper-JTP floorplan, power grid and clock tree
==============================================

The block is a 1.6:1 rectangle with the 24 buffer macros in two rows along its north and south
edges and the logic in the band between them. Data enters at the west edge (CSI), leaves at the
east edge (PHY), and the register file sits under a gap in the north row, below the AXI4-Lite
pins. The layout scripts are in ``flow/``, and each stage is a make target (``make floorplan``,
``place``, ``cts``, ``route``, ``finish``) that starts from the database of the stage before it
and writes its own database and DEF to ``build/pd``.

Outline
-------

The outline is sized from the synthesized netlist at a starting utilization of 58%, counting the
standard cells after the scan swap and the macros over the core area. The core fills the die, so
the macros stand flush with its edges. The height is rounded to a multiple of eight rows
(2.16 um), which puts the pins of the north macros on the M4 tracks, and the width to the site
grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan swap (netlist of about 165,000 cells)
     - 24,461 um2
   * - Macros, 24 x 16.72 x 42.0 um
     - 16,854 um2
   * - Core area at 58%
     - 71,235 um2
   * - Core, width x height
     - 336.528 x 211.680 um (784 rows of 0.27 um)
   * - Aspect
     - 1.590

The outline follows the netlist until RTL freeze, and its numbers are then written into
``flow/floorplan.tcl``. While the RTL is incomplete you can set ``PD_CELL_AREA`` to a planned cell
area, so that the macros keep their places. The netlist above is twice the planned 70,000 cells,
so the outline is 22% wider and taller than the 275 x 172 um of the plan.

Macro rows
----------

The north row holds half 0 of every buffer and the south row half 1. In each row the macros are
ordered by slice and then by buffer, so the three macros of slice ``m`` stand side by side and
slice ``m`` has the same x in both rows. The macros form six pairs a row. The two macros of a pair
face each other with their pin edges across a channel, and pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - Pair
     - West macro
     - East macro
   * - 0
     - slice 0, B0
     - slice 0, B1
   * - 1
     - slice 0, B2
     - slice 1, B0
   * - 2
     - slice 1, B1
     - slice 1, B2
   * - gap
     - register file (north), clock, reset and scan logic (south)
     -
   * - 3
     - slice 2, B0
     - slice 2, B1
   * - 4
     - slice 2, B2
     - slice 3, B0
   * - 5
     - slice 3, B1
     - slice 3, B2

The west macro of a pair is MY in the north row and R180 in the south row, and the east macro is
R0 and MX. The south row is mirrored about the x axis, so the read data pins, which are the lower
half of the pin edge, face the band in both rows. The south macros stand 0.024 um above the core
edge, which puts their mirrored pins on the M4 tracks.

A channel carries the 139 signal pins of each of its two macros. It is 8.1 um wide and holds no
rows, so no cell can be placed there and no short row misses its taps. Its 278 nets leave it
vertically on M3 and M5, which offer 27.8 and 20.8 tracks per micron. With the grid's M5 strap
taken out, 8.1 um gives about 370 tracks, so the channel is 75% full. The backs of two pairs stand 0.1 um
apart, since M4 obstructions 20 nm apart break the spacing rule. The gap takes the rest of the
width, 86.66 um with the netlist above, and must be at least 14 um. Its rows stop 0.27 um short
of the macros, so that no M2 rail ends against a macro obstruction.

Rows run the full width in the band (rows 156 to 627) and across the gap in both macro rows.
Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um in every row and at both ends.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``csi_*``
     - west
     - the band
     - M4
   * - ``phy_*``
     - east
     - the band
     - M4
   * - ``axil_*``, ``aclk``, ``aresetn``, ``irq``
     - north
     - the gap
     - M5
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - the gap
     - M5

Pins are two tracks apart. They are placed once at the floorplan and again against their loads
after the first global placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of one rail
     - Tracks taken over the logic
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
     -
   * - M5
     - vertical straps, also over the macros
     - 0.504 um
     - 5.4 um
     - 21.1%
   * - M6
     - horizontal straps
     - 0.544 um
     - 4.608 um
     - 27.9%
   * - M7
     - vertical straps
     - 0.544 um
     - 4.608 um
     - 28.0%

Over the macros the M5 straps stand at half the pitch (2.7 um), and they reach the macros' M4
supply pins, which run across each macro every 0.768 um. The
M6 to M7 cuts are spaced 0.34 by 0.08 um, since the default array breaks the V6 spacing rule. The
track shares are measured by ``make track-report``, which counts each strap with the tracks that
its spacing closes. M6 and M7 stay under the 30% limit.

Each rail has bumps on a 40 um square array, and the two arrays are offset by 20 um in both
directions. The lattice is centred on the die. A bump feeds the M7 straps of its rail under a
16 um landing, and ``make bumps`` writes these feed points to ``scripts/bumps.toml`` for the
sign-off power sources.

Static IR drop
~~~~~~~~~~~~~~

``make ir-estimate`` solves both rails at the typical corner with an activity of 0.2 on every
net and 4 mW for each SRAM. The figures are estimates, because the activity is assumed and the
SRAM model is typical-only. The first two rows were taken on an early netlist of 17,589 cells
(265 mW), the last two on the netlist above after the clock tree (268 mW).

.. list-table::
   :header-rows: 1

   * - Grid
     - Average drop
     - Worst drop
   * - M5 0.12 um at 5.4 um, M6 and M7 at 5.76 um, 10 um landing
     - 22.2 mV
     - 161 mV
   * - M5 0.504 um at 5.4 um, M6 and M7 at 4.608 um, 16 um landing
     - 8.5 mV
     - 89 mV
   * - the same, full netlist
     - 5.9 mV (VDD), 5.5 mV (VSS)
     - 20.6 mV (VDD), 21.9 mV (VSS)
   * - the same, M5 at 2.7 um over the macros, full netlist
     - 5.9 mV (VDD), 5.5 mV (VSS)
     - 18.2 mV (VDD), 21.8 mV (VSS)

The limit is 17.5 mV (2.5% of 0.7 V). On the early netlist, clusters of clock gates in the
register file gap drew several times the mean current, and with M6 and M7 at no resistance the
worst drop was still 72 mV, so such clusters are limited by M1 to M5. On the full netlist the
worst VDD drop lies at the macro on the east end of the north row, 30 um from the nearest VDD
bump, and the worst VSS drop at the corners of the gap in the south row, where the SRAM clock
buffers gather because the channels hold no rows. Both are over the limit, so the estimate does
not meet it yet. Buffers placed at the band edge below each channel took the VSS drop to
18.2 mV in one run, but that run's routed setup slack was 39 ps worse, so the change is not
kept.

Clock tree
----------

The clock wires are estimated on M5, and the tree is built from SLVT buffers (BUFx4 to BUFx16f)
with a skew limit of 25 ps. Before the tree is built the SRAM clock pins are taken off ``clk``,
so that the builder gives them no tree of their own. Afterwards each SRAM gets a BUFx8 at its
clock pin, driven from the first branch of the register tree that arrives 70 ps before the
SRAM's own registers. That covers the SRAM's 50 ps hold. On the registers' leaf itself the wire
into the channel made the SRAM clock 245 ps late.

The ``aclk`` tree is small, and it is delayed at its root by BUFx4 stages until its mean
insertion delay is within 10 ps of that of ``clk``. The constraints are then read again with
``::clock_tree_built`` set, so that port delays count from the mean clock arrival, and setup is
repaired at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Full netlist
     - Value
   * - ``clk`` insertion delay at SS, tree skew
     - 290 to 305 ps, 14.6 ps
   * - ``aclk`` delay stages, mean arrival at SS
     - 9 stages, within 10 ps of the mean of ``clk``

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and threshold, with
its test enable on ``scan_en``. After the first global placement the ``clk`` flip-flops are
ordered along a serpentine of 10 um bands and cut into chains 0 to 14, and the ``aclk``
flip-flops form chain 15. SDFH has only an inverted output, so the chains invert at every stage.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing must end without overflow
before the detailed router runs, and fill cells of all three threshold flavors close the rows.
The GDS is streamed with the reduced stack's layer map, and ``make finish`` fails if it holds a
shape above M7. On the full netlist the flow gave the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Other
   * - Placement, ideal clocks
     - -40.9 ps
     - -4,807 ps
     -
     - 180,030 cells, 61% utilization
   * - Clock tree
     - -77.7 ps
     - -73,877 ps
     - 0.9 ps
     - 7,134 hold buffers
   * - Detailed route, extracted
     - -48.1 ps
     - -15,058 ps
     - 2.7 ps
     - no overflow, no router violation, no shape above M7

The worst setup paths are inside the units, not on wires. At placement the worst slack by unit
is -40.9 ps in the QR array, -32.6 ps in the output unit, -18.7 ps in the scaler, -16.9 ps in
the reciprocal square root and -8.1 ps in the ingest. The QR array's worst paths run through 30
cells of the dot-product tree's length logic (``u_qr.u_tree.length``), with under 10 fF on any
net, and after routing through the same logic in a lane (``u_lane.length``). The ``phy_ready``
path misses by 32.6 ps at placement and 70.3 ps after the clock tree. The scaler's 40-bit
accumulator (``u_scaler.point_sum``) meets it by 1.4 ps at placement and misses by 13.0 ps after
the clock tree. After the tree the slack falls by about 35 ps, because the 5% derates act on a
300 ps insertion delay and hold repair adds its buffers.

``make track-report`` gives the share of the track length that the grid and the signals take,
over the logic and over the macros, on the routed design.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid, logic
     - Grid, macros
     - Signals, logic
     - Signals, macros
   * - M4
     - 0.0%
     - 0.0%
     - 25.9%
     - 0.0%
   * - M5
     - 21.1%
     - 41.1%
     - 20.1%
     - 4.6%
   * - M6
     - 27.9%
     - 27.4%
     - 20.6%
     - 25.2%
   * - M7
     - 28.0%
     - 27.1%
     - 16.3%
     - 4.7%

Checks
------

``make check-floorplan`` holds the floorplan and placed databases to these rules: the outline's
aspect and its 58% utilization, every macro flush with its edge in its row's orientations with
its pins on the M4 tracks and facing another macro's pins, each slice at one x in both rows, no
row under a macro or in a channel under 14 um, no row under 14 um, no cell in a channel, every
port on its edge and on M2 to M7, the test enable of every scan flip-flop and clock gate on
``scan_en``, 16 chains that hold every scan flip-flop without a change of clock, and a stack and
flow that route on M2 to M7. ``make test-floorplan-check`` breaks a macro's orientation, a pin
side, a clock gate's test enable, a channel and a chain in copies of the databases, and shows
that the check fails on each.
