Release run of release 1.0.1
============================

Release 1.0.1 is commit 9163128. Its RTL is that of commit fde44b4 and its flow that of commit
bd25f48, whose closing run gave SIGNOFF PASS with ``--record`` (runs record *Sign-off of commit
bd25f48*). Both runs took limits that planned 168,000 cells, twice the requirements' figure, so
their size check passed up to 252,000 synthesized cells. Release 1.0.1 is not signed off: under
the requirements' 84,000 cells its verdict is SIGNOFF OPEN on size (section *Size against the
requirements*). The release adds the lock as now locked (no die-area goal), a stamp for the
equivalence run that is hashed only once synthesis has written its inputs, and the README's
Specification column.

The release run was ``make signoff SIGNOFF_ARGS="-j 3"``, without ``--record``, on a clean clone
of the repository checked out at 9163128, with ``build/`` absent, an empty HOME, and a copy of
the lock beside the checkout in the place where the working tree has it, so that the command's
lock check compares the files. It printed no ``sha256sum`` error at its start.

A first attempt, in another clean checkout beside a copy of the lock with ``-j 5``, built every
stage and passed the command's checks up to ``macros`` (1,311 s). The kernel's out-of-memory
killer then ended the command's main process (19.2 GB resident), while other jobs shared the
machine's 47 GB. Its final DEF was the same as the run below. The run below was started afresh
in a new checkout with three cores for the command and a 24 GB swap file on the machine; the
swap was not used.

Verdict
-------

The command ran 12,112 s and gave SIGNOFF PASS with 29 checks passed, the lock and record checks
among them, under the size bar of 252,000 cells:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  size         2 of 2 items passed, 166 s
   PASS  placement    4 of 4 items passed, 252 s
   PASS  structure    7 of 7 items passed, 263 s
   PASS  grid         7 of 7 items passed, 501 s
   PASS  crossings    2 of 2 items passed, 743 s
   PASS  equiv        6 of 6 items passed, 1603 s
   PASS  macros       7 of 7 items passed, 2439 s
   PASS  coverage     3 of 3 items passed, 3509 s
   PASS  electrical   13 of 13 items passed, 3932 s
   PASS  parasitics   3 of 3 items passed, 3936 s
   PASS  slack        36 of 36 items passed, 3953 s
   PASS  corners      11 of 11 items passed, 3957 s
   PASS  lvs          7 of 7 items passed, 4155 s
   PASS  power        4 of 4 items passed, 4864 s
   PASS  bench        16 of 16 items passed, 5044 s
   PASS  ir           2 of 2 items passed, 5980 s
   PASS  rtl          7 of 7 items passed, 6168 s
   PASS  gatesim      24 of 24 items passed, 7465 s
   PASS  exceptions   3 of 3 items passed, 8488 s
   PASS  constrained  19 of 19 items passed, 8490 s
   PASS  clocks       16 of 16 items passed, 8491 s
   PASS  sdc          21 of 21 items passed, 8491 s
   PASS  routing      6 of 6 items passed, 8968 s
   PASS  drc          3 of 3 items passed, 12006 s
   PASS  mutants      2 of 2 items passed, 12112 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jtp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check found none of the 41 locked files missing or changed, no pending row off the
locked list, and every locked limits file included. The only goal left in the limits is the
bench's 240 cycles a precoder against at most 256.

Record check
------------

The record check compared 15 figures with ``runs/signoff.csv``, which the closing run of commit
bd25f48 wrote, and every one lies within its 2% band. Excerpt of the report
(``build/signoff/jtp/report.json``):

.. code-block:: text

   listed                     0 figures are not in runs/signoff.csv (--record writes them)
   measured                   0 recorded figures were not measured
   bench_cycles_per_precoder  240, recorded as 240 (within 4.8)
   cell_area_um2              28657, recorded as 28657 (within 573)
   die_area_um2               74311, recorded as 74311 (within 1.49e+03)
   hold_slack_ns              0.00273, recorded as 0.00273 (within 0.0139)
   power_mw                   210.45, recorded as 210.45 (within 4.21)
   setup_slack_ns             0.022184, recorded as 0.022184 (within 0.0139)
   wire_length_um             1.4261e+06, recorded as 1.4261e+06 (within 2.85e+04)

Excerpts
--------

.. code-block:: text

   slack   setup/func/SS 0.022184 ns, phy_ready to u_output.port_last_n$_SDFFE_PP1P_/D
           hold/func/FF 0.00273 ns, u_buffer_2.u_sram_h1_m3.macro_data[59]$_DFFE_PP_/QN to
             u_buffer_2.u_sram_h1_m3.u_macro/wd_in[59]
           setup/shift/SS 4.5523 ns, axil_araddr[4] to u_regs.axil_rdata[24]$_DFFE_PP_/D
   clocks  port_skew/func/SS/clk 0.024241 ns (at most 0.034722); 0 of 238 port registers over
   power   total 210.4 mW on the run test=workload, mode func, corner TT
   ir      drop/VDD 0.97143 %, 6.8 mV; drop/VSS 0.97414 %, 6.82 mV
   rtl     registers 28423 of 34609 registers' next states proved equal to the RTL
           random 0 differences from the RTL in 64 random runs of 20000 cycles
   drc     ran 258 rules on 154 of the die's 770 windows; 338445 markers in 14 stock rules not
           judged
   mutants all 86.667 % (26 of 30), control 75 % (15 of 20)

Layout
------

The final DEF of the release run has the MD5 checksum dd1c4c6b7cf2bce1420866ca9eb3175b, the same
as the closing run of commit bd25f48, so the release is that layout. Every figure of the report
equals the closing run's: 180,172 synthesized cells by the command's count, 203,320 placed
cells, 61.4% utilization of the 344.034 x 216.000 um die after layout, 0 router violations.

The hand-off figures that earlier documents took from other databases were read on this run's
final database (``build/pd/final.odb``) with the project's scripts at commit 3d5ddb8:
``scripts/track_report.tcl`` and ``scripts/layer_report.tcl`` (``doc/floorplan.rst``, section
*Tracks and layers*), ``scripts/port_registers.tcl`` and ``scripts/clock_pairs.tcl``
(``doc/integration.rst``). The same scripts gave the same figures on the first attempt's final
database.

Project steps
-------------

The project's steps followed in the same run. The checks pass but check-cells, which fails as
listed (203,320 cells against 84,000 within 10%): the scan shift passes (16 chains, 34,509
flip-flops), four-state passes on the RTL and the gate netlist, the 1,000-tone-group frame takes
241,225 cycles (167.52 us), the clock check passes (``aclk`` +13.1, +3.3 and -5.7 ps against
``clk`` at SS, TT and FF) and check-slvt passes. check-floorplan passes, and
``make equivalence-routed`` proves the final netlist equal to the RTL. The script's summary:

.. code-block:: text

   signoff:   check-cells failed, listed in signoff/pending
   signoff: 0 failures not listed as pending

Size against the requirements
-----------------------------

The sign-off command's size check lets the synthesized netlist hold 1.5 times the planned cells,
buffers and ties aside. The limits of the release run planned 168,000 cells, a bar of 252,000, and
the release's netlist (180,196 cells from synthesis, 180,172 by the command's count) passed it. The
limits now plan the 84,000 cells of the requirements' scope, a bar of 126,000, which the release's
netlist misses. The release's verdict under the requirements is therefore SIGNOFF OPEN on size,
with the miss listed in ``signoff/pending`` as ``jtp:size``, and every other check as in the run
above. No area step within the fixed function, lanes and rate reaches the bar, because the QR array
and its square root alone synthesize to 129,176 cells (*Jasper-JTP specification*, section *Size*).

The size check alone (``signoff run signoff/jtp.toml --only size``) on main's synthesized
netlist at commit fe72ea5 counts 179,005 cells against 126,000:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 40 s
           fail cells: 1.79e+05 cells (at most 1.26e+05), buffers and ties aside; 84000 planned
   figures: synth_cells=1.7944e+05
   SIGNOFF PARTIAL jtp (not signed off): 0 passed; open: size

The release's netlist was not checked again under the new bar.

Main after the release
----------------------

Commits after the release change the RTL in four steps that keep every result bit (the scaler's
indexes in range by construction, the QR tree's registers held as words, the coefficient
pipeline's pieces and the reciprocal square root's Newton step) and add port regions to the
placement stage. CI on a clean checkout of commit 199c147 stopped at the flow gate: the routed
setup slack was -1.3 ps at SS on ``phy_data[39]``, where the output path from the port
flip-flop, now at the edge, carries three hold buffers for the outputs' 0 ps minimum delay.
With that item listed in ``signoff/pending``, CI passed on a clean checkout of commit bc6590c in
35 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (release run)
     - Main (CI run of commit bc6590c)
   * - Synthesized cells, registers
     - 180,196, 34,509
     - 179,468, 34,332
   * - SLVT share after synthesis and on the final layout
     - 26.5%, 24.7%
     - 27.8%, 27.0%
   * - Routed setup and hold (flow timer)
     - +17.3 and +5.1 ps before the ECO
     - -1.3 and +1.6 ps before the ECO
   * - Final setup and hold (flow timer)
     - +9.8 and +4.2 ps
     - +2.1 and +0.8 ps
   * - Placed cells (``make check-cells``)
     - 203,320
     - 201,695
   * - PHY port flip-flops from the east edge, mean and most
     - 68.5 and 93.2 um
     - 2.4 and 4.3 um
   * - Final netlist against the RTL (``make equivalence-routed``)
     - equal
     - equal, reference read without the cut

Sign-off has not been run on main's layout, and its final DEF (MD5
efc0312aa793fd66ef0168ce027eb0b4) differs from the release's.
