Jasper-JTP project checks
=========================

Sign-off measures most targets of the block. Six scripts cover the rest, and ``make checks``
runs them all. Each prints its progress and a last line with PASS or FAIL, and exits non-zero on
a failure. A missing input is a failure, never a skip. The targets are in
``scripts/checks.mk``, and each one takes its input from a make variable, so you can point it at
any stage of the flow.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input (make variable, default)
     - Fails when
   * - ``check-scan``
     - ``scripts/scan_shift.py``
     - ``CHECK_NETLIST``, ``build/pd/final.v``
     - a chain is open, crossed, misordered or holds flip-flops of the other clock
   * - ``check-four-state``
     - ``scripts/four_state.sh``, ``scripts/four_state.sv``
     - the RTL of ``design.json``, and ``CHECK_SYNTH_NETLIST``, ``build/synth/jtp_top.v``
     - a control output is unknown after the reset sequence
   * - ``check-frame-time``
     - ``scripts/frame_time.py``
     - the log of the bench's ``long_frame`` run, which ``make check-long-frame`` builds and runs
     - the 1,000-tone-group frame takes 180 us or more
   * - ``check-clocks``
     - ``scripts/clock_report.tcl``
     - ``CHECK_DB``, ``build/pd/final.odb``
     - a clock's insertion delay or skew, or the offset of ``aclk`` from ``clk``, exceeds its limit
       at SS, TT or FF
   * - ``check-cells``
     - ``scripts/cell_count.tcl``
     - ``CHECK_DB``, ``build/pd/final.odb``
     - the placed cells lie outside 75,600 to 92,400, or a cell is not placed
   * - ``check-slvt-layout``
     - ``scripts/check_slvt.py``
     - ``build/pd/final.def``
     - SLVT cells are more than 28% of the instances, fill, decap and tap cells left out

The same SLVT script also runs after synthesis and at the end of ``make finish``, and fails
those steps over 28%. CI runs the flow through the ECO stage, so its scan check reads the final
netlist too. ``make test-checks`` runs every check on cases that must pass and on planted
faults that must fail.

``make signoff`` runs ``make checks``, ``make check-floorplan`` and then
``make equivalence-routed``, the equivalence checker's proof of the final netlist against the RTL
from reset, with ``scan_en`` held at 0 and the scan outputs removed. The sign-off command's
register-by-register RTL check compares the same netlist from free start states (runs record
*The RTL check's random runs*). ``make test-equivalence-routed`` shows the proof failing on a
copy of the netlist with one gate swapped.

The RTL check pairs a flip-flop with the RTL register of the same name where there is one (runs
record *The RTL check's random runs*, section *Third look*). The QR tree therefore holds its
input registers as words with lane 0 in the top bits, the order in which the check reads a copy
of a whole array, and the tree's length register sits in the QR array as ``u_qr.tree_length``,
the name of the net that the check gives it. Synthesis keeps those names, so no step after
synthesis renames a flip-flop.

Array indexes
-------------

Keep every array index in the RTL inside its array in every state, reachable or not, because
the readers of the RTL differ on an index that can pass the end. The standard drops such a write
and gives an unknown value for such a read, a netlist may write or read another entry, and the
sign-off command's RTL check cuts the index to the array's bounds. Synthesis warns of every index
that can pass an end, so treat such a warning in ``build/synth/synth.log`` as a fault of the RTL.

The scaler takes the column group of its gain and square writes from the step in the result's
tag. Each write names the groups that exist and writes nothing for a step past them, which is
what the standard made of the former index ``step * MULTIPLIERS + n``. The reads take the step
modulo the group count. Synthesis read the former RTL with indexes cut to the arrays' bounds,
and a formal proof showed that no state reached from reset wrote past the end. The proof was
retired with the change, because no step value can now make the readers differ, so it would
decide nothing.

Scan shift
----------

The script traces each chain in the netlist from ``scan_in[i]`` through the ``SI`` pins and any
buffers or inverters to ``scan_out[i]``, and finds the clock port of every flip-flop. It then
simulates the netlist with zero delay from an unknown state, with ``scan_en`` at 1, in three
phases of the same length (the longest chain plus 64 cycles):

.. list-table::
   :header-rows: 1

   * - Phase
     - Clocks at 100 MHz
     - Must hold
   * - ``both``
     - ``clk`` and ``aclk``
     - every output repeats its own chain's random pattern, delayed by the traced length
   * - ``clk``
     - ``clk`` alone
     - chains 0 to 14 shift as in ``both``, and chain 15 stands still
   * - ``aclk``
     - ``aclk`` alone
     - chain 15 shifts as in ``both``, and chains 0 to 14 stand still

A chain that holds a flip-flop of the other clock shifts in the first phase but breaks when its
own clock runs alone. After the first phase, the script also reads every flip-flop and checks
that the one at place ``k`` holds the bit sent ``k`` cycles before the end, so a chain whose
order differs from the netlist's fails even when its length is right. Every scan flip-flop must
lie on a chain, and no other storage cell may be present. The run prints each chain's clock and
length.

The simulator needs models of the LVT and SLVT cells, which the kit ships only as RVT. The
include writes renamed copies, with empty tap, filler and decap cells, to
``build/checks/cells/asap7_cells.v``.

Four-state reset
----------------

The testbench starts ``jtp_top`` with every register and memory unknown, and every input at a
known value with no traffic. Both resets are low for four edges of their own clock, the minimum
that *Jasper-JTP interface*, section *Resets*, allows, and the block then idles for 200
``clk`` cycles. Each output is sampled in the middle of every cycle of its clock, from the edge
at which the interface fixes it:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from
   * - ``csi_tready``, ``phy_valid``
     - ``clk`` edge ``E + 1``, so that the ports refuse from ``E + 2``
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``
     - ``aclk`` edge ``E + 1``
   * - ``phy_first``, ``phy_last``
     - ``clk`` edge ``R + 5``
   * - ``irq``
     - ``aclk`` edge ``R + 5``

The same testbench runs on the RTL and on the synthesized netlist.

Frame time
----------

The bench's ``long_frame`` run sends one frame of 1,000 tone groups at full CSI and PHY rate and
prints the cycles from the frame's first CSI beat to its last PHY beat. The script takes that
figure from a run that printed ``BENCH PASS``, with each figure exactly once and a frame of
exactly 1,000 tone groups. The time is the cycle count divided by 1.44 GHz, and it must be under
180 us, which is 259,200 cycles. The run fails on its own at that count as well.

The frame is measured and not extended from a shorter one. A frame of two buffers hides the rate
of the later buffers, because its scaler catches up once the QR array has finished.

The sign-off bench holds the sustained rate in a shorter frame. Its ``workload`` run sends five
full buffers (160 tone groups) and prints ``cycles_per_precoder`` as the cycles between the first
PHY tone groups of the second and the fourth buffer, divided by 64 and rounded up. A buffer
leaves only when the scaler has finished it, and the last buffer is left out because its scaler
runs alone once the QR array has finished the frame. The run fails when the figure is above
2,048/``LANES``.

The slots that the solve gives up to the scaler change no PHY word, only the rate. With the rule
turned off, the workload measures 266 cycles a tone group and fails, and the ``long_frame`` run
takes 259,447 cycles (180.2 us).

Clock arrivals
--------------

The script reads the database with the SS, TT and FF cell views, reads the functional
constraints, extracts the parasitics with the reduced stack's rules, and propagates the clocks.
The SPEF goes to ``CHECK_WORK`` (``build/checks/clocks`` from make), or beside the database when
that is not set. A register's latency is taken midway between the early and the late arrival of
its rising edge, as sign-off does. Macros and clock gates are not counted as sinks. For ``clk``
and ``aclk`` at each corner, the script prints the number of sinks, their smallest, mean and
largest latency, and the skew, and then the mean of ``aclk`` less that of ``clk``.

It fails when the latest register of a clock, the skew of a clock or the offset between the two
means exceeds the limits of *Jasper-JTP floorplan, power grid and clock tree*, section *Clock
tree*, at any corner. A failure names the earliest and latest registers. Port registers are not
judged here, because sign-off holds them to the mean arrival. The script also fails when a
corner's cell views, the database, the constraints or the rules are missing. On a database
that is not routed, set ``CHECK_PARASITICS=estimate`` to use placement estimates, which the
report marks as such.

``make test-checks`` runs the clock report on the routed database with placement estimates,
where it must pass, and on these faults, where it must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Must report
   * - ``clocks_register``
     - the register behind ``phy_valid`` moved to the ``clk`` port and clocked from it
     - ``clk`` skew, from that register
   * - ``clocks_aclk_root``
     - the ``aclk`` delay stages bypassed
     - the offset of ``aclk`` from ``clk``
   * - ``clocks_late``
     - both clocks 150 ps late at their ports
     - insertion delay
   * - ``clocks_no_tt``
     - no TT cell views
     - missing input
   * - ``clocks_missing``
     - no database
     - missing input

To run one group of cases, call ``tests/checks/run.sh`` with its name (``scan``, ``four_state``,
``frame``, ``cells`` or ``clocks``) and with ``PNR`` set to the layout tool's command.

Cell count
----------

Every standard cell counts, including clock tree, repair and hold buffers. Taps, fillers,
decaps and the 24 macros do not. The count must lie within 10% of the 84,000 placed cells that
the requirements give, and every counted cell must be placed. The report splits the count into
flip-flops, clock gates, buffers and inverters, and other logic.

Flow gate
---------

CI holds two databases to ``signoff/pending`` with ``scripts/flow_gate.tcl``: the routed one
(``make flow-gate``) and the one that the ECO stage writes (``make flow-gate-eco``), each with
the router's report of its own stage. The gate fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal cell or macro, an unconnected supply, an unrouted net or a
router violation, unless the list has a row for the sign-off check that the fault belongs to
(``jtp:routing``, for example).

The gate also times the database on extracted wires with the functional constraints at SS and
FF. It takes the worst slack of each item, named as the sign-off command's slack check names it:

.. list-table::
   :header-rows: 1

   * - Item
     - Paths
   * - ``setup/func/SS``, ``setup/func/FF``
     - setup at registers, clock gates and SRAM pins
   * - ``output_setup/func/SS``, ``output_setup/func/FF``
     - setup at output ports
   * - ``hold/func/SS``, ``hold/func/FF``
     - hold at registers, clock gates and SRAM pins
   * - ``output_hold/func/SS``, ``output_hold/func/FF``
     - hold at output ports

Recovery, removal and clock gating checks get items of their own in the same way. A negative
slack passes only under a row for its own item whose reason opens with the figure in ps, such as
``jtp:slack:output_setup/func/SS  -1.3 ps ...``, and only down to 0.5 ps below that figure. A
listed setup miss therefore never covers a hold miss, another corner or a worse path. The gate
fails on a slack row without an item, with a wildcard or without its figure, and when its paths
do not reach the timer's own worst slack.

The sign-off command reads only the final database, and it fails a row under which nothing fails
there. A miss that only the routed database has, and that the ECO stage repairs, is therefore
listed under the project's own key for that stage, such as ``routed:slack:hold/func/FF  -0.5 ps
...``, in the same form. The gate on the routed database reads both kinds of row. The gate on the
ECO stage's database reads only the ``jtp:`` rows, because that database is the one that sign-off
judges.

``make test-flow-gate`` runs the gate on the routed database and must see it fail on a router
violation with nothing listed, on a slack row without an item, on a slack row without a figure,
on a hold miss of about 50 ps with every setup miss at SS listed, on the same hold miss with only
rows of another stage for it, and on a setup miss of about 100 ps against a row of -1.3 ps. It
must see it pass on the real pending list. The planted misses come from copies of the
constraints with 60 ps of hold and 121 ps of setup uncertainty.

Mutants that survive
--------------------

The mutant check of sign-off leaves nine mutants alive in the default draw. None of them changes a
weight, a register read, ``irq`` or the timing of the PHY port in any legal operation, so no
testbench run that is judged from *Jasper-JTP interface* can catch them. Eight give the same
value on every port in every cycle. The ninth (control 98) moves only ``csi_tready``, which the
interface leaves free outside the resets. Each is listed below with the reason it cannot be
seen. You can repeat a mutant's run with the ``.cmd`` file beside its log in
``mutants/runs``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no port shows it
   * - all 7
     - ``jtp_buffer.sv:139``
     - Bit 156 of buffer 0's read register falls to 0 in a cycle without a read
     - Every reader takes the read register in exactly the cycle after it is loaded (the compute
       port in ``t + 3`` and ``t + 4``, the output at its own read latency), so the held value
       is never used
   * - all 12
     - ``jtp_top.sv:221``
     - The ingest clock gate is always open
     - Every ingest register loads under its own condition (a beat taken, popped, accepted or
       pushed), follows the frame's user map, which changes only on a popped beat, or carries
       pipeline data that is used only with a valid bit that ``busy`` covers. The extra edges
       only cost power
   * - control 103
     - ``jtp_ingest.sv:598``
     - The ingest's ``busy`` is always high
     - ``busy`` drives only the ingest clock gate, with the same outcome as all 12
   * - all 18
     - ``jtp_qr.sv:139``
     - Bit 2 of the QR array's ``offset`` is cleared when a program ends
     - ``offset`` is read only while ``run`` is high, and the cycle that raises ``run`` also
       clears ``offset``
   * - all 22
     - ``jtp_ingest.sv:447``
     - ``bank_ready[1]`` is cleared when bank 1's energy sum completes
     - A bank is refilled only after ``bank_busy`` falls, which happens in the same cycle as the
       fall of ``bank_ready``, so ``bank_ready[1]`` is already 0 when its next sum completes
   * - control 99
     - ``jtp_ingest.sv:462``
     - ``bank_shift[0]`` loads in every cycle except the one in which ``bank_summed[0]`` is high
     - ``bank_energy[0]`` holds from its last term until bank 0 has been written out. The first
       write that uses the shift comes after the cycle that takes the buffer, by which time the
       mutant has loaded the same value. The close entry of that cycle carries data that is
       never written
   * - control 101
     - ``jtp_scaler.sv:405``
     - ``tag_pipe[1]`` of the scaler loses its reset
     - ``tag_pipe[1]`` loads ``issue_tag`` in every cycle, and ``issue_tag`` is zero from the
       second reset edge because the scaler's state and ``consume_active`` are reset. A core
       reset lasts at least four edges, so the register is zero when the reset ends
   * - control 109
     - ``jtp_qr.sv:314``
     - ``solve_active`` loads in every cycle, not only when a solve starts
     - It is read only when the solve ends. The bank being solved takes no new QR job until
       that cycle, so its active columns have not changed since the solve started
   * - control 98
     - ``jtp_compute_port.sv:154``
     - Half 0 of a buffer counts as busy at the write-back stage of a slot that only reads
     - The half-0 macros do an extra read whose word no unit takes, and an ingest write to that
       half waits one cycle. Only the cycles in which ``csi_tready`` is low move, and the
       weights and the PHY timing are unchanged
