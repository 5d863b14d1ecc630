Sign-off of commit bd25f48
==========================

A clean checkout of commit bd25f48 (RTL of commit fde44b4; synthesis with indexes cut to the
arrays' bounds and the QR tree's 54 flip-flops named after their RTL registers; no
``[[retimed]]`` list; the routed equivalence proof read with the cut) was taken through ``make
signoff`` with ``SIGNOFF_ARGS="-j 3 --record"``, with ``build/`` empty and an empty HOME.

The first call built the stack, synthesis, every layout stage and the views from the empty
``build/``. It stopped at the command: ``SIGNOFF ERROR: build/signoff/jtp holds files that
signoff did not write; give another --out``. Those files came from an earlier run of the same
command in a checkout at the same path, which had been stopped while its workers still wrote
their reports; one of them also wrote a partial ``runs/signoff.csv`` into the new checkout. The
call's project steps then ran on the layout it had built: the checks passed but the listed cell
count, check-floorplan passed and ``make equivalence-routed`` passed. ``runs/signoff.csv`` was
restored from the commit (``git checkout``), ``build/signoff/jtp`` and ``build/signoff/project``
were removed, and ``make signoff`` was called again in the same checkout. Its build steps found
every stage up to date (final DEF md5 dd1c4c6b…, the same as the work tree's layout in the runs
record *The RTL check's random runs*), and it ran the command in full and the project steps
again.

The command ran 10,725 s (2 hours 59 minutes) and gave SIGNOFF PASS under limits that planned
168,000 cells, so its size check passed the synthesized netlist up to 252,000 cells. Against the
requirements' 84,000 cells the bar is 126,000, which the netlist misses, and the verdict is
SIGNOFF OPEN on size (runs record *Release run of release 1.0.1*, section *Size against the
requirements*). It wrote its figures to
``runs/signoff.csv`` (``--record``), and had no earlier record to compare in the checkout's
path of the run (``N/A  record``). The command's lock check had nothing to compare in the
checkout, which has no lock beside it; ``signoff run signoff/jtp.toml --only lock`` in the
working tree, at the same lock files, passed (2 of 2).

.. code-block:: text

   N/A   lock         (no lock beside the checkout; nothing compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 103 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  structure    7 of 7 items passed, 179 s
   PASS  placement    4 of 4 items passed, 208 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  crossings    2 of 2 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 2897 s
   PASS  electrical   13 of 13 items passed, 3401 s
   PASS  parasitics   3 of 3 items passed, 3415 s
   PASS  slack        36 of 36 items passed, 3434 s
   PASS  corners      11 of 11 items passed, 3441 s
   PASS  lvs          7 of 7 items passed, 3534 s
   PASS  power        4 of 4 items passed, 3848 s
   PASS  macros       7 of 7 items passed, 4060 s
   PASS  ir           2 of 2 items passed, 4798 s
   PASS  bench        16 of 16 items passed, 4806 s
   PASS  rtl          7 of 7 items passed, 5735 s
   PASS  exceptions   3 of 3 items passed, 7260 s
   PASS  constrained  19 of 19 items passed, 7263 s
   PASS  clocks       16 of 16 items passed, 7264 s
   PASS  sdc          21 of 21 items passed, 7264 s
   PASS  gatesim      24 of 24 items passed, 7358 s
   PASS  routing      6 of 6 items passed, 7833 s
   PASS  drc          3 of 3 items passed, 10568 s
   PASS  mutants      2 of 2 items passed, 10725 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jtp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Excerpts of the report (``build/signoff/jtp/report.json`` of the run):

.. code-block:: text

   rtl     pass registers: 28423 of 34609 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note not a full proof: 6186 of 105665 compare points rest on 20000 random cycles
   slack   setup/func/SS 0.022184 ns, phy_ready to u_output.port_last_n$_SDFFE_PP1P_/D
           hold/func/FF 0.00273 ns, u_buffer_2.u_sram_h1_m3.macro_data[59]$_DFFE_PP_/QN to
             u_buffer_2.u_sram_h1_m3.u_macro/wd_in[59]
           setup/shift/SS 4.5523 ns, axil_araddr[4] to u_regs.axil_rdata[24]$_DFFE_PP_/D
   clocks  port_skew/func/SS/clk 0.024241 ns (at most 0.034722), u_ingest.csi_tready at 0.3093,
             mean 0.285; 0 of 238 port registers over
   power   total 210.4 mW on the run test=workload, mode func, corner TT
   ir      drop/VDD 0.97143 %, 6.8 mV at clkbuf_4_3__f_clk (218.511, 26.19)
           drop/VSS 0.97414 %, 6.82 mV at sram_clock18710 (68.634, 42.12)
   drc     ran 258 rules on 154 of the die's 770 windows; 338445 markers in 14 stock rules not
           judged
   mutants all 86.667 % (26 of 30), control 75 % (15 of 20)

Figures against release 1.0 (runs record *Release 1.0: sign-off of commit e71d40d*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of commit e71d40d
     - Closing run of commit bd25f48
   * - Verdict
     - SIGNOFF OPEN (rtl listed)
     - SIGNOFF PASS, 27 checks, under a size bar of 252,000 cells (SIGNOFF OPEN on size under the
       requirements' 84,000)
   * - Setup WNS
     - +7.8 ps at SS
     - +22.2 ps at SS, +72.2 at TT, +100.0 at FF
   * - Hold WNS
     - +1.6 ps at FF
     - +2.7 ps at FF, +10.4 at TT, +18.3 at SS (an SRAM data input at FF)
   * - Shift mode
     - setup +4.48 ns, hold +1.6 ps
     - setup +4.55 ns, hold +2.7 ps
   * - Mean ``clk`` and ``aclk`` arrival over the flip-flops
     - SS 297.1 and 309.0 ps, TT 228.5 and 230.3, FF 191.2 and 184.3
     - SS 285.0 and 296.1 ps, TT 219.5 and 220.8, FF 184.2 and 176.5
   * - Port register skew, ``clk`` at SS
     - within 34.7 ps
     - 24.2 ps at most (limit 34.7 ps)
   * - Power at TT on the workload
     - 219.4 mW
     - 210.4 mW: internal 160.6, switching 46.1, leakage 3.7 mW (they add up); SRAMs 97.2,
       clock 26.4, sequential 51.0, combinational 35.9 mW
   * - Static IR drop
     - ``VDD`` 0.91%, ``VSS`` 1.04%
     - ``VDD`` 0.97% (6.8 mV), ``VSS`` 0.97% (6.8 mV)
   * - Synthesized and placed cells
     - 178,732 and 202,161
     - 180,172 (the command's count; 180,196 by synthesis's own) and 203,320
   * - Cycles per precoder
     - 240
     - 240

Project steps of the second call, in the same run: the checks pass but check-cells, which fails
as listed (203,320 cells); scan shift passes (16 chains, 34,509 flip-flops), four-state passes on
the RTL and the netlist, the 1,000-tone-group frame takes 241,225 cycles (167.52 us), the clock
check passes (``aclk`` +13.1, +3.3 and -5.7 ps against ``clk`` at SS, TT and FF), check-slvt
passes (24.7%), check-floorplan passes and ``make equivalence-routed`` passes. The script's
summary: "check-cells failed, listed in signoff/pending; 0 failures not listed as pending".
