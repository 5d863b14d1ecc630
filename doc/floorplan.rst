Jasper-JTP floorplan, power grid and clock tree
==============================================

The block is a 1.6:1 rectangle with the 24 buffer macros in two rows along its north and south
edges and the logic in the band between them. Data enters at the west edge (CSI), leaves at the
east edge (PHY), and the register file sits under a gap in the north row, below the AXI4-Lite
pins. The layout scripts are in ``flow/``, and each stage is a make target (``make floorplan``,
``place``, ``cts``, ``route``, ``finish``) that starts from the database of the stage before it
and writes its own database and DEF to ``build/pd``. The last stage, ``make eco``, repairs the
routed design and writes ``final.odb``, ``final.def`` and ``final.v``, which the GDS, the track
report, the picture and sign-off read.

Outline
-------

The outline was sized from the synthesized netlist of the RTL freeze (commit f0d623e) at a
starting utilization of 58%, counting the standard cells after the scan swap and the macros over
the core area, and is fixed in ``flow/floorplan.tcl`` since. The core fills the die, so the
macros stand flush with its edges. The height is a multiple of eight rows (2.16 um), which puts
the pins of the north macros on the M4 tracks, and the width is a whole number of sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan swap (netlist of the freeze, 179,828 cells)
     - 26,249.9 um2
   * - Macros, 24 x 16.72 x 42.0 um
     - 16,853.8 um2
   * - Die and core, width x height
     - 344.034 x 216.000 um (6,371 sites of 0.054 um, 800 rows of 0.27 um)
   * - Die and core area
     - 74,311 um2, 58.0% taken at the floorplan
   * - Aspect
     - 1.593

The netlist is about 2.6 times the planned 70,000 cells, so the outline is 25% wider and taller
than the 275 x 172 um of the plan.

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
width, 92.43 um with the netlist above, and must be at least 14 um. Its rows stop 0.27 um short
of the macros, so that no M2 rail ends against a macro obstruction.

Rows run the full width in the band (rows 156 to 635) and across the gap in both macro rows.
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
     - 27.7%
   * - M7
     - vertical straps
     - 0.544 um
     - 4.608 um
     - 27.7%

Over the macros the M5 straps stand at half the pitch (2.7 um), and they reach the macros' M4
supply pins, which run across each macro every 0.768 um. The
M6 to M7 cuts are spaced 0.34 by 0.08 um, since the default array breaks the V6 spacing rule. The
track shares are measured by ``make track-report``, which counts each strap with the tracks that
its spacing closes. M6 and M7 stay under the 30% limit.

Each rail has bumps on a 40 um square array, and the two arrays are offset by 20 um in both
directions. The lattice is centred on the die and has an odd number of columns and lines, so
that the array of each rail is centred too (17 columns and 11 lines, 54 VDD and 40 VSS bumps).
A bump feeds the M7 straps of its rail under a 20 um landing, half the array pitch, which is the
largest that keeps the landings of the two rails apart. ``make bumps`` writes these feed points to
``scripts/bumps.toml`` for the sign-off power sources.

Static IR drop
~~~~~~~~~~~~~~

``make ir-estimate`` solves both rails on the final database at the typical corner with an
activity of 0.2 on every net and 4 mW for each SRAM. The figures are estimates, because the
activity is assumed and the SRAM model is typical-only. The first two rows were taken on an early
netlist of 17,589 cells (265 mW), the next two on a netlist of about 165,000 cells after the clock
tree (268 mW), the next two on the netlist of commit a73303d after the clock tree (273 mW), and
the last two on the final database of the netlist of commit 05a7b8f (277 mW).

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - Average drop (VDD, VSS)
     - Worst drop (VDD, VSS)
   * - M5 0.12 um at 5.4 um, M6 and M7 at 5.76 um, 10 um landing
     - 22.2 mV
     - 161 mV
   * - M5 0.504 um at 5.4 um, M6 and M7 at 4.608 um, 16 um landing
     - 8.5 mV
     - 89 mV
   * - the same, 165,000 cells
     - 5.9, 5.5 mV
     - 20.6, 21.9 mV
   * - the same, M5 at 2.7 um over the macros
     - 5.9, 5.5 mV
     - 18.2, 21.8 mV
   * - the same, commit a73303d
     - 4.8, 5.6 mV
     - 20.8, 16.3 mV
   * - the same, odd lattice count
     - 4.1, 5.4 mV
     - 9.5, 13.3 mV
   * - the same, commit 05a7b8f, final database
     - 4.0, 5.5 mV
     - 9.7, 18.4 mV
   * - the same, 20 um landing
     - 3.5, 4.4 mV
     - 9.6, 16.5 mV

The limit is 17.5 mV (2.5% of 0.7 V), and the last row meets it on both rails. With an even
number of lattice lines the last VDD line stood 37 um below the top edge and the first VSS line
37 um above the bottom edge, and the drop doubled along those edges. The worst points now lie in
the corner rows of the register file gap against the die edge, where the SRAM clock buffers and
their hold buffers gather because the channels hold no rows. Clusters of that kind are limited by
M1 to M5, not by M6 and M7. Buffers placed at the band edge below each channel took the VSS drop
down in one run, but that run's routed setup slack was 39 ps worse, so the change is not kept.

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

   * - Final database of commit 05a7b8f, extracted, at SS
     - Value
   * - ``clk`` insertion delay at the registers, mean
     - 250.2 to 322.7 ps, 283.9 ps
   * - ``aclk`` delay stages, mean insertion delay
     - 9 stages, 301.3 ps
   * - Port registers of ``clk``, from the mean
     - -7.5 to +26.1 ps
   * - Port registers of ``aclk``, from the mean
     - -0.9 to +0.6 ps

The register skew of ``clk`` (72.5 ps) is larger than the builder's limit of 25 ps, because the
inferred clock gates and the repairs after the tree add stages on some branches. The port
registers stay within the 30 ps that sign-off allows, with little margin on ``clk``.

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
Where the first detailed routing pass leaves violations, the route stage runs a second pass on
the routed design. The GDS is streamed from the final database with the reduced stack's layer
map, and ``make finish`` fails if it holds a shape above M7. The netlist of commit 05a7b8f
(170,015 cells) gave the following, with the flow of commit 61f9899.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Other
   * - Placement, ideal clocks
     - 14.1 ps
     - 0 ps
     -
     - 60% utilization
   * - Clock tree
     - -6.8 ps
     - -21.9 ps
     - 5.1 ps
     -
   * - Global route, after repair
     - -19.3 ps
     - -68.7 ps
     - 5.9 ps
     - no overflow
   * - Detailed route, extracted
     - -20.8 ps
     - -83.5 ps
     - 4.8 ps
     - no router violation
   * - ECO, extracted
     - -18.5 ps
     - -61.8 ps
     - 4.9 ps
     - 200,811 cells without fill and taps, no router marker, no shape above M7

The misses are a few paths inside the QR array's solve control, from ``u_qr.solve_column`` to
``u_qr.column_earlier``, through 28 SLVT cells, with the capture clock 45 ps earlier than the
launch clock. The netlist of commit a73303d routed at 2.2 ps of setup slack and 3.1 ps of hold
slack, and its ECO kept setup and raised hold to 4.0 ps, so these paths came with the RTL
changes between the two commits and are left to the RTL. The first detailed routing pass of that netlist stopped
at 59 violations, M6 shorts at the west corners of the register file gap, which the second pass
cleared.

ECO
---

``make eco`` reads ``routed.odb`` and takes the fill out. It then sizes and buffers on the
extracted wires, reroutes the touched nets and extracts again, a round at a time, and a round that
loses slack is undone. A design that meets timing is therefore left as it is. The stage fills the
rows again, mends the router's markers, checks the wiring and writes ``final.odb``, ``final.def``
and ``final.v``. Its log gives the timing before and after, and ``final_setup.rpt``,
``final_hold.rpt`` and ``final_units.rpt`` hold the last paths. On the database of commit
05a7b8f it takes about 11 minutes on 8 threads.

``make track-report`` gives the share of the track length that the grid and the signals take,
over the logic and over the macros, on the final database (commit 05a7b8f).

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
     - 27.4%
     - 0.0%
   * - M5
     - 21.1%
     - 41.0%
     - 20.2%
     - 3.6%
   * - M6
     - 27.7%
     - 28.2%
     - 18.0%
     - 26.0%
   * - M7
     - 27.7%
     - 27.4%
     - 13.2%
     - 4.5%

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
