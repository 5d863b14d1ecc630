Jasper-JTP integration notes
============================

Jasper-JTP is one hard block, ``jtp_top``, placed once on the SoC beside the 6 GHz radio. It is
a 344.034 x 216.000 um rectangle on the M1 to M7 stack of ASAP7, with 24 buffer macros in two
rows along its north and south edges and the logic in the band between them. The CSI stream
enters at the west edge, the weights leave at the east edge, and the AXI4-Lite port, the clocks,
the resets and the scan ports sit in the gap that the macro rows leave near the middle of the
north and south edges. The behaviour at the ports is specified in the *Jasper-JTP interface*, and
the floorplan is explained in *Jasper-JTP floorplan, power grid and clock tree*.

The figures of the layout (pins, scan chains, port registers, tracks, the clock check and the
flow timer's slacks between the two clocks) and those that only the whole sign-off gives (clock
means, shift timing, IR drop and power) come from main's layout at commit a896183 and its whole
sign-off (runs record *PHY port flip-flops clocked at the mean*), whose final DEF has the MD5
checksum cca63f78059f57c99b2ffe85d2edd719. The whole sign-off of commit 3fa8620 rebuilt that DEF
byte for byte and gave the same sign-off figures, with the views step passing (runs record *Arcs
between two outputs of one cell in the timing views*). Its RTL mends three defects at the ports that releases
1.0 and 1.0.1 have, and its tree clocks the PHY port flip-flops at the mean clock arrival. Release
1.0.1 (commit 9163128) is an earlier layout.

Outline and pins
----------------

The origin is the lower left corner, and the core fills the die. The macros stand flush with the
north and south edges and are 42.0 um tall, so the logic band runs from y = 42.024 um to
y = 174.000 um. Every signal pin is 0.024 um wide and 0.084 um deep, and pins stand at least two
tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Pins
   * - ``csi_*``
     - west
     - M4
     - y 154.620 to 169.788
     - 69
   * - ``phy_*``
     - east
     - M4
     - y 87.900 to 123.132
     - 68
   * - ``axil_*``, ``aclk``, ``aresetn``, ``irq``
     - north
     - M5
     - x 126.012 to 218.076
     - 101
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 126.204 to 207.036
     - 35

The flow places the pins again against their loads after the first global placement, so a
pin can move within its span when the block is rebuilt. Take the positions from the LEF view of
the release, not from this table.

Clocks
------

``clk`` runs at 1.44 GHz (694.444 ps). ``aclk`` is ``clk`` divided by two outside the block
(1388.889 ps), and each rising edge of ``aclk`` must coincide with a rising edge of ``clk`` at the
pins. The constraints define both clocks rising at time zero, and every path between them is timed
as one synchronous system, with no synchronizer and no clock group. Any skew between the two
clocks at the pins therefore comes straight out of the slack of the paths between them.

The block has its own clock trees, and the mean insertion delay from the pin to the registers is
what the SoC tree must balance against at each corner. Sign-off's clocks check gives the means,
the mean arrival over the registers' clock pins that the port budgets count from, in the whole
sign-off of commit a896183 (SRAM clock pins and clock gates left out). The project's clock check (``make check-clocks``)
extracts the database on its own and gives the spread over the registers; its columns below come
from the same run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean, sign-off
     - Mean, clock check
     - Min to max, clock check
   * - ``clk``
     - SS
     - 298.5 ps
     - 297.8 ps
     - 285.8 to 346.1 ps
   * - ``clk``
     - TT
     - 231.1 ps
     - 229.7 ps
     - 219.3 to 269.9 ps
   * - ``clk``
     - FF
     - 194.8 ps
     - 193.0 ps
     - 183.7 to 229.3 ps
   * - ``aclk``
     - SS
     - 302.1 ps
     - 305.5 ps
     - 304.4 to 306.8 ps
   * - ``aclk``
     - TT
     - 224.6 ps
     - 226.8 ps
     - 225.9 to 227.9 ps
   * - ``aclk``
     - FF
     - 179.2 ps
     - 180.8 ps
     - 179.8 to 182.0 ps

The ``aclk`` tree is delayed at its root so that its mean follows that of ``clk``. By the means
of the whole sign-off it arrives 3.6 ps after ``clk`` at SS, 6.5 ps before it at TT and 15.6 ps
before it at FF. By the clock check of the same run it arrives 7.7 ps after ``clk`` at SS,
2.9 ps before it at TT and 12.2 ps before it at FF.

The skew that the SoC leaves between ``clk`` and ``aclk`` at the pins must stay well inside the
slack of the paths between the clocks. ``make clock-pairs`` times the final database with
extracted wires, one corner a session, and gives the worst path of each direction. The table
gives its setup slack at SS and hold slack at FF on the final database of main's layout (commit
a896183). These are the flow timer's figures, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slack at SS
     - Hold slack at FF
   * - ``clk`` to ``aclk``
     - 296.3 ps (``u_regs.axil_rdata[9]``)
     - 37.6 ps (``u_regs.status[6]``)
   * - ``aclk`` to ``clk``
     - 107.1 ps (``u_config.limit[90]``)
     - 19.2 ps (``u_config.user_map[31]``)

An ``aclk`` edge that arrives late at the pins takes from the hold slack of ``clk`` to ``aclk``
and the setup slack of ``aclk`` to ``clk``, and an early one takes from the other two. On this
database ``aclk`` must therefore reach the pins between 19.2 ps before and 37.6 ps after ``clk``,
less whatever margin you keep.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are synchronous and
active low. Each must be sampled low at no fewer than four consecutive rising edges of its own
clock, so hold ``rst_n`` low for at least 2.78 ns and ``aresetn`` for at least 5.56 ns. The two
resets may be applied in either order and may overlap in any way. The edges at which each port
stops and takes transfers again are given in the *Jasper-JTP interface*, section *Resets*.

Port budgets
------------

Each budget is the input or output delay that the block's constraints allow outside it, and it
counts from the clock edge at the mean insertion delay of the block's registers. The SoC must
therefore launch and capture with its tree balanced to the means above. Every minimum delay is
0 ps, so an input must not change before that edge, and an output can change from it on. The
constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load every output with 4 fF.

.. list-table:: Functional mode (``constraints/jtp_func.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - CSI ingest
     - ``csi_tvalid``, ``csi_tdata``, ``csi_tlast``, ``csi_tuser``, ``csi_tready``
     - ``clk``
     - 310 ps
     - 310 ps
   * - PHY mapper
     - ``phy_ready``, ``phy_valid``, ``phy_data``, ``phy_first``, ``phy_last``
     - ``clk``
     - 451 ps
     - 451 ps
   * - AXI4-Lite
     - ``axil_*``
     - ``aclk``
     - 555 ps
     - 555 ps
   * - Core reset and scan enable
     - ``rst_n``, ``scan_en``
     - ``clk``
     - 347 ps
     -
   * - Register reset and interrupt
     - ``aresetn``, ``irq``
     - ``aclk``
     - 347 ps
     - 347 ps
   * - Scan chains 0 to 14
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
     - ``clk``
     - 347 ps
     - 347 ps
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``aclk``
     - 347 ps
     - 347 ps

In the shift mode (``constraints/jtp_shift.sdc``) both clocks run at 100 MHz, rising together,
and every port of either domain has an input or output delay of 5,000 ps.

The registers that each port group reads or drives, with no register between, lie at the
distances below from the edge that holds the group's pins. The distance is taken to the
register's centre. ``make port-registers`` lists every one of them in
``build/pd/port_registers.tsv``. The figures come from the final database of main's layout
(commit a896183).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Registers
     - Mean distance
     - Largest distance
     - Farthest registers
   * - ``csi_*``
     - west
     - 208
     - 31.4 um
     - 144.6 um
     - the 68 clock gates of the input queue's copies of the committed set (101 to 144.6 um,
       from ``csi_tvalid``), the ingest's root clock gate (56.7 um), then 7.0 um
   * - ``phy_*``
     - east
     - 69
     - 2.7 um
     - 4.5 um
     - ``u_output.sent_valid`` and ``u_output.port_data_n`` (from ``phy_ready``)
   * - ``axil_*``, ``aresetn``, ``irq``
     - north
     - 232
     - 33.3 um
     - 47.4 um
     - ``u_regs.limit`` (from the write address)
   * - ``scan_in``, ``scan_out``
     - south
     - 32
     - 19.0 um
     - 171.6 um
     - the ends of chain 15 in ``u_regs`` (171.6 and 171.0 um), then 34.4 um
   * - ``rst_n``
     - south
     - 2
     - 122.4 um
     - 129.5 um
     - ``u_reset_pipe`` stages 4 and 1

Chain 15 holds the ``aclk`` flip-flops, which all lie in the register file by the north edge, so
its ends are far from the scan pins.

Scan
----

Every flip-flop is a scan flip-flop. The chains were cut by location after the first global
placement, so their lengths can change by a few flip-flops when the block is rebuilt.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0 to 13
     - ``clk``
     - 2,297
   * - 14
     - ``clk``
     - 2,283
   * - 15
     - ``aclk``
     - 229

To shift, hold ``scan_en`` at 1 and run both clocks at 100 MHz with their rising edges together.
``scan_en`` also opens every clock gate. Each stage takes the inverted output of the stage before
it, so the chains invert at every flip-flop, and your pattern generator must take the inversions
from the netlist. In the functional mode ``scan_en`` must be 0, and ``scan_out`` is then undefined.
In the whole sign-off of commit a896183 the shift mode met setup with 4.48 ns to spare at SS and
hold with +4.1 ps at FF (an SRAM data input, the same end as in the functional mode), and every
chain shifted in the project's scan simulation (``make check-scan``).

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, and its ground ``VSS``. The SoC feeds both
only through bumps that land on the M7 straps of the block's grid. The bumps form a lattice
centred on the die, with 9 columns 40 um apart from x = 12.017 um and 11 lines 20 um apart from
y = 8.000 um. ``VDD`` takes the even lines (y = 8, 48, 88, 128, 168 and 208 um, 54 bumps) and
``VSS`` the odd ones (y = 28, 68, 108, 148 and 188 um, 45 bumps). A bump feeds every M7 strap of
its rail under an 18 um landing. ``make bumps`` writes the feed points to ``scripts/bumps.toml``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of one rail
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps (2.7 um over the macros)
     - 0.504 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.544 um
     - 4.608 um
   * - M7
     - vertical straps
     - 0.544 um
     - 4.608 um

Sign-off's static solve in the whole sign-off of commit a896183, at the bench's full-load activity
(219 mW), from ideal sources at the feed points, gave the figures below. The drop of the package
and the bumps adds to these. If the 2.5% of the specification is to hold at the cells, the SoC
side of each rail may drop no more than what the last column gives.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Worst point
     - Left for the SoC side
   * - ``VDD``
     - 1.36% (9.55 mV)
     - SRAM clock buffer ``sram_clock16880`` at (218.4, 215.7) um
     - 1.14% (7.9 mV)
   * - ``VSS``
     - 1.05% (7.32 mV)
     - clock buffer ``clkbuf_leaf_28_clk`` at (128.6, 4.3) um
     - 1.45% (10.2 mV)

The whole sign-off of commit a896183 gives 219.1 mW at TT on the bench's workload. Its internal
(167.3 mW), switching (47.9 mW) and leakage (3.9 mW) parts add up to the total. The 24 SRAMs take
97.2 mW of it, about 4 mW each, from their typical Liberty alone; the clock network takes 27.5 mW,
the flip-flops 55.5 mW and the logic 39.0 mW.

Routing over the block
----------------------

The SoC has no metal above M7, and the block uses every layer of the stack. Signals route on M2 to
M7, the clock trees on M4 to M7, and the grid takes 27.7% of the M6 and 28.0% of the M7 tracks
over the logic. The signals take a further 16.1% of M6 and 12.1% of M7 there, and 25.9% and 4.7%
over the macros, where the grid takes 28.1% and 26.8%. The LEF view obstructs M1 to M7 over the
whole outline, so nothing of the SoC may route over the block, and every SoC net must go around
it. Note that the obstructions reach 0.023 um beyond the north and south edges. Keep that
distance clear when you abut another block there.

Views
-----

``make views`` writes the hand-off views to ``build/views`` from the final database
(``build/pd/final.odb``, the one that sign-off reads), with the constraints of the functional and
the shift mode, and then runs ``make check-views``, which checks them against that database.
``make test-views`` shows that each check fails on a doctored copy of its view. The *Jasper-JTP
hand-off views* lists the files and checks, and says what the timing models leave out. In the
whole sign-off of commit 3fa8620 (main's layout) all 1,048 port arcs of each model lie within
1.44 ps of the timer. The model writer leaves out cell arcs between two outputs of one cell, so
the views step mends each setup or hold table whose worst path takes one, and the SS and TT
models' falling setup of ``csi_tvalid`` holds the timer's figures (3.41 ps and -19.24 ps at zero
slew, where the writer gave -1.82 and -23.13 ps).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Serves
   * - Layout
     - ``jtp_top.gds``
     - the SoC's GDS merge, DRC and LVS
   * - Abstract
     - ``jtp_top.lef``
     - placing the block and routing the SoC around it
   * - Netlists
     - ``jtp_top.v``, ``jtp_top_pg.v``
     - simulation, LVS and flat timing of the SoC
   * - Timing models
     - ``jtp_top_ss.lib``, ``jtp_top_tt.lib``, ``jtp_top_ff.lib``
     - setup at SS (0.63 V, 100 C), typical timing at TT (0.7 V, 25 C), hold at FF (0.77 V, 0 C)
   * - Parasitics
     - ``jtp_top_ss.spef``, ``jtp_top_tt.spef``, ``jtp_top_ff.spef``
     - flat timing at the same corners
   * - Constraints
     - ``jtp_top.func.sdc``, ``jtp_top.shift.sdc``
     - the functional and the shift mode

The GDS holds the SRAM macros as empty cells named ``fakeram_256x64``, which you must fill with
the SRAM's own layout when you merge the SoC.

Figures that are estimates
--------------------------

The SRAM (``fakeram_256x64``) has a typical Liberty model only, and the constraints derate its
delays by 10% either way to stand for the slow and fast corners. Every figure that includes an
SRAM's delay, its setup or hold, or its power is therefore an estimate. That covers the setup and
hold slacks of paths that start or end at an SRAM, the arcs of the timing models that pass an
SRAM, the power figures above, and the IR drop, which the SRAMs' currents feed.

Open items
----------

The block is not signed off. The whole sign-off of main at commit 3fa8620 (the layout of commit
a896183) gave SIGNOFF OPEN, with one check open and listed: the size. Release 1.0.1 passed every check
under a size bar of 252,000 synthesized cells, and under the requirements' bar of 126,000 its
verdict is SIGNOFF OPEN on size. The items below are open or weak on main's layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - Cell count
     - 178,351 synthesized cells against the size check's 126,000, and 201,816 placed cells
       against about 84,000
     - none at the boundary, because the outline is fixed
   * - Thin hold margin
     - hold +4.1 ps at FF, into an SRAM data input
     - none at the boundary; it lies inside the block
   * - Setup margin of ``phy_ready``
     - +9.8 ps at SS, into ``u_output.sent_valid``, whose short path carries its own hold
       padding
     - keep the SoC's ``phy_ready`` path inside its budget of 451 ps at SS
   * - Committed set across ``aresetn``
     - a commit whose ``COMMIT`` write was taken no later than edge ``R + 2`` of the last core
       reset returns to the reset values with a later ``aresetn`` alone (*Jasper-JTP interface*,
       section *Resets*)
     - commit again after a register reset that follows such a commit
   * - Modulo indexes in the scaler
     - the scaler's gain, square and factor indexes take the step modulo the column-group count,
       so they stay in range by construction; in states that reset does not reach they write
       another word where the old RTL dropped a write
     - none at the boundary; the final netlist is proved equal to the RTL from reset
