Jasper-JTP design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below gives the failing case that the review showed, the change made in the plan,
and the test or run that covers it. DR-16 to DR-20 come from a second reading of the plan, after
the layout was closed. Each of them was run on the design as built, and the last column says
whether the design already handled it. DR-21 to DR-26 come from the review of the size plan of
release 1.1 (*Jasper-JTP specification*, section *Size*, subsection *Release 1.1*) before its RTL.
Their timing figures are read at SS on the final database of release 1.0.1 (DEF MD5
dd1c4c6b7cf2bce1420866ca9eb3175b), into which release 1.1 would put the new logic. Their fix
column gives the change that the plan now makes. The RTL of these changes is not built yet, so
their test column names the check or run that covers the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - serious
     - Each Gram-Schmidt step waits for the loop of norm, lane reduction, reciprocal square root
       and broadcast (18 to 26 cycles), and the work that could hide it shrinks to nothing by
       column 7. One tone group alone takes 270 to 291 cycles against 256.
     - The QR phase of one tone group runs in the gaps of the solve phase of the previous one,
       each with its own coefficient register file and lane state. The QR array has priority at
       the reciprocal square-root unit. The schedule is in *Jasper-JTP datapath*.
     - Bench run ``workload`` prints ``FIGURE cycles_per_precoder``, held to at most 256 by the
       run and the sign-off goal. It measures 240, and the ``long_frame`` run 240 (see DR-20).
   * - DR-02
     - serious
     - With whole-buffer hand-offs, a 1,000-tone-group frame takes 180.3 to 183 us against
       180 us, and the throughput figure does not show it.
     - Buffers pass through FREE, OPEN, CLOSED and DRAIN, and the QR array starts a tone group
       as soon as it is written.
     - Bench run ``long_frame`` measures a 1,000-tone-group frame, and ``make check-frame-time``
       holds it under 180 us (DR-20).
   * - DR-03
     - serious
     - The solve's per-column shifts would have to wait a whole buffer for the scaler, with no
       storage for them, or the scaler's powers are wrong by four to the shift.
     - The scaler works one tone group behind the QR array in the same buffer and first sets
       every column to the same power, so no shift outlives its tone group.
     - Bench runs ``workload``, ``absent`` and ``power`` check every beat against the model,
       with a wide spread of column norms, and the QR unit bench does the same.
   * - DR-04
     - serious
     - In-place 16-bit Gram-Schmidt overflows: two full-scale columns (15 ones and a minus one,
       then 16 ones, at 24,000) leave a residual of 45,000 in row 15, which wraps.
     - The ingest scales each column by a power of two so that its 2-norm is below 1.0, and
       every width of the datapath is derived so that nothing wraps.
     - Bench run ``absent`` with correlated full-scale channels, both cases included, the QR
       unit bench, and the model's check against floating point (``tests/unit/qr/run.sh``).
   * - DR-05
     - serious
     - One configuration snapshot per frame start reached the previous frame's tone groups
       still in the QR array and the scaler, and a commit could land between two limit writes.
     - Each buffer keeps its frame's configuration record, copied at the frame start from a set
       that software commits with one write.
     - Bench runs ``frames`` (back-to-back frames with different limits, masks and user maps,
       one-tone-group frames included, a commit in the cycle of a frame start) and
       ``reset_commit``.
   * - DR-06
     - serious
     - With ``phy_ready`` only into a flip-flop, a beat is sent twice or lost after a stall ends,
       and every later matrix is shifted.
     - ``phy_ready`` selects the next value of the port flip-flops, refilled from a holding
       register. The port flip-flops are outside the output's root clock gate.
     - Bench run ``backpressure`` (``phy_ready`` toggling every cycle and at random), the
       top-level smoke test's four ready patterns, and the placed timing of the ``phy_ready``
       path in the run records.
   * - DR-07
     - serious
     - LANES of 5 to 7, 9 or 10 either misses 2,048/LANES or spreads lanes across slices.
     - Only LANES of 8 and 4 elaborate.
     - An elaboration run with LANES of 6 in the QR and scaler unit benches, which fails as it
       must, and the counts in *First synthesis of the full RTL* and *Sizing run at four lanes*.
   * - DR-08
     - serious
     - A synchronous reset cannot reach flip-flops behind a closed root clock gate, so control
       state stays unknown after reset.
     - Every root gate is open while its domain is in reset, and the minimum reset length
       counts the gate's opening.
     - ``make check-four-state`` on the RTL and the synthesized netlist, sign-off's gate-level
       runs from random starts, and bench runs ``reset_core``, ``reset_axi`` and ``reset_both``.
   * - DR-09
     - serious
     - "Ports low while the reset is low" cannot be built with a registered reset, and a core
       reset in mid-tone-group shifted every later matrix.
     - The interface document gives, for each reset, the edge at which each port stops and the
       first at which it resumes. Both streams carry tone-group and frame markers, and the
       ingest drops beats until the next frame start.
     - Bench runs ``reset_core``, ``reset_axi``, ``reset_both`` and ``reset_commit``: each reset
       alone and both together, in mid-traffic, at the minimum length, from a random start, in
       each cycle of the commit transfer between the clocks, and an access in the first cycle
       after each reset ends.
   * - DR-10
     - minor
     - The growth from synthesized to placed cells left out the SRAM hold buffers and the
       register-keep policy.
     - About 30% growth is planned, and the SRAM clock pins hang on the register tree.
     - *Jasper-JTP floorplan, power grid and clock tree* and the run table give the cell counts
       from synthesis to the ECO.
   * - DR-11
     - minor
     - The pass count had no bounds.
     - ``PASSES`` stores 1 to 4 and clamps other writes.
     - Bench run ``registers``.
   * - DR-12
     - minor
     - Clock gates inferred by synthesis usually have their test enable tied low, so chains
       lose shift edges.
     - The test enable of every clock gate is ``scan_en``.
     - ``make check-scan`` through every chain, and ``make check-floorplan``, which counts
       gates whose test enable is not ``scan_en``.
   * - DR-13
     - minor
     - Rounding to nearest can put an access point one LSB over its limit.
     - Gains and weights round toward zero, and the last pass's guarantee is on the stored
       weights.
     - Every bench run checks every access point's power on the output weights, and run
       ``power`` holds the DR-13 case.
   * - DR-14
     - minor
     - With every access point serving every user, the smallest-ratio rule is the same for all
       users, and passes 2 to 4 change nothing.
     - The rule looks only at the access points that carry a set share of each user's power.
     - Bench run ``power``, whose vector generator stops if the gains are the same for every
       user, and the scaler unit bench.
   * - DR-15
     - minor
     - A pin channel of 10 um between macros holds rows under 14 um, which get no taps.
     - Every channel is at least 14 um wide or blocked for placement.
     - The early sign-off tap check on the placed design, and ``make check-floorplan``. The
       channels are 8.1 um and hold no rows.
   * - DR-16
     - serious
     - The solve forms ``w_k`` from the stored ``w_j``. With ``r_66 = r_67 = 1/2`` and
       ``r_77 = 1/64``, ``w_7 = 64 q_7`` stored without its shift would give ``w_6 = 2 q_6 - q_7``,
       and user 7 would receive ``1 - 1/64`` of stream 6.
     - None needed. Each weight column is stored with its column exponent, which lasts until the
       tone group's solve ends, and every term is aligned to it (*Jasper-JTP datapath*, section
       *Solve*).
     - Handled. The model check holds four weak-column channels to the interference, direction
       and column-norm limits, the QR unit bench matches the model on them at 8 and 4 lanes, and
       bench run ``absent`` sends the case above.
   * - DR-17
     - serious
     - With no end-of-frame marker, a frame's partial last buffer would wait for a next frame, or a
       CSI stall would close a buffer early.
     - None needed. ``csi_tuser[1]`` marks the last tone group of a frame, and a buffer closes
       after 32 tone groups or at its frame's end, never on a stall.
     - Handled. Bench run ``long_frames`` sends 40 tone groups and then nothing, and stalls the
       CSI stream for 3,200 cycles inside an open buffer, during which no PHY beat may leave.
   * - DR-18
     - serious
     - A commit during a frame of several buffers would give the rest of that frame the next
       frame's settings.
     - None needed. A frame takes a copy of the committed set at its first beat, and each further
       buffer of the frame copies it from the one before.
     - Handled. Bench run ``long_frames`` commits a new set during the first buffer of a
       40-tone-group frame, and both buffers must match the old set.
   * - DR-19
     - serious
     - A commit written while ``rst_n`` alone is low would be answered and then lost.
     - The interface now states the outcome. The register file is not in reset and takes the
       write, and the request waits for the core reset to end, so the copy is made after it.
     - Handled. Bench run ``reset_commit`` writes ``COMMIT`` on the first, middle and last low
       edges of core resets of 4, 7 and 12 edges, and the next frame must use the new set.
   * - DR-20
     - serious
     - A rate measured from the first PHY tone group hides a slow QR array, and no limit holds the
       frame time.
     - The rate is measured between the first PHY tone groups of the second and the fourth of
       five full buffers, and rounded up. Bench run ``long_frame`` measured 259,447 cycles
       (180.2 us) for 1,000 tone groups, because the scaler fell behind the QR array, so the solve
       now gives a slot up to a refused scaler request.
     - Failed and fixed. Bench run ``long_frame`` fails at 180 us and measures 241,225 cycles
       (167.5 us), and ``make check-frame-time`` holds it. Bench run ``workload`` fails above
       2,048/``LANES`` cycles a tone group. It measures 240, and 266 with the slot rule turned off.
   * - DR-21
     - serious
     - Release 1.1 forms the coefficient's sums ``c + d`` and ``d - c`` before the central
       register. For a window slot that register takes the coefficient straight from the
       pipeline's shift and saturation, and that path (``u_qr.coeff_shift`` to
       ``u_qr.lane_coeff_im``) has 48.6 ps of slack. A 20-bit adder alone takes about 170 ps at
       SS in trial synthesis, so the path misses by about 120 ps. The plan's trial lane drives
       the sums from ports at 80 ps and cannot show it.
     - Each lane forms both sums on the way from the central register into its input register,
       where the broadcast has 199.7 ps of slack (``coeff_re_0`` of lane 7). The 16 adders,
       at 179 cells a lane by trial synthesis, take the change's saving from 5,300 to about
       3,900 cells (*Jasper-JTP specification*, section *Size*, subsection *Release 1.1*, row of
       the update product).
     - ``scripts/lane_path_margin.tcl`` in the layout tool. With 170 ps added it fails on this
       group at -121.4 ps, and with nothing added it passes. On a release 1.1 database it is run
       with nothing added.
   * - DR-22
     - serious
     - The element's sum ``a + b`` of the three-product update is formed in the lane input
       cycle. For the solve's own and earlier terms the element is the read word, and the path
       from the compute port's buffer select through the read mux to
       ``u_qr.g_lane[7].u_lane.element_im_0`` has 97.1 ps of slack. A 17-bit adder takes about
       170 ps, so the condition under which the plan gives the change no cost fails by about
       73 ps, and the plan gives no cost for the other case.
     - Every operation passes an element stage that registers the read word at ``t + 4``, and
       the sum is formed from lane registers in the next cycle. The central register is loaded
       a cycle later, so the window loop stays at 30 cycles. ``WRITE_LATENCY`` stays 11, because
       the updated element already waited three cycles for the write word, and the solve's
       spacing rules do not change. The schedule model keeps 240 cycles (241.3 at mixed varied
       passes), and the three-product update keeps its 3,900 cells (*Jasper-JTP
       specification*, subsection *Release 1.1*, part *Element stage*).
     - ``scripts/lane_path_margin.tcl``, as for DR-21. It fails on this group at -72.9 ps with
       170 ps added.
   * - DR-23
     - serious
     - The change of the solve scalars drives the term and alignment shifts of all eight lanes
       at stage 2 from one central register. These selects start the lane's latest stage-3
       paths. ``align_2`` reaches ``addend_re_3`` of lane 1 with 85.1 ps of slack and ``shift_2``
       reaches ``term_re_3`` of lane 2 with 94.0 ps, through a buffer tree of about 45 loads a
       branch inside the lane. The lanes are placed from x = 37 um to x = 339 um, and the
       existing broadcast from the central ``lane_shift`` register to ``shift_0`` of lane 7 takes
       288 ps as built. The plan gives the change no cost.
     - Each lane keeps a stage-2 register of both shifts, loaded from the central pipe at
       stage 1. The change saves stages 0 and 1, 168 flip-flops or about 220 cells for 330
       (*Jasper-JTP specification*, subsection *Release 1.1*, row of the solve scalars).
     - ``scripts/lane_path_margin.tcl`` with the 288 ps of the existing broadcast added fails
       at -194.0 and -202.9 ps on these groups, and passes with nothing added.
   * - DR-24
     - minor
     - At ``LANES`` = 4 a scale lane takes four elements of each half, one a cycle. When half 1
       arrives in cycle ``t + 4`` the lanes have taken one element each from half 0, so 192
       bits of half 0 are still needed. A shared read word of 384 flip-flops then has room for
       only 192 of the 256 bits of half 1, and loses two elements of every word at four lanes.
     - The shared read word holds ``256 + 256 (E - 1) / E`` bits for ``E`` elements a lane and
       half, 384 at eight lanes and 448 at four (*Jasper-JTP specification*, subsection
       *Release 1.1*, row of the scaler's power sums, gains and word registers).
     - None yet. The scaler unit bench runs at ``LANES`` = 8 and 4 and will cover it once the
       change is in the RTL.
   * - DR-25
     - minor
     - The change table of release 1.1 leaves out two units of the table of what carries the
       cells. The lanes' element state, sums, normalization and write word (17,864 cells) have no
       row, and the window program, which the half-rate dot gives new slot times and dot phases,
       is counted with the block-exponent solve (3,940 cells) in a row that says no change.
     - Both units have a row of their own in the change table of *Jasper-JTP specification*,
       subsection *Release 1.1*, with the cells that the half-rate dot and the element stage
       add or move (about 30 and 100 cells more) and no cost in cycles.
     - None, a change of the document.
   * - DR-26
     - minor
     - The plan keeps every lane stage because "one more stage on the window path lengthens
       every window by a cycle, which costs 8 cycles a precoder". A window starts on a slot
       start, and slots start every other cycle, so a 31-cycle loop becomes 32 and the program
       256 cycles. The plan's schedule model with the half-rate dot and 32-cycle windows gives
       256 cycles at fixed passes, 256.2 at four varied passes and 257.4 at mixed passes, over
       the 256 of the requirements (*Design*).
     - The plan states the cost of a stage by where it lies (*Jasper-JTP specification*,
       subsection *Release 1.1*). On the window loop it costs 16 cycles a precoder and the
       model's rate exceeds 256, so release 1.1 adds none there. In front of the lane input it
       costs no cycle (DR-22). The plan's schedule table, which ``scripts/schedule_model.py``
       prints, holds the 32-cycle case.
     - ``scripts/schedule_model.py``, whose table has the 32-cycle case (256.2 cycles at four
       varied passes, 257.4 at mixed passes).
