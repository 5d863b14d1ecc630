Sizing run at four lanes
========================

After the first synthesis at eight lanes gave 162,524 cells (*First synthesis of the full RTL*),
the whole top was synthesized once more at ``LANES`` = 4, with the same script, constraints and
libraries, on the RTL of commit 54c7003, to see which lane count comes nearer the 84,000 placed
cells of the requirements.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2, with macros)
     - Worst slack estimate (ps)
   * - 8 (first synthesis record)
     - 162,524
     - 32,002
     - 38,491
     - -136
   * - 4 (this run)
     - 118,259
     - 27,171
     - 33,126
     - -1,073

Halving the lanes removes only 44,000 cells, because the coefficient banks, the solve state, the
scaler's power sums and the rest of the top do not scale with the lanes. At four lanes the worst
path was a lane's complex product (``g_lane[1].u_lane.updated_re_3`` to ``p_re_re_low_4``), which
the four-element schedule had left in one cycle.

Decision: the block is built with ``LANES`` = 8. Four lanes would still place at about 140,000
cells, above both the 84,000 of the requirements and the 110,000 synthesized cells that sign-off
fits on this machine, and it would double the cycles per precoder to 512 and the time of a
1,000-tone-group frame to about 356 us, against the 180 us that the requirements set. Eight lanes
keep the throughput and the frame time within reach. The size of the block is an open item: it
is about twice the planned size, and the README lists it.
