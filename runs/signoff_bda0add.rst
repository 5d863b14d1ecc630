Sign-off of commit bda0add
==========================

A checkout of commit bda0add (the RTL of commit fde44b4, with the ECO stage's scan-input hold
margin) was taken through ``make signoff`` with ``SIGNOFF_ARGS="-j 3 --record"`` on a machine of
15 cores and 47 GB, with ``build/`` empty. It rebuilt the stack, synthesis, every layout stage to
the GDS and the views, ran ``signoff run signoff/jtp.toml -j 3 --record`` in full, both modes and
every corner (11,506 s), and then the project's checks. The run wrote ``runs/signoff.csv``. The
pending list at that commit held only the cell count row.

Verdicts
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 125 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  structure    7 of 7 items passed, 196 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  grid         7 of 7 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 1170 s
   PASS  macros       7 of 7 items passed, 2182 s
   PASS  crossings    2 of 2 items passed, 2472 s
   PASS  bench        16 of 16 items passed, 3126 s
   PASS  coverage     3 of 3 items passed, 3404 s
   PASS  electrical   13 of 13 items passed, 3664 s
   PASS  parasitics   3 of 3 items passed, 3674 s
   PASS  power        4 of 4 items passed, 3687 s
   PASS  slack        36 of 36 items passed, 3688 s
   PASS  corners      11 of 11 items passed, 3695 s
   PASS  lvs          7 of 7 items passed, 3944 s
   PASS  ir           2 of 2 items passed, 4396 s
   PASS  rtl          7 of 7 items passed, 7364 s
   PASS  routing      6 of 6 items passed, 7557 s
   PASS  exceptions   3 of 3 items passed, 8027 s
   PASS  constrained  19 of 19 items passed, 8029 s
   FAIL  clocks       15 of 16 items passed, 8030 s
   PASS  sdc          21 of 21 items passed, 8030 s
   PASS  gatesim      24 of 24 items passed, 8316 s
   PASS  drc          3 of 3 items passed, 11388 s
   PASS  mutants      2 of 2 items passed, 11506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jtp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failure
-------

.. code-block:: text

   fail port_skew/func/SS/clk: 0.039554 ns (at most 0.034722), u_buffer_0.u_sram_h1_m0.macro_enable$_SDFF_PP0_/CLK at 0.3439, mean 0.3043; 1 of 238 port registers over

The register holds the access enable of one buffer SRAM and sits beside it. This record first
gave the output unit's read request, which follows ``phy_ready``, as the port path; the traced
path is ``scan_in[0]`` through an input buffer and six hold buffers, since the register was the
first flip-flop of scan chain 0 (runs record *Port registers, port hold and the ECO's hold
buffers*). Its clock arrives 39.6 ps after the mean at SS, against 5% of the period (34.7 ps). The
project's clock check reads it at +40.2 ps against its 30 ps and fails too; it reads the same on
the routed database before the ECO, so the ECO stage did not cause it. The layout of commit
2c827cf passed this check; the placement changed with the RTL of commit fde44b4. It is open
(``signoff/pending``): the next step is to hang the register on an earlier leaf of the clock
tree, or to register the read request before it fans out to the macros, and then to run the
whole sign-off again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, functional mode, SS
     - +23.2 ps
   * - Hold WNS, worst corner (FF)
     - +2.5 ps (``phy_ready`` to ``u_output.port_data_n[49]``); +5.9 ps at TT, +10.1 ps at SS
   * - Scan shift mode
     - setup +4.53 ns at SS, hold as in the functional mode
   * - Clock skew, ``clk``
     - 53.1 ps; port registers up to 39.6 ps from the mean (fails)
   * - Power at TT on the workload
     - 298.1 mW by the run's figure; internal 155.5, switching 42.8 and leakage 3.7 mW add up to
       202.1 mW, and the run also gives 193.1 mW for the macros, so the total appears to count
       the SRAMs twice (not analysed further)
   * - Static IR drop
     - 1.66% (11.6 mV), worst rail; passes
   * - DRC
     - 0 judged violations on 154 of the die's 770 windows; 337,315 markers lie in 14 rules that
       stock blocks break too and are not judged
   * - LVS, routing, RTL check, equivalence
     - pass (7, 6, 7 and 6 items)
   * - Bench, gate-level bench
     - 16 of 16 and 24 of 24 items; 238 cycles per precoder, 17,923 cycles for 64 tone groups
   * - Mutants
     - 86.7% and 75.0% (controls)
   * - Cells
     - 178,732 synthesized, 202,043 placed (fill, tap and decap left out), 24 macros

Project checks
--------------

.. code-block:: text

   scan_shift: PASS 16 chains, 34509 flip-flops
   four_state: PASS rtl run, PASS gate run
   frame_time: 1000 tone groups took 241225 cycles, 167.52 us at 1.44 GHz; 180 us or more fails
   frame_time: PASS
   clock_report: FAIL 1 port registers lie more than 30 ps from their clock's mean arrival at corner SS
   cell_count: 202043 cells, +140.5% against 84000 (allowed 75600 to 92400)
   cell_count: FAIL the count lies outside 10.0% of 84000
   check_slvt: SLVT share 25.8% against at most 28%
   check-floorplan passed

Tracks (``make track-report`` on the final database):

.. code-block:: text

   layer direction   tracks   grid logic  grid macros signal logic signal macro
   M6    horizontal    3375        27.7%        28.1%        18.6%        20.1%
   M7    vertical      5376        28.0%        26.8%        11.8%         4.5%
