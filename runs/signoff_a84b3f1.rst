Sign-off of commit a84b3f1
==========================

A clean checkout of commit a84b3f1 (RTL of commit fde44b4, looped scan chains, port hold timed
from the fast-corner reference, ECO hold margin just under zero, five-buffer workload) was taken
through ``make signoff`` with ``SIGNOFF_ARGS="-j 3 --record"`` with ``build/`` empty. The command
ran 11,630 s and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2630 s
   PASS  bench        16 of 16 items passed, 4665 s
   PASS  power        4 of 4 items passed, 5306 s
   PASS  ir           2 of 2 items passed, 6192 s
   PASS  routing      6 of 6 items passed, 7414 s
   PASS  clocks       16 of 16 items passed, 8270 s
   PASS  gatesim      24 of 24 items passed, 8831 s
   ERROR rtl          0 of 1 items passed, 9377 s
         error run: nothing behind [[retimed]] changed in the random cycles (u_qr.u_tree.length[0],
         u_qr.u_tree.length[1], u_qr.u_tree.length[2] and 323 more); check the design's clocks and each reset's level
   PASS  drc          3 of 3 items passed, 11501 s
   PASS  mutants      2 of 2 items passed, 11630 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL jtp (not signed off): 26 passed; failed: rtl

Clocks now pass: the port register of commit bda0add (39.6 ps from the mean) is gone, since the
chain ends sit at the scan pins (runs record *Port registers, port hold and the ECO's hold
buffers*). The rtl check ended in an error, not a mismatch: its random runs did not move any
register behind the ``[[retimed]]`` list. The same RTL and list passed on commit bda0add. A
second ``signoff run --only rtl`` on the same layout gave the same error, so it is not a chance
draw of that run. The cause was not found before the session ended and is listed in
``signoff/pending``.

Figures (``runs/signoff.csv`` and the run's timing tables):

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit bda0add
     - Commit a84b3f1
   * - Setup WNS, SS
     - +23.2 ps
     - +7.8 ps (``phy_ready`` to ``u_output.port_data_n[19]``)
   * - Hold WNS
     - +2.5 ps at FF (``phy_ready``)
     - +1.6 ps at FF (an SRAM data input), ports +12.7 ps at FF (``axil_wdata[2]``)
   * - Clocks
     - fails, 39.6 ps
     - passes (16 of 16)
   * - Power at TT on the workload
     - 298.1 mW (SRAMs counted twice)
     - 219.4 mW, with the SRAM addition gone from the limits; its parts were not read
   * - Cycles per precoder
     - 238
     - 240 (five-buffer workload)
   * - Placed cells
     - 202,043
     - 202,161 (``make check-cells``, listed)

Project checks: scan shift passes (16 chains, 34,509 flip-flops), four-state passes, the
1,000-tone-group frame takes 241,225 cycles (167.52 us), the clock check and check-floorplan
pass, and check-cells fails as listed. The IR drop figure and the power parts were not read
from the report before the session ended.
