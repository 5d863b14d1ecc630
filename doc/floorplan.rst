Jasper-JTP floorplan, power grid and clock tree
===============================================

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
width, 94.16 um on the fixed outline, and must be at least 14 um. Its rows stop 0.27 um short
of the macros, so that no M2 rail ends against a macro obstruction.

Rows run the full width in the band (rows 156 to 643) and across the gap in both macro rows.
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
after the first global placement, by which time the port flip-flops stand in their regions, so
the CSI and PHY pins end up beside them.

Port regions
------------

The PHY's input and output delays of 451 ps leave about 220 ps of the 694.4 ps period inside the
block, so the PHY port flip-flops must stand at the east edge. Left to itself the placer puts them
next to the output unit's holding registers that feed them, 68.5 um from the edge on average and
93.2 um at most. The placement stage therefore holds them in a region against the east edge, and
the CSI port flip-flops in one against the west edge (``flow/port_regions.tcl``). The regions are
made after the first global placement and kept to the end of the flow.

The members are found by query. From every port of the group the script walks forward through
the logic to the first flip-flops, and from every output back to the flip-flops that drive it.
Clock gates met on the way are left to the tree builder, which moves them onto their branches.
For the PHY the logic cells on the walk join the region too, which on the current netlist are the
fan-out of ``phy_ready`` to the selects of the port flip-flops. The CSI region holds the
flip-flops alone, because the 310 ps budget leaves about 360 ps inside.

Each region is a box against its edge, sized from its members:

* Its height gives every pin of the group four M4 tracks (0.192 um), twice the pins' least
  distance, rounded up to whole rows, so that each pin can stand beside its flip-flop.
* Its width holds the members' cell area at half the box area, widened a site at a time until the
  taps and end caps fit as well. The other half is left for sizing the members up and for the
  buffers that repair puts on their nets, which join the region.
* It is centred on the members' mean height after the first global placement and kept within
  the band.

The members are then moved into the box at their own height, so that the chains are stitched
and the pins placed against their new places. In the placed database no other cell stands in a
box, taps and end caps aside.

.. list-table:: Regions on the netlist of commit fde44b4
   :header-rows: 1

   * - Region
     - Members
     - Cell area
     - Pins
     - Rows and height
     - Sites and width
     - Box (um)
   * - PHY, east
     - 68 flip-flops, 91 logic cells
     - 32.3 um2
     - 68
     - 49, 13.23 um
     - 95, 5.130 um
     - x 338.904 to 344.034, y 105.030 to 118.260
   * - CSI, west
     - 138 flip-flops
     - 50.3 um2
     - 69
     - 50, 13.50 um
     - 142, 7.668 um
     - x 0.000 to 7.668, y 152.010 to 165.510

For the PHY, 32.3 um2 at half of 13.23 um of height needs 4.88 um, or 91 sites, and the end caps
of its 49 rows take four more. For the CSI, 50.3 um2 needs 7.45 um, or 138 sites, and four more.
By the final database the repair has added buffers that raise the PHY members to 190 cells and
35.7 um2, which with the taps fill 55% of the box.

The distance of a port register is that of its centre from the edge of its pins, and
``make port-registers`` lists every one for you. The table gives the flip-flops of each group on
the final database of the flow before and after the regions, on the same netlist. Clock gates are
counted apart.

.. list-table::
   :header-rows: 1

   * - Group, edge
     - Flip-flops
     - Before, mean and most
     - With the regions, mean and most
   * - PHY, east
     - 68
     - 68.5 um, 93.2 um
     - 2.7 um, 4.5 um
   * - CSI, west
     - 138
     - 16.6 um, 87.1 um
     - 4.4 um, 7.0 um
   * - AXI4-Lite, north
     - 227
     - 8.3 um, 16.9 um
     - 8.4 um, 17.1 um
   * - Scan ends, south
     - 32
     - 19.6 um, 199.9 um
     - 19.5 um, 200.5 um
   * - Reset pipe, south
     - 2
     - 133.9 um, 139.2 um
     - 124.9 um, 128.4 um

The CSI inputs also reach 21 clock gates. Twenty stand within 8.3 um of the west edge with the
registers they gate, and the ingest unit's own gate stands 79.2 um in (107.9 um before). The scan
ends of chain 15 lie in the register file by the north edge, and the reset pipe's two stages next
to the logic that they reset, as before.

With the wire gone, the paths from ``phy_ready`` are bound by the input delay window rather than
by the place of the flip-flops. The input may change from 0 ps to 451 ps after the mean clock
arrival. At SS the data then has about 160 ps from the pin to a flip-flop's D pin, after the
setup uncertainty, the setup time and 5% of the clock latency either way. At FF it must take at
least about 40 ps, the 8 ps hold uncertainty, the hold time and the same derates, plus the hold
margin that the flow keeps. The cells on this path are two to two and a half times slower at SS
than at FF, so the shortest of the 68 branches already spends about 100 ps of the 160 at SS once
it meets hold. The rest must cover the difference between the shortest and the longest branch.
Where repair speeds up the shared part for setup, hold repair puts a buffer back in front of it.
On main's layout the PHY port flip-flops are clocked at the mean (section *Clock tree*), and the
repair still pads the branch behind ``phy_ready``'s input buffer that feeds the gate enabling the
64 data flip-flops, with two buffers (16.2 ps at FF), and the short path to ``sent_valid`` on a
branch of its own, with three. The minimum input delay of 0 ps sets that floor, not the place of
the flip-flops, so only a minimum delay above 0 ps that the SoC guarantees would remove the
padding.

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
its spacing closes. The requirements set no share of M6 and M7 for the grid; it takes under 30% of
either, which leaves the rest of their tracks to the signals (section *Tracks and layers*).

Each rail has bumps on a 40 um square array. The two arrays share their columns, 40 um apart,
and are offset by 20 um in y, so the lattice has lines 20 um apart with VDD on the even lines and
VSS on the odd ones. The lattice is centred on the die with an odd number of columns and lines, so
that the array of each rail is centred too (9 columns and 11 lines, 54 VDD and 45 VSS bumps). The
outer columns stand 12 um from the west and east edges for both rails, next to the corner SRAMs.
A bump feeds the M7 straps of its rail under an 18 um landing, which leaves 2 um between the
landings of the two rails in a column. ``make bumps`` writes these feed points to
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

The limit is 17.5 mV (2.5% of 0.7 V), and the last row of the estimate meets it on both rails.
Sign-off's own solve, at the bench's full-load activity with the feed points of
``scripts/bumps.toml``, is the measure that counts. On the layout of commit 2c827cf, with the
earlier lattice whose two arrays were also offset by 20 um in x, it read 1.35% (9.4 mV) on VDD and
2.61% (18.2 mV) on VSS. The four worst points were the VSS pins of the four corner SRAMs (18.2,
17.7, 17.5 and 17.1 mV), because the outermost VSS column stood 20 um further in than the VDD one,
about 24 um from those pins. With the columns shared, the same layout reads 1.37% (9.6 mV) on VDD
and 1.64% (11.5 mV) on VSS, and the worst VSS points are SRAM pins that lie between two columns
(the run *IR drop with a shared bump column*). The grid and the layout are unchanged, since the
bumps only move the feed points.

In the estimate, an even number of lattice lines put the last VDD line 37 um below the top edge
and the first VSS line 37 um above the bottom edge, and the drop doubled along those edges. The
worst points of the estimate lie in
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

Sign-off holds every register on a port path within 5% of the period (34.7 ps) of its clock's
mean arrival, and the port budgets count from that mean, so a port register that the tree
clocks late needs hold padding on its input paths. On main's placement the builder gives the 69
PHY port flip-flops one buffer level more than the rest of the tree: their seven leaf buffers
hang below one more leaf-level buffer, and they arrive about 35 ps after the mean at SS. The
tree stage therefore gives each group of leaf buffers that clock only port registers, and are
more than 5 ps late at SS, a driver of its own: a copy of the buffer above their old driver, on
that buffer's input net, a quarter of the way from the net's driver to the group
(``flow/port_clock.tcl``). A group moves only where leaving out its old driver's delay brings it
nearer the mean. On main's placement that moves the seven PHY leaf buffers, which then sit 2.5
to 4.5 ps before the mean at SS on the tree stage's estimates. The CSI leaf of ``csi_tready``
and ``ready`` (14.6 ps late) stays, since the step would put it 22.9 ps early, and the AXI4-Lite
registers lie within 0.4 ps of their mean. On the final database the flow timer puts the PHY
port flip-flops 7.2 to 9.3 ps before the mean at SS and within 1.3 ps of it at FF: their clock
wire to the east edge is long, and wire delay does not shrink at FF as cell delay does.

The hold repairs of the tree, route and ECO stages run with the nets of every input port that
reaches 16 registers or more, and of its input buffer, held, so that padding for one short
branch does not delay the port's whole fan-out. The repair can still split off the loads of the
input buffer's net behind a buffer of their own.

The ``aclk`` tree is small, and it is delayed at its root by BUFx4 stages until its mean
insertion delay is within 10 ps of that of ``clk``, on placement estimates. The constraints are
then read again with ``::clock_tree_built`` set, so that port delays count from the mean clock
arrival, and setup is repaired at SS, with 10 ps in hand, and hold at FF.

Sign-off holds the port registers to the mean clock arrival. The rest of the tree is held to
the limits below, which ``make check-clocks`` applies to the routed database at SS, TT and FF.
A register's insertion delay is its clock arrival midway between the early and the late view,
and macros and clock gates are not counted.

.. list-table::
   :header-rows: 1

   * - Figure, for ``clk`` and ``aclk`` alike
     - SS
     - TT
     - FF
   * - Insertion delay of the latest register
     - 420 ps
     - 420 ps
     - 420 ps
   * - Skew over all registers of the clock
     - 69.4 ps
     - 69.4 ps
     - 69.4 ps
   * - ``aclk`` mean less ``clk`` mean, either sign
     - 34.6 ps
     - 19.8 ps
     - 14.8 ps

The ``clk`` period is 694.4 ps. ``aclk`` is ``clk`` divided by two outside the block and rises
with it, so a path between the two clocks has one ``clk`` period for setup and is checked for
hold on the same edge. An offset between the two tree means adds to the hold requirement of
every crossing in one direction and takes the same time from the setup of the other. The
shortest crossing is an SDFHx1 that drives the next one directly. With the early derate of 5%,
the 8 ps hold uncertainty, a clock slew of 10 ps and 1.2 fF on the wire, its hold slack at no
offset is 34.6 ps at SS, 19.8 ps at TT and 14.8 ps at FF in the SLVT flavor, which is below the
LVT figures (48.7, 31.2 and 18.4 ps). An offset within that slack adds no hold buffer to any
crossing, so the hold repair only has to cover the local skew, as it does within one clock.
The setup side of the same crossing has about 570 ps to spare at SS and does not bind.

The SoC balances the block's mean insertion delay against the clocks of the CSI buffer, the PHY
mapper and the AXI4-Lite master in its own tree. It can take out the nominal delay but not its
on-chip variation, which sign-off takes as 5% of the delay. The boundary paths have no other
allowance for that variation than the 21 ps setup uncertainty, so 5% of the latest register's
insertion delay must stay below 21 ps, which gives 420 ps.

A path from the earliest to the latest register of a clock loses the whole skew from its setup
or its hold margin. Sign-off already lets two port registers lie 5% of the period either side of
the mean, so the same spread of a tenth of the period (69.4 ps) is the limit over all the
registers of each clock. ``aclk`` takes the ``clk`` figure because its crossings are timed over
one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - Final database of release 1.0.1's release run, extracted (``make check-clocks``)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay at the registers, min to max, mean
     - 272.3 to 327.8 ps, 285.8 ps
     - 207.6 to 249.6 ps, 219.4 ps
     - 172.5 to 206.9 ps, 183.5 ps
   * - ``clk`` skew
     - 55.5 ps
     - 41.9 ps
     - 34.4 ps
   * - ``aclk`` insertion delay, min to max, mean (9 delay stages)
     - 297.3 to 299.5 ps, 298.9 ps
     - 220.7 to 223.5 ps, 222.6 ps
     - 175.9 to 178.8 ps, 177.8 ps
   * - ``aclk`` skew
     - 2.3 ps
     - 2.8 ps
     - 2.8 ps
   * - ``aclk`` mean less ``clk`` mean
     - +13.1 ps
     - +3.3 ps
     - -5.7 ps

At every corner the ``clk`` skew is larger than the builder's limit of 25 ps, because the
inferred clock gates and the repairs after the tree add stages on some branches, and it stays
within the 69.4 ps limit. The ``aclk`` tree was balanced within 10 ps on placement estimates. On
the extracted wires it arrives 13.1 ps after ``clk`` at SS, within the limit.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and threshold, with
its test enable on ``scan_en``. After the first global placement the ``clk`` flip-flops are
sorted by their angle seen from the middle of the south edge, where the scan pins are, and cut
into 15 sectors of equal count for chains 0 to 14. The ``aclk`` flip-flops form chain 15. Each
chain runs out from the south edge through one half of its sector, in bands of 5 um of distance
that alternate in direction, and comes back through the other half. Its first and last
flip-flops are therefore the ones nearest ``scan_in`` and ``scan_out``, which the pin placer then
puts beside them. A chain cut from one serpentine over the die had its ends in the middle of the
die, and on the layout of commit bda0add the first flip-flop of chain 0 was an SRAM's enable
register, a port register for sign-off that the tree clocked 39.6 ps after the mean. SDFH has
only an inverted output, so the chains invert at every stage.

Stack
-----

The SoC has no M8 or M9, so ``make stack`` writes a reduced copy of the kit's technology files to
``build/stack`` at build time (``scripts/make_stack.py``). The script reads the installed kit,
takes out every layer above M7 and every via, via rule, map entry and extraction table that
touches one, and copies the rest as shipped. The kit's DRC and LVS decks therefore still apply.
The script then checks that none of its four files names a removed layer, and fails if one does.

.. list-table::
   :header-rows: 1

   * - File
     - Read from the kit
     - Removed
   * - ``asap7_tech_m7.lef``
     - ``lef/asap7_tech_1x_201209.lef``
     - layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, via rules M8_M7,
       M9_M8 and Pad_M9
   * - ``rcx_m7.rules``
     - ``rcx_patterns.rules``
     - the 202 tables of metals 8 to 10 and of any metal against them, with the layer count set
       to 7
   * - ``asap7_m7.lyt``
     - ``KLayout/asap7.lyt``
     - map entries, symbols and connections of V7 to Pad
   * - ``asap7_m7.lyp``
     - ``KLayout/asap7.lyp``
     - the 19 display entries of GDS layers 75, 80, 85, 90 and 95

The LEF keeps the implant, well, gate and active layers, V0 to V6 and M1 to M7 with their rules.
M7 becomes the top metal of the extraction rules, so its tables of coupling to a metal above are
left empty, as the kit leaves them for its own top metal. The technology file points at the
reduced LEF by an absolute path, because KLayout counts a relative one from the DEF's folder.

.. code-block:: text

   make_stack: removed from the LEF: LAYER V7, LAYER M8, LAYER V8, LAYER M9, LAYER V9, LAYER Pad, VIA VIA9Pad, VIA VIA89, VIA VIA78, VIARULE Pad_M9, VIARULE M9_M8, VIARULE M8_M7
   make_stack: removed 202 extraction tables above M7
   make_stack: kept in the LEF: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell, Gate, Active, V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   make_stack: done

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing must end without overflow
before the detailed router runs, and fill cells of all three threshold flavors close the rows.
Where the first detailed routing pass leaves violations, the route stage runs a second pass on
the routed design. The GDS is streamed from the final database with the reduced stack's layer
map, and ``make finish`` fails if it holds a shape above M7.

The functional constraints hold ``scan_en`` at 0 by case analysis, so the flow's timer gives the
scan enable's tree no slew, and repair would leave it alone. Sign-off reads its slews all the
same, and found 33 pins 1 to 3 ps over the 0.32 ns limit at SS on commit 75c770d. The placement
and global-route stages therefore run ``repair_design`` once more with the case taken off. Every
repair keeps 10% of the slew and load limits in hand, and setup repair keeps 10 ps at placement
and after the tree and 5 ps on the global routes. The netlist of the RTL freeze (179,828 cells)
gave the following with the flow of commit 2c827cf on 8 threads, in about 12 minutes from the
netlist to the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Other
   * - Placement, ideal clocks
     - 20.6 ps
     - 0 ps
     -
     - 59.6% utilization after repair
   * - Clock tree
     - -13.6 ps
     - -380.4 ps
     - 5.4 ps
     -
   * - Global route, after repair
     - 6.4 ps
     - 0 ps
     - 6.1 ps
     - no overflow
   * - Detailed route, extracted
     - 8.9 ps
     - 0 ps
     - 3.5 ps
     - no router violation
   * - ECO, extracted
     - 8.9 ps
     - 0 ps
     - 3.5 ps
     - 204,077 cells without fill and taps, no router marker, no shape above M7, SLVT 25.9%

Before the freeze the worst paths ran from ``u_qr.solve_column`` to ``u_qr.column_earlier``
through a chain of eight compare-and-select stages, 28 cells deep. Synthesis found the clock out
of its reach there and relaxed every other path, so the layout of commit 5fb0039 missed setup by
8.9 ps at sign-off. The freeze's RTL takes that maximum by a balanced tree, and synthesis then
meets its estimate of the clock everywhere.

ECO
---

``make eco`` reads ``routed.odb`` and takes the fill out. It then sizes and buffers on the
extracted wires, reroutes the touched nets and extracts again, a round at a time, and a round that
loses slack is undone. A design that meets timing is therefore left as it is. The repairs of the
earlier stages may raise the SLVT share above the 28% that the specification allows (29.0% on
commit 75c770d), so the stage then swaps SLVT logic cells for their LVT twins, which have the same
footprint and pins, taking those with the most setup slack first and none with under 100 ps,
until the share is 27%; registers, clock gates and clock tree cells keep their threshold. On
commit 2c827cf the share was 25.9%, and nothing was swapped. The stage fills the rows again,
mends the router's markers, checks the wiring and writes ``final.odb``, ``final.def`` and
``final.v``. Its log gives the timing before and after, and ``final_setup.rpt``,
``final_hold.rpt`` and ``final_units.rpt`` hold the last paths. The GDS step checks the SLVT
share of ``final.def``.

Tracks and layers
-----------------

The figures in this section come from the final database of the release run of release 1.0.1
(commit 9163128, runs record *Release run of release 1.0.1*), whose DEF has the MD5 checksum
dd1c4c6b7cf2bce1420866ca9eb3175b, the same as the closing run of commit bd25f48. They were read
with ``scripts/track_report.tcl`` and ``scripts/layer_report.tcl`` on that run's
``build/pd/final.odb``.

``make track-report`` gives the share of each layer's track length that the grid and the signals
take, over the logic and over the macros. The grid is charged with every track that a strap
covers or closes by its spacing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks
     - Grid, logic
     - Grid, macros
     - Signals, logic
     - Signals, macros
   * - M4
     - horizontal
     - 4,500
     - 0.0%
     - 0.0%
     - 25.3%
     - 0.0%
   * - M5
     - vertical
     - 7,167
     - 21.2%
     - 41.1%
     - 18.3%
     - 5.2%
   * - M6
     - horizontal
     - 3,375
     - 27.7%
     - 28.1%
     - 18.0%
     - 23.0%
   * - M7
     - vertical
     - 5,376
     - 28.0%
     - 26.8%
     - 12.4%
     - 3.9%

Over the logic the grid and the signals together take 45.7% of M6 and 40.4% of M7, and over the
macros 51.1% and 30.7%.

``make layer-report`` extracts the final database and times it in the functional mode. It then
takes every signal net whose driver lies on a path within 5% of the period (34.7 ps) of the worst
setup slack, and compares the layers of their wires with those of all signal nets. Clock nets are
left out. The flow's timer reads the worst slack as 9.8 ps, so the window takes 20,656 of the
213,752 signal nets, those with 44.5 ps of slack or less. The report also gives the 1,063 nets of
the buffers' read buses, which are the outputs of the 768 read registers and their repeaters, and
the 1,536 nets from the macros' read pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - All nets
     - Critical nets
     - Difference
     - Read buses
     - Macro outputs
   * - M2
     - 13.9%
     - 24.6%
     - +10.7
     - 13.1%
     - 0.6%
   * - M3
     - 23.6%
     - 35.8%
     - +12.1
     - 8.5%
     - 14.5%
   * - M4
     - 21.4%
     - 19.6%
     - -1.7
     - 55.8%
     - 2.6%
   * - M5
     - 17.0%
     - 7.5%
     - -9.5
     - 2.8%
     - 51.2%
   * - M6
     - 15.6%
     - 6.9%
     - -8.7
     - 19.7%
     - 2.1%
   * - M7
     - 8.5%
     - 5.7%
     - -2.8
     - 0.1%
     - 29.0%
   * - Wire
     - 1,360,179 um
     - 71,256 um
     - 
     - 21,629 um
     - 121,849 um

*Toward Quantifying the IC Design Value of Interconnect Technology Improvement* (Chan, Kahng
and Li), section *Experiments and Results*, part *RC-Awareness in EDA Tools*, checks a router in
the same way. For each layer it takes the share of the setup-critical nets' wire less the share
of all wire. A router that knows the layers' R and C should put setup-critical nets on the layers
where both are small, and the paper found its router not fully responsive to them. Here those
layers are M6 and M7, which have a quarter to a third of the resistance per micron of M2 and M3
(``flow/wire_rc.tcl``). On this database the critical nets have 11.5 points less of their wire on
M6 and M7 than all nets have, 11.2 points less on M4 and M5, and 22.8 points more on M2 and M3.
The window is wide, since a tenth of the signal nets lie on paths within 35 ps of the worst
slack. Its nets are short, 3.4 um on average against 6.4 um for all nets, and a net that
short is routed on M2 and M3 between neighbouring cells whatever its slack. The paths in the
window are therefore made mostly of cell delay, and the shares say little about how the router
weighs R and C. The long critical nets are too few to move the shares, so the figures give no
reason to steer nets upward.

The flow gives the buffers' 256-bit read buses no layers of their own. Every stage sets
``set_routing_layers -signal M2-M7 -clock M4-M7``, and no net has a narrower range or a rule of
its own. The buses leave the read registers mostly on M4 (55.8%) and M6 (19.7%), and the long
vertical part of the read path, from the macros' read pins into the band, runs on M5 (51.2%) and
M7 (29.0%). Not one of these nets lies in the window. The worst read bus net has 123.2 ps of
slack, and the worst macro output net 260.7 ps. M6 and M7 keep more than half of their tracks
free over the logic, and global routing ends without overflow. The figures therefore support
leaving the buses to the router, and give no reason to reserve M6 and M7 tracks for them.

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
