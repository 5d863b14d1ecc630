Jasper-JTP runs
===============

Each row is one run that decided something. Slacks are setup at SS and hold at FF in the
functional mode, in ps. A synthesis slack is the synthesis tool's estimate with ideal clocks. The
record named in the last column gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area
     - Record
   * - First synthesis, 8 lanes
     - 4824298
     - synthesis
     - -214
     -
     -
     -
     -
     - 159,504 cells, 38,211 um2
     - *First synthesis of the full RTL*
   * - Second synthesis, 8 lanes
     - e1293c8
     - synthesis
     - -136
     -
     -
     -
     -
     - 162,524 cells, 38,491 um2
     - *First synthesis of the full RTL*
   * - Sizing synthesis, 4 lanes
     - 54c7003
     - synthesis
     - -1,073
     -
     -
     -
     -
     - 118,259 cells, 33,126 um2
     - *Sizing run at four lanes*
   * - First full layout
     - ab089e5
     - GDS
     - -40.9 placed, -52.4 routed
     - -4,807 placed, -12,285 routed
     - 0.9
     - 0
     - 0
     - core 336.7 x 211.7 um, 198,481 cells
     - *Jasper-JTP floorplan, power grid and clock tree*; *First routed ECO*
   * - First routed ECO
     - ab089e5
     - ECO, GDS
     - -32.8
     - -7,424
     - 2.3
     - 0
     - 0
     - 200,025 cells
     - *First routed ECO*
   * - Sign-off timing group on the first full layout
     - ab089e5
     - sign-off, timing only
     - -40.8
     - -3,903 (467 endpoints)
     - met
     -
     -
     -
     - *Sign-off timing on the first layout*
   * - Bump lattice centred on the die
     - a73303d
     - clock tree, IR estimate
     -
     -
     -
     -
     -
     - 171,007 cells
     - *IR drop and the bump lattice*
   * - Clean-checkout flow and sign-off
     - 5fb0039
     - ECO, GDS, partial sign-off
     - -4.8 placed, -18.0 after the ECO, -8.9 by sign-off
     - -2,422 after the ECO
     - 2.8 (flow), 1.8 (sign-off)
     - 0
     - 0
     - 168,528 synthesized, 204,593 after the ECO, core 340.7 x 213.8 um
     - *Sign-off of commit 5fb0039*
   * - Balanced exponent tree, repair settings and margins, threshold swap
     - f0d623e (flow 75c770d)
     - ECO, GDS, sign-off slack, electrical
     - +25.3 placed, +9.3 after the ECO, +22.9 by sign-off
     - 0
     - 5.5 (flow), 2.7 (sign-off)
     - 0
     - 0
     - 179,828 synthesized, 204,652 after the ECO, SLVT 27.0% after 4,008 swaps
     - *Timing closure at RTL freeze*
   * - Scan enable tree repaired with its case taken off
     - f0d623e (flow 2c827cf)
     - ECO, GDS, whole sign-off
     - +20.6 placed, +8.9 after the ECO
     - 0
     - 3.5 (flow)
     - 0
     - 0
     - 204,077 after the ECO, SLVT 25.9%, core 344.0 x 216.0 um
     - *Timing closure at RTL freeze*; *Sign-off of commit 2c827cf*
   * - IR check with the rails sharing bump columns
     - f0d623e (feed points 61d97c0)
     - sign-off IR on the layout of 2c827cf
     -
     -
     -
     -
     -
     - VDD 1.37%, VSS 1.64% (was 1.35%, 2.61%)
     - *IR drop with a shared bump column*
   * - Frame of 1,000 tone groups on the frozen RTL
     - f0d623e (bench 418f123)
     - bench ``long_frame``
     -
     -
     -
     -
     -
     - 259,447 cycles, 180.2 us: fails
     - *Throughput in a sustained frame*
   * - Solve gives slots up to the scaler: bench
     - fde44b4
     - bench, both simulators
     -
     -
     -
     -
     -
     - 241,225 cycles, 167.5 us; 24 of 24 runs pass
     - *Throughput in a sustained frame*
   * - Solve gives slots up to the scaler: flow
     - fde44b4 (flow b2078c1)
     - ECO, GDS
     - +25.8 placed, +4.8 after the tree, +11.7 at global route, +15.0 after the ECO
     - 0
     - 5.7 (flow)
     - 0
     - 0
     - 178,756 synthesized, 201,090 instances after the ECO, SLVT 26.0%
     - *Throughput in a sustained frame*
   * - Scan inputs' hold repaired with a margin in the ECO
     - fde44b4 (flow bda0add)
     - ECO, GDS
     - +15.0 after the ECO
     - 0
     - 6.8 (flow, scan inputs with 20 ps of margin)
     - 0
     - 0
     - 202,067 instances after the ECO, SLVT 25.8%
     - *Hold at the scan inputs*
   * - Whole sign-off, both modes, every corner
     - fde44b4 (flow bda0add)
     - sign-off
     - +23.2 (sign-off)
     - 0
     - 2.5 (sign-off)
     - 0
     - 0
     - 202,043 placed cells; fails clocks (one port register 39.6 ps from the mean)
     - *Sign-off of commit bda0add*

   * - Chains looped out from the scan pins, port hold timed from the fast-corner reference, ECO hold margin just under zero
     - fde44b4 (flow a84b3f1)
     - ECO, GDS
     - +4.3 after the ECO (flow)
     - 0
     - 4.3 (flow)
     - 0
     - 0
     - 207,441 instances before and after the ECO (0 hold buffers added)
     - *Port registers, port hold and the ECO's hold buffers*
   * - Whole sign-off with ``--record``
     - fde44b4 (flow a84b3f1)
     - sign-off
     - +7.8 (sign-off)
     - 0
     - 1.6 (sign-off)
     - 0
     - 0
     - 202,161 placed cells; clocks pass; the RTL check ends in an error
     - *Sign-off of commit a84b3f1*
   * - RTL check alone on the rebuilt layout of commit a84b3f1
     - fde44b4 (flow of commit 82a08f4, equal to a84b3f1's)
     - sign-off, RTL check only
     - -
     - -
     - -
     - -
     - -
     - the same error after 3,508 s
     - *The RTL check's random runs*

   * - Release 1.0: whole sign-off without ``--record``, project checks, equivalence proof
     - fde44b4 (flow e71d40d)
     - sign-off
     - +7.8 (sign-off)
     - 0
     - 1.6 (sign-off)
     - 0
     - 0
     - 202,161 placed cells (listed); the RTL check ends in an error (listed as a limit of the command)
     - *Release 1.0: sign-off of commit e71d40d*

   * - RTL check alone, again and with ``[[retimed]]`` cut down or left out, on the release layout
     - fde44b4 (flow da57120)
     - sign-off check
     - -
     - -
     - -
     - -
     - -
     - the same error after 3,890 s; with no entry 264 scaler registers differ
     - *The RTL check's random runs*, section *Second look*

   * - RTL check alone on unplaced netlists of five synthesis settings
     - fde44b4 (flow da57120)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 270, 343, 6, 327 and 137 registers differ (6 with the cut index)
     - *The RTL check's random runs*, section *Second look*

   * - Layout of the netlist with array bits named as the check names them (separate work tree)
     - fde44b4 (flow da57120 with one synthesis line changed)
     - ECO (flow's last report)
     - +5.6 (flow)
     - 0
     - -1.8 (flow)
     - not read
     - 0
     - 208,624 cells; not signed off and not in the flow
     - *The RTL check's random runs*, section *Second look*

   * - Layout of the netlist with cut indexes (separate work tree), sign-off slack alone
     - fde44b4 (flow 5252478 with the cut index)
     - ECO; sign-off slack
     - +4.8 (sign-off)
     - 0
     - 0.7 (sign-off)
     - 0
     - 0
     - 208,649 cells; flow +3.8 and +3.1 ps
     - *The RTL check's random runs*, section *Third look*

   * - RTL check alone on that layout, synthesis names and then the 54 flip-flops renamed
     - fde44b4 (flow 5252478 with the cut index)
     - sign-off check
     - -
     - -
     - -
     - -
     - -
     - 79 registers unmatched (1,501 s); renamed: passes, 7 of 7 (1,999 s)
     - *The RTL check's random runs*, section *Third look*

   * - Equivalence proof of that layout's final netlist against the RTL read without the cut
     - fde44b4 (flow 5252478 with the cut index)
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - inconclusive after 3,156 s (13,370 registers without a relation); with the cut, proved in about 90 s
     - *The RTL check's random runs*, section *Third look*

   * - Layout of the closing flow (cut index and RTL names, separate work tree), sign-off slack and rtl alone
     - fde44b4 (flow bd25f48)
     - ECO; sign-off slack, rtl
     - +22.2 (sign-off)
     - 0
     - 2.7 (sign-off)
     - 0
     - 0
     - 208,600 cells; flow +9.8 and +4.2 ps; rtl passes, 7 of 7 (2,047 s); final DEF equal to the closing run's
     - *Sign-off of commit bd25f48*

   * - Closing run: whole sign-off with ``--record``, project checks, equivalence proof
     - fde44b4 (flow bd25f48)
     - sign-off
     - +22.2 (sign-off)
     - 0
     - 2.7 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks, under a size bar of 252,000 synthesized cells; SIGNOFF OPEN on
       size under the requirements' 84,000 (bar 126,000); 203,320 placed cells (listed)
     - *Sign-off of commit bd25f48*

   * - Port regions at the east and west edges, against the same flow without them
     - fde44b4
     - ECO
     - +5.0 (flow; +9.8 without)
     - 0
     - 3.8 (flow; 4.2 without)
     - 0
     - 0
     - 209,357 cells; PHY port flip-flops 2.7 and 4.5 um from the edge (68.5 and 93.2 without)
     - *Port regions at the east and west edges*

   * - CI of main after release 1.0.1 (scaler indexes in range, QR tree names, coefficient pipeline and square-root steps, port regions), clean checkout
     - 199c147 and bc6590c
     - ECO
     - -1.3 routed, +2.1 after the ECO (flow)
     - -1.3 routed, 0 after the ECO
     - 0.8 (flow)
     - 0
     - 0
     - 179,468 synthesized and 201,695 placed cells; 199c147 stopped at the flow gate on the unlisted slack; bc6590c passed in 35 minutes with it listed
     - *Release run of release 1.0.1*, section *Main after the release*

   * - Release run of release 1.0.1: whole ``make signoff`` without ``--record`` beside the lock
     - fde44b4 (flow 9163128)
     - sign-off
     - +22.2 (sign-off)
     - 0
     - 2.7 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks with lock and record, under a size bar of 252,000 synthesized
       cells; not signed off, SIGNOFF OPEN on size under the requirements' 84,000 (180,196
       cells against 126,000); 203,320 placed cells (listed); final DEF equal to the closing run
       of bd25f48
     - *Release run of release 1.0.1*

   * - Size check alone on main's synthesized netlist, limits at the requirements' 84,000 cells
     - 199c147 (commit fe72ea5)
     - sign-off size
     - -
     - -
     - -
     - -
     - -
     - 179,005 cells, buffers and ties aside, against 126,000: open, listed
     - *Release run of release 1.0.1*, section *Size against the requirements*
   * - First layout of the mended port RTL, ``--only slack,electrical,clocks``
     - cb4c09d
     - GDS and sign-off slack
     - +9.6 (sign-off), +7.0 (flow)
     - 0
     - 3.1 (sign-off)
     - 0
     - 0
     - 178,773 synthesized cells; views fail on ``csi_tready`` (5.88 ps against 3.0)
     - *Port defects and the layout of commit 0f4db3b*
   * - Whole sign-off of main, ``make signoff SIGNOFF_ARGS="-j 3 --record"``
     - 0f4db3b (RTL c70005c)
     - sign-off
     - -0.6 (sign-off, listed), -5.9 (flow)
     - -0.7 (sign-off)
     - 0.8 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 26 checks passed, size and slack listed; 178,351 synthesized and 201,977
       placed cells; final DEF 556596842ae3cc5e1c42b3384b2dbbfc
     - *Port defects and the layout of commit 0f4db3b*

   * - Tree stage variants for the PHY port flip-flops' clock, on the placement of commit 0f4db3b
     - c70005c
     - tree stage (two variants to the ECO)
     - -3.1 to +7.5 (flow, after the tree)
     - 0
     - +3.7 to +5.0 (flow)
     - -
     - -
     - nine variants; the chosen one puts the 69 registers -4.5 to -2.5 ps from the mean at SS
     - *PHY port flip-flops clocked at the mean*, section *Variants tried*
   * - Main's layout with the PHY port clock mend, ``--only slack,electrical,clocks``
     - c70005c (flow b874e20)
     - GDS and sign-off slack
     - +10.6 (sign-off), +7.4 (flow)
     - 0
     - -1.4 (sign-off), +2.3 (flow)
     - 0
     - 0
     - hold miss into an SRAM address pin; electrical and clocks pass (port skew 12.6 ps)
     - *PHY port flip-flops clocked at the mean*, section *Results*
   * - Same with the ECO's SRAM hold margin, ``--only slack``
     - c70005c (flow f66aa07)
     - GDS and sign-off slack
     - +9.8 (sign-off), +6.1 (flow)
     - 0
     - +4.1 (sign-off), +5.3 (flow)
     - 0
     - 0
     - 36 of 36 items pass; 11 more cells
     - *PHY port flip-flops clocked at the mean*, section *Results*
   * - Whole sign-off of main, ``make signoff SIGNOFF_ARGS="-j 3 --record"``
     - a896183 (RTL c70005c)
     - sign-off
     - +9.8 (sign-off), +6.1 (flow)
     - 0
     - 4.1 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 27 checks passed, size listed; views step fails on one arc; 178,351
       synthesized and 201,816 placed cells; final DEF cca63f78059f57c99b2ffe85d2edd719
     - *PHY port flip-flops clocked at the mean*
   * - Whole sign-off of main with the views step's arc mending, ``make signoff SIGNOFF_ARGS="-j 3
       --record"``
     - 3fa8620 (RTL c70005c, layout flow a896183)
     - sign-off
     - +9.8 (sign-off)
     - 0
     - 4.1 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 27 checks passed, size listed; views step passes (1,048 arcs a corner within
       1.44 ps); 0 unlisted failures; same final DEF as commit a896183
     - *Arcs between two outputs of one cell in the timing views*

Every sign-off run in the table up to the release run of release 1.0.1 took limits that planned
168,000 cells, so the size check passed synthesized netlists up to 252,000 cells. The limits now
plan the requirements' 84,000 cells, a bar of 126,000, which every eight-lane netlist in the
table misses. No run in the table is therefore signed off, and release 1.0.1 stands at SIGNOFF
OPEN on size.

``runs/signoff.csv`` is written by ``signoff run signoff/jtp.toml --record``, last by the whole
sign-off of commit 3fa8620 (runs record *Arcs between two outputs of one cell in the timing
views*), which wrote the same figures as that of commit a896183.
