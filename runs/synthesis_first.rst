First synthesis of the full RTL
===============================

The first synthesis of the whole top (ingest, buffers, compute port, QR array and solve,
reciprocal square root, scaler, output, sequencer and registers) was run at ``LANES`` = 8
against the SS corner at 694.444 ps with the functional constraints. The QR array, the square
root and the scaler were also synthesized alone, with every port at 100 ps, to split the count
by unit. All slacks are estimates of the layout made by synthesis, with the SRAM on its
typical-only model.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ps)
   * - Whole top, ``LANES`` = 8
     - 159,504
     - 31,835
     - 38,211 (with the 24 macros)
     - -214
   * - Whole top, ``LANES`` = 8, after the QR pipeline changes that followed
     - 162,524
     - 32,002
     - 38,491 (with the 24 macros)
     - -136
   * - Whole top, ``LANES`` = 8, third run on later QR lane changes
     - 162,024
     - 32,819
     - 38,580 (with the 24 macros)
     - -232
   * - Top without QR array, square root and scaler
     - 17,589
     - 6,391
     - 19,397 (with the 24 macros)
     - +2
   * - QR array and solve alone, 8 lanes
     - 115,585
     - 21,163
     - 15,391
     - -122
   * - Reciprocal square root alone
     - 4,519
     - 626
     - 549
     - +3
   * - Scaler alone, 4 lanes
     - 30,262
     - 5,663
     - 3,938
     - +12
   * - Scaler alone, 2 lanes (``LANES`` = 4)
     - 22,344
     - 4,685
     - 2,971
     - +3

In the whole top the registers split as follows: QR array 18,425, scaler 5,663, ingest 1,832,
output 1,232, each buffer's macro wrappers 860, square root 626, sequencer 516, compute port 500,
and the rest under 300.

The architecture planned about 70,000 synthesized cells, of which 36,000 for the QR array. The
whole top has 2.3 times that, and the QR array alone 3.2 times. With the planned 30% growth the
top would place at about 207,000 cells, against the 84,000 that the requirements state. The QR
array does not elaborate at ``LANES`` = 4 yet, so that count was not taken. At 4 lanes the QR
lanes would halve at most, which still leaves the top well above 84,000 placed cells.
Synthesis chose SLVT for 18.7% of the instances in the first run and 21.8% in the second (35,409
of 162,524), within the 28% limit.

Worst paths
-----------

Because one path misses by far, synthesis relaxes the whole clock, so the misses below the first
two groups may partly follow from that and must be judged again once the long paths are cut.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
   * - Scaler lane
     - ``gen_lane[0].u_lane.a_q`` to ``low_pp[0][27]``, a partial product and its sum in one
       cycle
     - -214
   * - QR lane
     - ``g_lane[5].u_lane.half_3`` to ``p_re_re_high_4[22]``, and ``updated_re_3`` to
       ``p_im_re_low_4``, the complex product halves
     - -212
   * - QR lane, alone
     - ``coeff_im_0`` to ``ri_high_1[23]``, a multiply-accumulate in one cycle
     - -122
   * - QR dot-product tree
     - ``u_tree.in_im[5]`` to ``u_tree.first_im[1][33]`` (second run)
     - -136
   * - Output
     - ``phy_ready`` to ``u_output.reserved`` and ``queue_count``, the queue bookkeeping behind
       the ready input, not only the port flip-flop select
     - -143, -85 and -162 in the three runs
   * - Scaler ratio (third run)
     - ``u_scaler.u_ratio.product`` to ``u_scaler.root_mant``, the ratio product into the
       square root operand
     - -229
   * - Output
     - ``u_output.phy_data`` and ``phy_valid`` to their ports
     - -46 to -13
   * - Ingest (top without QR and scaler)
     - ``square_part`` to ``sum_square``, the column energy sum
     - +2

The third netlist was proved equal to the RTL by the equivalence check, with scan_en held at 0
and both designs started from the two resets, in about two minutes. The functional and shift
constraints passed the early constraint check on the second netlist (72,960 timed endpoints).

Open
----

The count must be taken again at ``LANES`` = 4 once the QR array accepts it. No layout has been run on this netlist.
