Sign-off of commit 2c827cf
==========================

A clean checkout of commit 2c827cf (the RTL of the freeze, commit f0d623e, with the flow that
closed timing) was taken through ``make signoff`` with ``SIGNOFF_ARGS="-j 3 --record"`` on a
machine of 15 cores and 47 GB. It rebuilt the stack, synthesis, every layout stage to the GDS and
the hand-off views (about 20 minutes together), then ran ``signoff run signoff/jtp.toml -j 3
--record`` in full, both modes and every corner, in about 3 hours, and then the project's
checks. The flow's figures equalled those of the same commit built in another folder, and the run
wrote ``runs/signoff.csv``. The pending list at that commit held only the DRC and cell count rows.

Verdicts
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 122 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  structure    7 of 7 items passed, 208 s
   PASS  grid         7 of 7 items passed, 315 s
   PASS  crossings    2 of 2 items passed, 950 s
   PASS  equiv        6 of 6 items passed, 1089 s
   PASS  macros       7 of 7 items passed, 2014 s
   PASS  bench        15 of 15 items passed, 2405 s
   PASS  coverage     3 of 3 items passed, 2411 s
   PASS  lvs          7 of 7 items passed, 2652 s
   PASS  electrical   13 of 13 items passed, 3429 s
   PASS  parasitics   3 of 3 items passed, 3440 s
   PASS  slack        36 of 36 items passed, 3453 s
   PASS  corners      11 of 11 items passed, 3458 s
   PASS  power        4 of 4 items passed, 4275 s
   FAIL  ir           1 of 2 items passed, 5184 s
   FAIL  rtl          5 of 6 items passed, 5939 s
   PASS  routing      6 of 6 items passed, 7494 s
   PASS  exceptions   3 of 3 items passed, 7546 s
   PASS  constrained  19 of 19 items passed, 7548 s
   PASS  clocks       16 of 16 items passed, 7548 s
   PASS  sdc          21 of 21 items passed, 7549 s
   PASS  gatesim      22 of 22 items passed, 7683 s
   FAIL  drc          3 of 4 items passed, 10771 s
   PASS  mutants      2 of 2 items passed, 10880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jtp (not signed off): 25 passed; failed: rtl, ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failures
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reading
   * - ``ir``, drop/VSS
     - 2.5964% (18.2 mV) at ``u_buffer_0.u_sram_h1_m0.u_macro`` (8.36, 21.24), limit 2.5%
     - The four corner SRAMs' VSS pins read 18.2, 17.7, 17.5 and 17.1 mV, the worst logic cell
       13.3 mV. VDD reads 1.44%. The VSS bump array stands 20 um further in than the VDD one.
       A second run of the IR check with the feed points written again for the frozen outline
       (commit 6c069d8) read VSS 2.6069% and VDD 1.35%.
   * - ``rtl``, registers
     - 343 of 34,601 registers' next states differ from the RTL
     - 265 registers in ``u_scaler`` (``gain``, ``square_mant``) and ``u_qr.tree_length`` differ,
       78 in ``u_qr`` (``exponent``, ``nonzero``, ``norm_shift``) have no match, and 16 flip-flops
       of the dot tree's lengths are named differently. In the RTL the ``gain`` registers, for
       example, have two write conditions with a priority between them; if synthesis used the
       fact that the scaler never raises both at once, the next states differ from arbitrary
       start states only. That reading is not checked. The
       equivalence checker proves the synthesized and the final netlists equal to the RTL from
       reset with registers free (CI, commit 73a2bcf), and the gate-level benches pass on both
       netlists, but no register was analysed further.
   * - ``drc``, pending
     - nothing failed under the pending row
     - The deck ran on 154 of the die's 770 windows. All 332,499 markers lie in 13 rules that
       stock blocks break too (via enclosure of the grid's arrays, M4 to M7 spacing that the
       technology LEF does not give the router, and the cells' own layers), which sign-off does
       not judge. The row is removed.

The project's checks after the run passed, except ``check-cells`` (204,077 cells against 84,000,
listed as pending).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, functional mode, SS / TT / FF
     - +5.3 / +58.0 / +87.3 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - +17.0 / +10.7 / +3.4 ps
   * - Setup WNS, shift mode at 100 MHz, SS
     - +4.52 ns
   * - Timed endpoints
     - 146,830
   * - Power at TT on the bench's workload
     - 297.1 mW as the run's figure; its per-instance table sums to 201.1 mW (internal 156.1,
       switching 41.2, leakage 3.8), 97.0 of it the 24 SRAMs
   * - Cell area, die area
     - 28,848 um2, 74,311 um2
   * - Wire length
     - 1,417,450 um
   * - Bench
     - 252 cycles a precoder, 19,113 cycles for 64 tone groups
   * - Mutants
     - 26 of 30 and 15 of 20, nine survivors, each judged in the project checks document

The run's power figure is the per-instance table plus another 96.0 mW, which is 4 mW for each of
the 24 SRAMs, so it appears to count the SRAMs twice; the power check passed either way, and the
table's sum is the one the README gives. This reading was not checked further.

Not run or not judged: the ``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks do not apply
to this configuration, the kit has no antenna rules, and ``record`` wrote the figures without a
comparison, since the file did not exist before. DRC covered a fifth of the die's windows, as the
command draws them.
