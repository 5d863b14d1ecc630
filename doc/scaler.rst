Jasper-JTP power scaler
=======================

The power scaler takes a solved tone group in its COMPUTE buffer, the weights ``W`` of 16 rows by
8 columns, and multiplies every column ``j`` by a gain ``g_j`` so that each access point stays
within its power limit. It writes ``W diag(g)`` back in place. Scaling whole columns keeps
``H W`` diagonal, so the nulls of the zero-forcing solution stay intact. The scaler is
``jtp_scaler`` with ``LANES/2`` instances of ``jtp_scale_lane``, and the model in
``model/jtp_scaler.py`` defines every bit of its result.

Access point ``a`` owns rows ``4a`` to ``4a + 3``, and its limit is ``L_a = 16 LIMIT_a`` in LSB
squared of the stored weights (*Jasper-JTP interface*, sections *Registers* and *PHY stream*).
After the scaler, for every access point ``a``,

.. math::

   \sum_{r=4a}^{4a+3} \sum_{j=0}^{7} |w'_{rj}|^2 \le L_a

holds exactly on the stored 16-bit parts ``w'``.

Function
--------

The QR array hands over each nonzero column with its largest part magnitude in ``[2^14, 2^15)``.
Inactive and singular columns are zero. A job names the buffer, the tone group, the four limits
and the pass count ``n`` (1 to 4). The scaler then works in four steps.

1. First read. It reads the tone group once and forms, for every access point ``a`` and column
   ``j``, the exact partial power ``c_aj`` (the sum of ``re^2 + im^2`` over the access point's four
   rows) and the column power ``p_j = sum_a c_aj``. Access point ``a`` carries a share of column
   ``j`` when ``c_aj > 0`` and ``8 c_aj >= p_j``.
2. Starting gain. Every column is brought to the same power, ``2^28`` LSB squared or just below,
   with ``G_j = min(65535, floor(rsqrt(p_j) 2^30))``. A zero column gets ``G_j = 0``.
3. Passes. Each pass forms the power sum of every access point at the present gains, ``P_a``,
   and the factor ``f_a``, a lower bound of ``sqrt(L_a / P_a)``. Each gain is multiplied by the
   smallest ``f_a`` over a set of access points: those that carry a share of the column in every
   pass but the last, and every access point with ``c_aj > 0`` in the last pass. A column without
   such an access point keeps its gain.
4. Sweep. The scaler reads every column again and writes ``w' = w G_j / 2^16``, truncated toward
   zero, back to the same address.

The share rule lets the passes differ between users. A user whose power lies on lightly loaded
access points is raised while a user of a loaded access point is held, and the next pass sees the
new loads. With the same set for every user, all gains would move together and the passes after
the first would change nothing. The last pass alone decides whether every limit holds, so one
pass is enough for the guarantee, and more passes only use the limits better.

Gains are 16-bit unsigned fractions, ``g_j = G_j / 2^16``, so no gain reaches 1.0 and no stored
part can grow. A gain that would exceed ``65535`` saturates there.

Arithmetic
----------

Every shift below is a floor shift unless it is called a ceiling. Two compact number forms are
used.

Float up
   ``up(v) = (m, e)`` with ``m = v, e = 0`` for ``v < 2^16``, and otherwise
   ``e = bitlength(v) - 16`` and ``m = ceil(v / 2^e)``. It never lies below ``v``, and
   ``m <= 2^16``.

Normalize down
   ``down(v) = (m, e)`` with ``e = bitlength(v) - 18`` and ``m = floor(v 2^-e)``, so that bit 17
   of ``m`` is set. It never lies above ``v``. ``down(0) = (0, 0)``.

The reciprocal square root ``rsqrt(N)``, defined in *Jasper-JTP datapath*, returns ``mant`` and
``shift`` with ``mant 2^-(17 + shift) <= 1 / sqrt(N)``.

Square root of a limit
   Once per job, with ``x = 2 LIMIT_a``, ``t = max(0, bitlength(x) - 18)`` and ``x_h = x >> t``:
   ``(mant, s) = rsqrt(x_h << t)``, ``(lm_a, u) = down(x_h mant)`` and ``le_a = t - 17 - s + u``.
   Then ``lm_a 2^le_a <= sqrt(x)``. A limit of zero gives ``lm_a = 0``.

Starting gain
   ``(mant, s) = rsqrt(p_j)`` and ``G_j = min(65535, floor(mant 2^(13 - s)))``.

Power sum
   ``se_j = max(0, 2 bitlength(G_j) - 16)``, ``sm_j = ceil(G_j^2 / 2^se_j)`` and
   ``(cm_aj, ce_aj) = up(c_aj)``. The exponent of a square comes from the gain alone, so that the
   lane's shifter can form ``sm_j`` without a search for the leading one. Each term is
   ``ceil(sm_j cm_aj 2^(se_j + ce_aj - 29))``, and ``P_a`` is the sum of the eight terms, in units
   of ``2^-3`` LSB squared.

Factor
   ``(mant, s) = rsqrt(P_a)``, ``(fm_a, v) = down(lm_a mant)`` and
   ``fe_a = le_a + 3 - 17 - s + v``. The factor is ``fm_a 2^fe_a``, and ``fm_a = 0`` when the limit
   or ``P_a`` is zero.

Gain update
   ``G_j' = min over the set of a of min(65535, floor(G_j fm_a 2^fe_a))``. Because the step is
   monotonic in ``f``, this equals the step applied to the smallest factor, which is what the RTL
   does.

Sweep
   ``w' = trunc(w G_j / 2^16)`` for the real and the imaginary part, rounded toward zero.

Why every limit holds
~~~~~~~~~~~~~~~~~~~~~

Every rounding in the chain goes the safe way. The compact forms of ``G_j^2`` and ``c_aj`` and the
ceiling of each term make ``P_a / 8`` at least the true power ``sum_j (G_j / 2^16)^2 c_aj``. The
square root of the limit, the reciprocal square root and the factor all round down, so
``f_a^2 P_a / 8 <= L_a``. The last pass gives ``G_j' <= G_j f_a`` for every ``a`` with
``c_aj > 0``, so the power at the new gains is at most ``f_a^2 P_a / 8``. Truncating a part toward
zero never raises its magnitude, so each stored element has at most ``(G_j' / 2^16)^2 |w|^2``.

Rounding to nearest would break this, because each part may then gain up to half an LSB. In
the rounding case of the unit testbench, access point 0 has a limit of 40,416 (``LIMIT0`` 2,526).
The truncated parts give it 39,787, and the same gains rounded to nearest would give 40,509.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - Element power ``re^2 + im^2``
     - at most ``2^31``
     - 32 unsigned
   * - ``c_aj``, four elements
     - at most ``2^33``
     - 34 unsigned
   * - ``p_j``, sixteen elements
     - at most ``2^35``
     - 36 unsigned
   * - ``G_j``
     - 0 to 65,535
     - 16 unsigned
   * - ``sm``, ``cm``
     - at most ``2^16``
     - 17 unsigned
   * - ``se``, ``ce``
     - 0 to 16, 0 to 18
     - 5 unsigned
   * - Term exponent ``se + ce - 29``
     - -29 to 5
     - 7 signed
   * - Term
     - below ``2^37``
     - 37 unsigned
   * - ``P_a``
     - below ``2^39 + 2^25``
     - 40 unsigned
   * - ``x_h``, ``t``
     - below ``2^18``, 0 to 15
     - 18, 4 unsigned
   * - ``lm_a``, ``le_a``
     - ``[2^17, 2^18)``, -17 to -1
     - 18 unsigned, 6 signed
   * - ``fm_a``, ``fe_a``
     - ``[2^17, 2^18)``, -34 to 2
     - 18 unsigned, 7 signed
   * - ``G_j fm_a``
     - below ``2^34``
     - 34 unsigned

``P_a`` cannot overflow its 40-bit accumulator. A gain below 1.0 keeps each term at most
``(1 + 2^-15)^2 2^36``, and eight terms stay below ``2^39 + 2^25``. The accumulator therefore
neither wraps nor saturates. The two saturations in the unit are both at a gain of 65,535, in the
starting gain and in the gain update. The largest stored part is then
``32,768 * 65,535 / 2^16``, which truncates to 32,767.

Datapath
--------

Each scale lane holds two multipliers of 18 by 19 signed bits, which every step of the unit
shares. A lane registers its operands, forms two partial products in the next cycle and their sum
in the cycle after. The partial products take the low 9 bits of the second operand unsigned and
its high 10 bits signed, so each has five radix-4 digits. In a third cycle the lane shifts each
product by a signed exponent and rounds it down, up or toward zero as the step requires. One
arithmetic shifter serves every step, because rounding a negative product up is rounding it
toward zero. An operand issued in cycle ``c`` gives its product in cycle ``c + 3`` and the rounded
form in cycle ``c + 4``.

.. list-table::
   :header-rows: 1

   * - Step
     - Operands of multiplier 0 and 1
     - Result
   * - First read
     - ``re`` by ``re``, ``im`` by ``im``
     - ``re^2`` and ``im^2``, exact
   * - Squares
     - ``G_j`` by ``G_j``
     - ``sm_j``, ceiling shift
   * - Power sum
     - ``sm_j`` by ``cm_aj``
     - term, ceiling shift
   * - Gain update
     - ``G_j`` by ``fm``
     - ``G_j'`` before saturation, floor shift
   * - Sweep
     - ``re`` by ``G_j``, ``im`` by ``G_j``
     - scaled part, shift by -16 toward zero

A 256-bit word holds eight elements, and lane ``k`` takes elements ``kE`` to ``kE + E - 1`` with
``E = 16 / LANES`` (two at eight lanes, four at four), one in each cycle. The lane that handles a
64-bit slice of the word sits beside that slice's macros.

The ``LANES`` multipliers serve one access point at a time, from access point 0 to 3, with
``LANES`` of its eight terms in a cycle. The 32 terms of a pass take ``32 / LANES`` cycles, and the
sum of access point ``a`` is complete ``a`` cycles after the first at eight lanes. The 40-bit sum
of an access point adds the lane output registers of its terms to its own value in one cycle. At
eight lanes it takes all eight terms at once and starts from zero, and at four lanes it adds four
terms in each of two cycles. Every operand of the sum is a register, which is what lets it close
at 694 ps.

A ratio multiplier of 18 by 18 bits (``jtp_scaler_ratio``) forms ``x_h mant`` for the limits and
``lm_a mant`` for the factors in two cycles. It takes the mantissa from ``jtp_rsqrt`` into three
partial products of 18 by 6 bits, because the mantissa arrives late in its cycle, and the other
operand (``x_h`` or ``lm_a``) is loaded into a register before its result arrives. In the next
cycle the scaler normalizes the product and updates the running minimum of every column whose set
contains the access point. A factor's product is zero or lies in ``[2^33, 2^35)``, so its
normalization is a choice between two positions. In the cycle of the last factor of a pass, the
gain multiply of the first ``LANES`` columns takes the minimum with that factor already merged in.

Schedule
--------

The counts below are for a port and a reciprocal square-root unit that grant at once, as the unit
testbench measures them. Each wait for either adds its length.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``LANES`` = 8
     - Cycles at ``LANES`` = 4
   * - Job accepted to the partial powers of the last column
     - 41
     - 73
   * - Last column to its starting gain, then the first pass starts
     - 14
     - 14
   * - Squares and power sum of one pass
     - 12
     - 16
   * - Last power sum to the new gains of the first ``LANES`` columns
     - 18
     - 18
   * - Sweep, from those gains of the last pass to ``done_valid``
     - 39
     - 71
   * - Whole job with ``n`` passes
     - 94 + 30 ``n``
     - 158 + 34 ``n``
   * - Whole job at four passes
     - 214
     - 294

The last power sum reaches the new gains in 18 cycles, within the bound of 24. The scaler
requests the reciprocal square root of each ``P_a`` in the cycle in which its sum is complete, one
a cycle, so the requests for ``P_0`` to ``P_2`` overlap the last terms. The last result returns 12
cycles after its grant. The ratio multiplier takes two cycles, the gain multiply starts in the
cycle of the last factor, and its shift and the write of the new gains take four more. At four
lanes the gain multiply of columns 4 to 7 follows a cycle later. The squares of the next pass start
in the cycle in which the new gains are written and take them straight from the lanes, and the
terms take their squares from the lanes in the same way. The sweep starts while the last gains are
being written, because its first lane operand comes four cycles after its first slot, when the
gains are in their registers.

The scaler accepts the next job in the cycle after the last slot of a sweep is granted, 12 cycles
before that job's ``done_valid``, so jobs that wait for the scaler follow each other at the whole
job's count less 12 cycles.

Buffer access
~~~~~~~~~~~~~

The scaler requests the compute port on ``slot_start`` cycles only, holding ``cp_req`` until it is
granted, and at most one slot every four cycles. A slot granted in cycle ``t`` returns half 0 in
``t + 3`` and half 1 in ``t + 4``. The lanes take element ``(h, i)`` of the slot in cycle
``t + 4 + hE + i``.

During the first read the scaler asks for at most one read slot every ``2E`` cycles. During the
sweep at eight lanes every slot reads and writes the same column. The last scaled element of
half 1 is written into its output register at the end of cycle ``t + 11``, and the port takes
half 0 in ``t + 11`` and half 1 in ``t + 12``. At four lanes a column takes eight lane cycles,
which is too late for its own slot, so the sweep asks for a read slot and, four or more cycles
later, a write slot of the same column, whose read words it drops. In both cases the next read
slot follows at least four cycles after a write slot, so its results reach the output register
only after the port has taken the previous words.

``done_valid`` rises one cycle after the port takes the last half-1 word of the tone group. A
next job's first read slot comes at least four cycles after the last sweep slot, so its elements
enter the lanes after the last scaled ones, and its words never reach the output register.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The scaler is the second client of ``jtp_rsqrt``. It holds ``rs_valid`` and ``rs_operand`` until
``rs_grant``, and takes each result when ``rs_result_valid`` is high. Results return in the order
of their grants, so a counter names each one. A job makes 4 requests for the limits, 8 for the
starting gains and 4 in every pass, so 28 at four passes. The limit requests go out first, and the
starting gain of column ``j`` is requested as soon as ``p_j`` is known.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, of the control state
   * - ``slot_start``
     - in
     - 1
     - High in every cycle that starts a compute port slot
   * - ``job_valid``, ``job_accept``
     - in, out
     - 1
     - Job handshake. ``job_accept`` is high while the scaler has no job, which includes the
       last 12 cycles of a job, after its last sweep slot
   * - ``job_buffer``
     - in
     - 2
     - Buffer of the tone group
   * - ``job_tg``
     - in
     - 5
     - Tone group within the buffer
   * - ``job_limit``
     - in
     - 128
     - ``LIMIT3`` to ``LIMIT0``, ``LIMIT0`` in bits 31 to 0
   * - ``job_passes``
     - in
     - 3
     - Pass count. 0 is taken as 1 and values above 4 as 4
   * - ``done_valid``
     - out
     - 1
     - One-cycle pulse, the tone group is scaled
   * - ``done_buffer``, ``done_tg``
     - out
     - 2, 5
     - Buffer and tone group of the job, valid with ``done_valid``
   * - ``cp_req``, ``cp_grant``
     - out, in
     - 1
     - Compute port request, high only in ``slot_start`` cycles, and its grant in the same cycle
   * - ``cp_buffer``, ``cp_addr``, ``cp_write``
     - out
     - 2, 8, 1
     - Buffer, address ``8 tg + column``, and whether the slot writes back
   * - ``cp_rdata``
     - in
     - 256
     - Read words of a granted slot, half 0 in ``t + 3`` and half 1 in ``t + 4``
   * - ``cp_wdata``
     - out
     - 256
     - Write words, half 0 in ``t + 11`` and half 1 in ``t + 12``
   * - ``rs_valid``, ``rs_operand``
     - out
     - 1, 40
     - Request to the scaler port of ``jtp_rsqrt``, held until granted
   * - ``rs_grant``
     - in
     - 1
     - The request is taken in this cycle
   * - ``rs_result_valid``
     - in
     - 1
     - A result for the scaler is present (``result_valid`` and ``result_scaler``)
   * - ``rs_mant``, ``rs_shift``
     - in
     - 18, 5
     - The result
   * - ``busy``
     - out
     - 1
     - A job is in progress, a write-back is pending or ``done_valid`` is high, for the root
       clock gate

The sequencer must keep the job fields stable while ``job_valid`` is high. The scaler takes the
job on the edge at which ``job_valid`` and ``job_accept`` are both high, and it reads nothing of the
job ports after that edge. The scaler takes ``cp_rdata`` in cycles ``t + 3`` and ``t + 4``
(``READ_LATENCY`` after the grant, from ``jtp_pkg``) of its own slots and ignores it otherwise, so
the port needs no valid for it. The root clock gate of the scaler must be open while ``busy`` or
``job_valid`` is high, so that the accept edge and the last ``done_valid`` edge are clocked.

Reset
~~~~~

``rst_n`` clears the control state: the job, the step and slot counters, the request and its pending
results, the pending write-backs, and ``done_valid``. Data registers (the partial powers, gains,
factors and the input and output words) are not reset, because nothing reads them before a job has
written them. A job cut by the reset is lost, reports no ``done_valid``, and may leave its tone
group partly written. ``jtp_rsqrt`` is reset with the scaler, so no result of a request made before
the reset arrives after it. ``job_accept`` is low while ``rst_n`` is low, and the scaler accepts a
job on the first rising edge at which ``rst_n`` is high.

Rate beside the QR array
------------------------

A four-pass tone group does not fit the QR array's rate of 240 cycles if the QR array takes every
slot it wants. The unit testbench replays the QR array's program at eight lanes (*Jasper-JTP
datapath*, section *Schedule*), with the windows and the solve that takes the slots they leave,
and with the solve never giving a slot up. It measures the figures below for four passes,
against 214 cycles without waits.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - Each job offered just after the QR array reports its solve, longest job
     - 254
   * - Each job offered at a random cycle of the program, longest job
     - 310
   * - Jobs offered every 240 cycles, mean interval between ``done_valid`` pulses
     - 268

The lanes take a column every four cycles, so the first read and the sweep can each use at most
one slot in two. The program leaves 47 of its 120 slots free, but in runs of three or four after
each window and one run of about fifteen at its end. A job that starts after the solve reads five
columns in that last run and then waits about 20 cycles behind the next window 0, and its sweep
falls into the middle of the next program, where it gets about two slots in 30 cycles. In the
top-level bench's frame of 1,000 tone groups the buffers drained at 263 to 266 cycles a tone
group for that reason, and the frame took 180.2 us.

The solve therefore gives up a slot to a scaler request that the previous slot start refused
(``cp_yield`` of the QR array). The scaler then waits only behind the windows, and the same frame
takes 241,225 cycles (167.5 us) at 240 cycles a tone group on the RTL of commit fde44b4. The unit
testbench's replay does not model the yield, so its figures above stand for the QR array alone
taking the port.

Size
----

Trial synthesis of ``jtp_scaler`` alone, with the project's synthesis script and every port at
80 ps, gives the counts below. Both meet the 694 ps clock by the script's estimate of the layout,
by 6 ps at eight lanes and 1 ps at four, with a lane's multiplier or shifter as the latest path.
SLVT cells are 25% of the unit at eight lanes, close to the design's limit of 28%. These are
estimates, not results of the flow.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2)
   * - 8
     - 27,325
     - 4,889
     - 3,537
   * - 4
     - 19,724
     - 4,113
     - 2,660
