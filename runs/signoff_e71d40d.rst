Release 1.0: sign-off of commit e71d40d
=======================================

A clean checkout of commit e71d40d (RTL of commit fde44b4; the flow of commit a84b3f1; the RTL
check's pending row as a limit of the command; the equivalence proof added to ``make signoff``)
was taken through ``make signoff`` with ``SIGNOFF_ARGS="-j 3"`` (no ``--record``), with
``build/`` empty and an empty HOME. The flow rebuilt the same final DEF as the working tree's
rebuild of commit 82a08f4 (equal checksums), and the ECO again reported 207,441 cells and
+4.3 ps. The command ran 13,686 s and compared its figures with ``runs/signoff.csv``,
which the run of commit a84b3f1 wrote.

The command's lock check had nothing to compare in the checkout, which has no lock beside it
(``N/A``). ``signoff run signoff/jtp.toml --only lock`` in the working tree, at the same lock
files, passed (2 of 2).

.. code-block:: text

   N/A   lock         (no lock beside the checkout; nothing compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  structure    7 of 7 items passed, 224 s
   PASS  placement    4 of 4 items passed, 236 s
   PASS  grid         7 of 7 items passed, 504 s
   PASS  crossings    2 of 2 items passed, 508 s
   PASS  macros       7 of 7 items passed, 2476 s
   PASS  lvs          7 of 7 items passed, 2776 s
   PASS  bench        16 of 16 items passed, 2830 s
   PASS  equiv        6 of 6 items passed, 2842 s
   PASS  electrical   13 of 13 items passed, 3882 s
   PASS  parasitics   3 of 3 items passed, 3899 s
   PASS  slack        36 of 36 items passed, 3916 s
   PASS  corners      11 of 11 items passed, 3924 s
   PASS  power        4 of 4 items passed, 4158 s
   PASS  ir           2 of 2 items passed, 5375 s
   PASS  coverage     3 of 3 items passed, 5633 s
   PASS  exceptions   3 of 3 items passed, 8698 s
   PASS  constrained  19 of 19 items passed, 8703 s
   PASS  clocks       16 of 16 items passed, 8705 s
   PASS  sdc          21 of 21 items passed, 8705 s
   PASS  routing      6 of 6 items passed, 9346 s
   OPEN  rtl          0 of 1 items passed, 10341 s
   PASS  gatesim      24 of 24 items passed, 11032 s
   PASS  drc          3 of 3 items passed, 13544 s
   PASS  mutants      2 of 2 items passed, 13686 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN jtp (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebu

Figures of the release run against the recorded run of commit a84b3f1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit a84b3f1 (``runs/signoff.csv``)
     - Release run of commit e71d40d
   * - Setup WNS, SS
     - +7.8 ps
     - +7.8 ps (``phy_ready`` to ``u_output.port_data_n[19]``); +63.0 ps at TT, +94.6 ps at FF
   * - Hold WNS
     - +1.6 ps at FF
     - +1.6 ps at FF (``u_buffer_2.u_sram_h0_m3`` data input); +9.7 ps at TT, +18.6 ps at SS
   * - Shift mode
     - not read
     - setup +4.48 ns at SS, hold +1.6 ps at FF
   * - Mean ``clk`` and ``aclk`` arrival over the flip-flops (timing tables)
     - not read
     - SS 297.1 and 309.0 ps, TT 228.5 and 230.3 ps, FF 191.2 and 184.3 ps
   * - Power at TT on the workload
     - 219.4 mW
     - 219.4 mW: internal 167.2, switching 48.3, leakage 3.9 mW (they add up); SRAMs 97.2, clock 30.0, sequential 53.8, combinational 38.4 mW
   * - Static IR drop
     - not read
     - ``VDD`` 0.91% (6.3 mV), ``VSS`` 1.04% (7.3 mV), from the solver's logs
   * - Cycles per precoder
     - 240
     - 240

The rtl check is open and listed (runs record *The RTL check's random runs*). DRC judged 0
violations on 154 of the die's 770 windows; mutants caught 26 of 30 and 15 of 20; the record
check found all 17 recorded figures within 2% of those of commit a84b3f1.

Project checks. The release run's own project steps then ran to the end of ``make signoff``
(about 15 minutes): scan shift passes (16 chains, 34,509 flip-flops), four-state passes on the
RTL and the netlist, the 1,000-tone-group frame takes 241,225 cycles (167.52 us) and passes, the
clock check passes, check-slvt-layout passes, check-floorplan passes, ``make
equivalence-routed`` passes, and check-cells fails as listed (202,161 cells). The script's
summary: "check-cells failed, listed in signoff/pending; 0 failures not listed as pending".
