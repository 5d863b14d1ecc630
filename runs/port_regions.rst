Port regions at the east and west edges
=======================================

Finding
-------

The worst setup path of the closing run of commit bd25f48 runs from ``phy_ready`` to
``u_output.port_last_n`` (+22.2 ps at SS by sign-off) through five gates and a hold buffer, and
the PHY port flip-flops stand 68.5 um from the east edge on average and 93.2 um at most. The
specification's known risk wants them against the edge. A build of the current flow on the same
netlist gives the same final database (208,600 cells, flow +9.8 and +4.2 ps), and the figures
below marked *before* come from it. The flow's timer reads the path there as follows:

.. code-block:: text

   451.0  770.6 v input external delay
     4.2  774.8 v phy_ready (in)
    20.6  795.3 v input15342/Y (BUFx6f_ASAP7_75t_SL)
    33.9  829.3 v _206532_/Y (OR2x6_ASAP7_75t_SL)
    26.5  855.8 v rebuffer21730/Y (BUFx12f_ASAP7_75t_SL)
    27.8  883.5 v remap30596/Y (OA21x2_ASAP7_75t_SL)
     8.2  891.8 ^ remap30597/Y (OAI21x1_ASAP7_75t_SL)
    26.3  918.1 ^ hold24601/Y (BUFx2_ASAP7_75t_L)
           9.8   slack (MET)

The hold buffer
---------------

At FF the same end meets hold by 33.5 ps, of which the buffer gives 10.0 ps. The input's minimum
delay of 0 ps counts from a reference register at the mean, whose early arrival is 176.9 ps. The
flip-flop's late arrival is 203.5 ps, and 8 ps of uncertainty and 2.5 ps of hold time come on
top, so the path must take 37.1 ps, and takes 60.6 ps without the buffer. The input delay window
does not need the buffer on this layout.

The buffer went in at the clock tree stage. The stage was run again on the same placed database
with the path reported between its repairs (the flow's port hold margin of 3 ps included):

.. list-table::
   :header-rows: 1

   * - Point in the tree stage
     - Hold at FF
     - Setup at SS
   * - Tree built, before repair
     - 12.9 ps
     - 9.6 ps
   * - After setup repair
     - 7.2 ps
     - 27.9 ps
   * - After hold repair (``hold24601`` added)
     - 19.0 ps
     - 0.8 ps

The hold repair asks for 5 ps, and the end had 7.2 ps. With a margin of 0 or more the repair also
pads ends that meet hold narrowly (the *Tools* notes, section *Steps*, say so for the ECO stage),
and this end was narrow because of its clock. The 68 port flip-flops hung on ten leaves and spread
over 10.9 ps at FF (191.4 to 202.3 ps, against a mean of 192.3 ps). ``port_last_n``, ``taken`` and
``port_valid_n`` sat on the latest of them, 9.9 ps after the mean. The cause of the buffer is
therefore the flip-flop's clock, from its place on that leaf, together with the repair's padding. It
is not the constraints' input delay window.

Change
------

The placement stage puts the PHY port flip-flops and the logic between the PHY ports and them in a
region against the east edge, and the CSI port flip-flops in one against the west edge (*Jasper-JTP
floorplan, power grid and clock tree*, section *Port regions*, which gives their sizes). The 68 PHY
flip-flops then hang on nine leaves within one small box. On the final database they spread over
5.0 ps at FF, from 4.6 ps before to 0.4 ps after the mean, where the layout before spread over 13.4
ps, from 5.6 ps before to 7.9 ps after it. That takes away the late clock that made the end narrow.

Results
-------

Every figure comes from the netlist of commit fde44b4. The slacks are the flow's timer with both
corners loaded, setup at SS and hold at FF, on placement estimates, global routes or
extracted wires as named. The distances of the port registers are in the floorplan section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the regions
   * - Placed, worst setup slack
     - 23.3 ps
     - 22.7 ps
   * - Placed, from ``phy_ready``
     - 33.7 ps
     - 51.4 ps
   * - Placed, to the PHY outputs
     - 35.5 ps
     - 105.0 ps
   * - Placed, from registers into the PHY port flip-flops
     - 279.2 ps
     - 153.3 ps
   * - Placed, from the CSI inputs
     - 113.6 ps
     - 149.1 ps
   * - Placed, to ``csi_tready``
     - 157.8 ps
     - 229.8 ps
   * - Placed, wire length (legalized) and utilization
     - 1,262,235 um, 59.6%
     - 1,271,012 um, 59.4%
   * - Placed, routability check
     - clean
     - clean
   * - Tree, mean ``clk`` arrival at SS, levels, leaf buffers
     - 297.4 ps, 9 to 10, 1,460
     - 316.6 ps, 10 to 13, 1,655
   * - Tree, hold buffers added by the stage
     - 8,234
     - 9,083
   * - Tree, from ``phy_ready``, setup and hold
     - 4.8 ps, 15.0 ps
     - 2.8 ps, 7.9 ps
   * - Tree, from the CSI inputs and to ``csi_tready``
     - 26.7 ps, 97.9 ps
     - 40.4 ps, 148.0 ps
   * - Global route on the tree's database, worst setup slack
     - 5.3 ps
     - -2.1 ps (TNS -4.8 ps)
   * - Global route, usage and overflow
     - 23.17%, 0
     - 23.38%, 0
   * - Global route, tightest place
     - 117% at (114.0, 205.2) um
     - 118% at (114.0, 3.4) um
   * - Final, worst setup and hold slack
     - 9.8 ps, 4.2 ps
     - 5.0 ps, 3.8 ps
   * - Final, from ``phy_ready``, setup and hold
     - 9.8 ps, 25.9 ps
     - 5.0 ps, 13.2 ps
   * - Final, from the CSI inputs and to ``csi_tready``
     - 29.2 ps, 141.1 ps
     - 60.1 ps, 158.4 ps
   * - Final, mean ``clk`` arrival at SS
     - 285.8 ps
     - 304.0 ps
   * - Final, cells, router violations
     - 208,600, 0
     - 209,357, 0
   * - Final, SLVT share before the ECO's swap
     - 24.7%
     - 29.4% (4,866 cells swapped, 27.0%)

Placed, every PHY and CSI port path gains, since these lose up to 90 um of wire. The paths
from the holding registers into the PHY port flip-flops take that wire instead, and keep 153 ps.
The congestion does not change. The global route uses 0.2 points more, the tightest place stays
in the register file gap in both, and in a strip 20 um wide along the east edge beside the PHY
pins the routed signal wire grows from 11,641 um to 12,512 um (M3 from 27.7% to 31.0% of its
tracks, M4 from 18.7% to 23.0%).

After the tree the ``phy_ready`` paths gain nothing at the end of the flow. Their wire is gone,
and the input delay window now binds them, as the floorplan section explains. In this run the
global-route stage's setup repair rebuilt the shared part of the fan-out, and its hold step then
put ``hold31153`` in front of the input buffer, for all 68 ends:

.. code-block:: text

   451.0  779.0 v input external delay
     3.0  782.0 v phy_ready (in)
    22.7  804.8 v hold31153/Y (BUFx2_ASAP7_75t_L)
    18.7  823.5 v input15490/Y (BUFx3_ASAP7_75t_SL)
     9.9  833.3 ^ _206322_/Y (INVx2_ASAP7_75t_SL)
    41.7  875.0 ^ remap17151/Y (AND2x6_ASAP7_75t_SL)
    29.9  904.9 v _248863_/Y (NOR2xp33_ASAP7_75t_SL)
    29.0  933.9 v _248864_/Y (AO21x1_ASAP7_75t_SL)
           5.0   slack (MET)

Without it the hold of the shortest branch on the final database would be 3.1 ps at FF, under
the route stage's 5 ps.
That buffer is needed by the window and the flow's hold margin, not by the flip-flops' place.
The repairs stop at their margins (10 ps after the tree, 5 ps on global routes, 0 in the ECO), so
the final slack of the worst path says where they stopped, not how much the path could give. The
placed figures are the fair comparison.

The tree came out one level deeper, and its mean arrival rose by 19 ps at SS. To tell the boxes
from the rest of the new placement, only the members were moved into the same boxes on the
placed database from before, and legalized. The tree built on that had a mean arrival of
288.0 ps, 9 to 12 levels and 1,605 leaf buffers, so the deeper tree follows the new global
placement as a whole and not the port flip-flops' place. On that database, too, the
``phy_ready`` paths took hold buffers (two, setup 4.0 ps and hold 3.4 ps after the tree).

Not run, and open
-----------------

* Sign-off was not run on the new layout. Its slack and its port skew are therefore not known,
  and the flow's timer has read ``phy_ready`` 12 ps lower than sign-off before (+9.8 against
  +22.2 ps).
* The SLVT share before the ECO's swap rose from 24.7% to 29.4%. The swap brings it to 27.0%,
  under the specification's 28%, but the cause of the rise was not traced.
* The equivalence proof, the scan shift simulation and the other project checks were not run on
  the new netlist. ``make check-floorplan`` passes on the placed and the final database.
* The tree's depth changed with the placement, and one run each cannot tell how much of the 19 ps
  is the regions' doing. It costs every path about 2 ps of setup through the derates.
