# Jasper-JTP

Jasper-JTP is a coordinated joint-transmission zero-forcing precoder for the 6 GHz radio of a
Wi-Fi 8 access point. For every tone group it takes the stacked channel of four access points
with four antennas each and up to eight user streams from the CSI buffer, orthogonalizes it by
modified Gram-Schmidt in an eight-lane QR array, solves for the zero-forcing weights, scales each
user's weights so that no access point exceeds its power limit, and sends the 16 x 8 weight
matrix to the PHY's spatial mapper. It is one hardened block, `jtp` (top module `jtp_top`),
built in ASAP7 on a stack cut to M7 and clocked at 1.44 GHz.

## Releases

| Release | Commit | State | Record |
| --- | --- | --- | --- |
| 1.0.1 | 9163128 | **SIGNOFF OPEN** on size, not signed off. Its release run (`make signoff` without `--record` on a clean checkout beside the lock, with `build/` empty and an empty HOME) passed all 29 checks, lock and record among them, under a size bar of 252,000 synthesized cells. Under the requirements' 84,000 cells the bar is 126,000, and its 180,196 cells miss it (listed). It has the three port defects that main mends | runs record *Release run of release 1.0.1* |
| 1.0 | e71d40d | SIGNOFF OPEN, with the register-by-register RTL check listed as a limit of the command, as it was released; it has the same port defects | runs record *Release 1.0: sign-off of commit e71d40d* |
| 1.1 | not released | in progress: the size plan, its review and the schedule model are written, the PHY and CSI port registers have regions by their edges, and main's RTL mends three port defects | `doc/plan.rst`, section *Size*, subsection *Release 1.1* |

Main's layout, built by the flow of commit a896183, is the layout to integrate. Its RTL mends
three defects at the ports that releases 1.0 and 1.0.1 have: a frame that closely follows another
could take a commit made after its first beat, a power-up with `rst_n` released before `aresetn`
could leave the register file's power-up staging set committed, and a PHY beat taken on the
second edge of a core reset never showed in `FRAME_DONE` (runs record *Port defects and the
layout of commit 0f4db3b*). Its tree clocks the PHY port flip-flops at the mean clock arrival
that the port budgets count from (runs record *PHY port flip-flops clocked at the mean*), and
its views step mends the timing model's arcs that the model writer leaves out (runs record *Arcs
between two outputs of one cell in the timing views*). The layout went through the whole
sign-off, `make signoff SIGNOFF_ARGS="-j 3 --record"` on a clean checkout of commit 3fa8620 with
`build/` absent and an empty HOME, which rebuilt the final DEF of commit a896183's flow byte for
byte. It gave SIGNOFF OPEN: 27 checks passed, setup (+9.8 ps at SS) and hold (+4.1 ps at FF)
among them, and one is open and listed in `signoff/pending`, the size (178,351 synthesized cells
against a bar of 126,000). Of the project's steps, only the listed cell count failed; the views
step passed. Main is therefore not signed off either.

Release 1.0.1's RTL is that of commit fde44b4, and its flow is that of commit bd25f48, whose
closing run passed every check with `--record` under the same size bar of 252,000 cells (runs
record *Sign-off of commit bd25f48*). Its release run builds the same layout, whose final DEF has
the MD5 checksum dd1c4c6b7cf2bce1420866ca9eb3175b.

![Final database of main at commit a896183, which the whole sign-off of commit 3fa8620 rebuilt: cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The figures come from the whole sign-off of main at commit 3fa8620 (runs record *Arcs between
two outputs of one cell in the timing views*), which rebuilt synthesis, every layout stage and
the views from the committed files in a clean checkout, ran `signoff run signoff/jtp.toml -j 3
--record` in full and then the project's checks and the equivalence proof (`make` targets in the
last column). Its verdict is SIGNOFF OPEN, with the size listed. Its final DEF has the MD5
checksum cca63f78059f57c99b2ffe85d2edd719, that of the whole sign-off of commit a896183 (runs
record *PHY port flip-flops clocked at the mean*), and every figure below and in
`runs/signoff.csv` came out the same in both runs.

In the Specification column, *requirements* is the customer's statement of work (*Jasper-JTP
requirements*) and *specification* is the project's plan (*Jasper-JTP specification*,
`doc/plan.rst`); each figure names the paragraph or section that sets it.

| Target | Specification | Measured (whole sign-off of commit 3fa8620) | Source |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 0.63 V, 100 C; 21 ps setup uncertainty (requirements, *Targets*: Clocks, Uncertainty) | setup WNS +9.8 ps at SS (`phy_ready` to `u_output.sent_valid`), +66.0 ps at TT, +98.3 ps at FF; the flow read +6.1 ps after the ECO | sign-off slack; flow |
| Hold | 8 ps hold uncertainty (requirements, *Targets*: Uncertainty), at the slow and fast corners (requirements, *Verification and sign-off*) | +4.1 ps at FF (`u_buffer_1.u_sram_h0_m0.macro_data[58]` into its SRAM's `wd_in[58]`), +10.2 ps at TT, +18.3 ps at SS; the flow read +5.3 ps | sign-off slack; flow |
| Register clock `aclk` | 720 MHz, divided synchronously from `clk` (requirements, *Targets*: Clocks; specification, *Clocks and resets*) | met; every path between the two clocks timed; `aclk`'s mean 3.6 ps after `clk`'s at SS, 6.5 ps before at TT and 15.6 ps before at FF (sign-off's clocks figures); the project's clock check reads +7.7, -2.9 and -12.2 ps against limits of 34.6, 19.8 and 14.8 ps | sign-off slack and clocks; `make check-clocks` |
| Scan shift mode | 100 MHz (requirements, *Targets*: Modes; specification, *Modes*) | setup +4.48 ns at SS, hold +4.1 ps at FF | sign-off slack |
| Throughput | one precoder per 2,048/lanes cycles, 256 at eight lanes (requirements, *Design*; specification, *Rates*) | 240, sustained over five buffers of the workload (fails above 256) | sign-off bench |
| 1,000-tone-group frame | under 180 us (requirements, *Design*; specification, *Rates*) | 167.52 us (241,225 cycles for 1,000 tone groups, 240 a tone group in the `long_frame` run) | `make check-frame-time` |
| Size | about 84,000 standard-cell instances and 24 SRAM macros as placed (requirements, *Scope*; specification, *Size*); the sign-off command's size check allows 1.5 times that, 126,000 synthesized cells | 178,351 synthesized (178,150 by the size check's count, buffers and ties aside) against 126,000, 201,816 placed after the ECO (fill, tap and decap left out), 24 macros: **fails, listed** | sign-off size; `make check-cells` |
| SLVT share | at most 28% of instances (requirements, *Targets*: Vt mix) | 25.6% after synthesis, 27.0% on the final layout | flow; `make check-slvt-layout` |
| Outline | a 1.6:1 rectangle at 58% starting utilization, fixed at RTL freeze (requirements, *Targets*: Outline) | 344.034 x 216.000 um (1.593:1, 74,311.3 um2), taken 57.88% at the floorplan on main's netlist; the record check holds the die area within 2% of the recorded 74,311 um2 (the limits hold no die-area goal) | flow; `make check-floorplan`; sign-off record |
| Layers | signals on M2 to M7, the grid sharing M6 and M7 with them, no shape above M7 (requirements, *Targets*: Layers; *Additional deliverables*); no share of M6 and M7 is set for the grid | no shape above M7 in the GDS; the grid takes 27.7% of M6 and 28.0% of M7 over the logic | `make views`; `make track-report` |
| Routing | no router DRC violation, no unrouted net (requirements, *Verification and sign-off*) | 0 overflow, 0 router markers; sign-off routing passes (6 of 6) | flow; sign-off routing |
| Clock tree | skew at the port registers within the sign-off command's bar of 5% of the period from the clock's mean (requirements, *Verification and sign-off*); `aclk` synchronous with `clk` (requirements, *Targets*: Clocks) | sign-off clocks passes (16 of 16; port registers of `clk` within 12.6 ps of the mean at SS against 34.7 ps, the farthest `u_ingest.ready`, and of `aclk` within 1.2 ps); flip-flop arrivals of `clk` at SS from 285.8 to 346.1 ps around a mean of 297.8 ps by the project's clock check, which passes | sign-off clocks; `make check-clocks` |
| Power | no target is set; the IR analysis takes 4 mW a SRAM at full-load activity (requirements, *Targets*: IR drop) | 219.1 mW at TT on the workload: internal 167.3, switching 47.9 and leakage 3.9 mW, which add up to the total; the 24 SRAMs take 97.2 mW of it, clock 27.5, sequential 55.5 and combinational 39.0 mW | sign-off power |
| Static IR drop | at most 2.5% a rail at full-load activity (requirements, *Targets*: IR drop) | 1.36% (9.55 mV) on `VDD` and 1.05% (7.32 mV) on `VSS` | sign-off IR |
| Equivalence | netlists equal to the RTL (requirements, *Verification and sign-off*) | sign-off rtl passes, 7 of 7: 28,633 of 34,734 registers proved, 0 differences in 64 random runs of 20,000 cycles (6,101 of 106,112 compare points rest on those runs); final netlist equal to the synthesized one (sign-off equiv 6 of 6); final netlist proved equal to the RTL from reset (`make equivalence-routed`) | sign-off; `make signoff`; `make ci` |
| Gate-level bench | the bench on the RTL and the netlists (requirements, *Verification and sign-off*) | 24 of 24 runs pass on both netlists | sign-off gatesim |
| Bench, mutants, coverage | the bench passes; mutants and coverage at the sign-off command's floors of 85% of 30 and 70% of 20 mutants and 90% of lines and branches (requirements, *Verification and sign-off*) | bench 16 of 16 and the port testbench's 5 runs; mutants 86.7% (26 of 30, 25 by the design's own bench alone) and 75.0% (15 of 20); coverage 99.6% of lines and 99.0% of branches (99.3% and 98.7% by the design's own bench) | sign-off; `tests/unit/top/ports.sh` |
| DRC, LVS | the kit's decks, with no class of error beyond a stock block's (requirements, *Verification and sign-off*) | DRC 0 judged violations (332,362 markers of stock rules not judged); the GDS holds every wire and cell of the database; LVS passes (7 of 7) | sign-off |
| Modes, scan | constraints by mode, full scan and clock gating (requirements, *Targets*: Modes; *Deliverable*); 16 chains (specification, *Modes*) | sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3) and electrical (13 of 13) pass; 16 chains of 34,670 flip-flops shift | sign-off; `make check-scan` |

## RTL freeze

The RTL is frozen at commit f0d623e. The outline that the 58% starting utilization gives on its
synthesized netlist is fixed in `flow/floorplan.tcl`:

| Outline | Width | Height | Area |
| --- | --- | --- | --- |
| Die | 344.034 um | 216.000 um | 74,311 um2 |
| Core (fills the die) | 344.034 um | 216.000 um | 74,311 um2 |

That is 6,371 sites by 800 rows, an aspect of 1.593:1, with 58.0% of the core taken by the
179,828 synthesized cells after the scan swap (26,249.9 um2) and the 24 macros (16,853.8 um2).
From the freeze on, an RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message, and CI holds the bench's coverage at 90% of lines and
branches.

The RTL changed once since the freeze, at commit fde44b4: the bench's new 1,000-tone-group run
failed at 180.2 us, and the solve now gives a compute port slot up to a refused scaler request
(runs record *Throughput in a sustained frame*). The outline was kept.

After release 1.0.1 the RTL changed for the size of release 1.1 (section *Status*) and to mend
the three port defects (commits 0c8fa93 and c70005c, each with the failing test that gave its
reason), each step with its synthesized count in its commit message. Main keeps this outline until
release 1.1's RTL freeze fixes a new one by the same rule. On main's netlist of commit 0f4db3b
(178,375 synthesized cells) the outline is taken 57.88% at the floorplan and 59.01% after
placement, within the 0.5 points that `make check-floorplan` allows.


## Status

Neither release 1.0.1 nor main is signed off. Both miss the size, which is listed in
`signoff/pending` with its figure and cause. Every other check of the sign-off command passed in
the whole sign-off of main at commit 3fa8620, setup and hold at every corner among them, and of
the project's own steps in that run only the listed cell count failed.

Closed in release 1.0.1 and still true on main:

- The specification, the interface, the datapath and scaler sections and the review table
  (`doc/design_review.rst`, DR-01 to DR-20), with a bit-exact reference model that generates the
  bench's vectors. DR-16 to DR-20 each have their directed test or run.
- The RTL of every unit at full size, with eight lanes and 24 `fakeram_256x64` macros.
- The bench in Verilator and the simulator, the gate-level benches, mutants and coverage, the
  sustained rate of 240 cycles a precoder in the sign-off workload (five buffers), and the
  1,000-tone-group frame at 167.52 us (`make check-frame-time`).
- The M1 to M7 stack and the sign-off command's lock check.

Closed on main since release 1.0.1 (figures from the whole sign-off of commit 3fa8620 unless
another run is named):

- Setup at SS, which the layout of commit 0f4db3b missed by 0.6 ps on `phy_ready`'s paths. The
  tree builder had hung the 69 PHY port flip-flops one buffer level lower than the rest of the
  tree, 32.6 ps after the mean at SS, and their hold padding sat on `phy_ready`'s trunk. The tree
  stage now gives such a group of leaf buffers a driver of its own one level up
  (`flow/port_clock.tcl`), the hold repairs leave the trunks of wide input ports alone, and the
  ECO repairs setup to a margin of 5 ps and times the SRAM inputs' hold with 6 ps more
  uncertainty. Setup +9.8 ps at SS and hold +4.1 ps at FF; the port registers of `clk` lie
  within 12.6 ps of the mean (runs record *PHY port flip-flops clocked at the mean*).
- The views check reads each output's model at the constrained load plus the pin's own
  capacitance, which a timer at the top counts; it read `scan_out[0]` 9.3 ps early before.
- The timing views' falling setup of `csi_tvalid`, which the SS model gave 5.23 ps early and the
  TT model 3.89 ps early. The model writer leaves out every cell arc from one output pin to
  another, such as the full adder's `CON` to `SN`, which that edge's worst path takes: a model
  written with all 13,264 such arcs of the design disabled is the same file (runs record *Arcs
  between two outputs of one cell in the timing views*). The views step now rewrites each setup
  and hold table whose worst path takes such an arc with the timer's figures
  (`flow/view_arcs.tcl`), the check times all 271 ports but the clocks (1,048 arcs a corner)
  and fails a model arc that the timer does not time, and `signoff/pending` can list a failed
  step of any kind under its name. In the whole sign-off of commit 3fa8620 every arc lies within
  1.44 ps at SS, 1.02 ps at TT and 0.81 ps at FF.
- Three port defects mended at their cause, each with a run of the port testbench
  (`tb/jtp_ports_tb.sv`) that fails on the RTL before the mend: a commit that completes after a
  frame's first beat no longer reaches that frame, a register reset after a power-up with `rst_n`
  released first leaves the committed set at its reset values, and a PHY beat taken at edge
  `E + 1` of a core reset sets `FRAME_DONE`. The interface's *Resets* section gives the new rule
  for the committed set across `aresetn` alone, and a fifth run checks it at its edges.
- The CSI port's ready flip-flop drives only its pin, so its clock-to-output was 440.9 ps at SS on
  the layout of commit 0f4db3b, and every arc of its Liberty views lay within 2.45 ps of the
  timer.
- Main's layout and its whole sign-off (`make signoff SIGNOFF_ARGS="-j 3 --record"`, 147
  minutes for commit 3fa8620, beside CI): 27 checks passed, size open and listed. Every project
  step and the proof of the final netlist against the RTL passed, but the listed cell count;
  the script's summary gives 0 failures not listed as pending. `make test-views` on that run's
  views gave 18 of 18 cases as they must be.
- The size check under the requirements' 84,000 cells (bar 126,000), with its miss listed.
- CI's flow gate holds each slack miss to its row's figure, with setup and hold under their own
  items, and runs on the ECO stage's database too (`doc/checks.rst`, section *Flow gate*).
- The specification's latency bound for short frames and its accuracy figures, and ten rules of
  the interface that a reader had to guess.
- The size plan of release 1.1 (`doc/plan.rst`, section *Size*, subsection *Release 1.1*), its
  review (DR-21 to DR-26) and its schedule model (`scripts/schedule_model.py`); the scaler's
  modulo indexes, the QR tree's word registers, and two small area steps in the QR coefficient
  pipeline and the reciprocal square root; port regions by the east and west edges.
- CI (`.ci/run`, `make ci`) passed on a clean checkout of commit 3fa8620 with an empty HOME in 28
  minutes, beside the whole sign-off.

Open:

- Size (in `signoff/pending`): main synthesizes to 178,351 cells and release 1.0.1 to 180,196,
  against the size check's bar of 126,000 (1.5 times 84,000); main places 201,816 cells. The QR
  array and its square root alone synthesize to 129,176 cells. The plan of release 1.1 still
  misses 84,000 by about 98,000 placed cells; nothing within the fixed function, lanes and rate
  gets near it.
- Release 1.1: the half-rate dot, the three-product update with its element stage, the stage-2
  shift registers and the scaler's shared read word are planned but not built; the RTL freeze
  and the new outline at 58% follow them.

Weaknesses found and not mended:

- Hold margin is thin: +4.1 ps at FF on main, into an SRAM data input, and +2.7 ps in release
  1.0.1. On the SRAM inputs the flow's extraction and sign-off's differ by a few picoseconds, so
  the ECO pads them against 6 ps more uncertainty; the flow timer read +2.3 ps where sign-off
  read -1.4 ps before that margin.
- `phy_ready`'s paths still carry hold padding: even with the PHY port flip-flops at the mean,
  the derates, the 8 ps hold uncertainty and the flow's port margins ask for more delay at FF
  than the shortest branch has, so two buffers (16.2 ps at FF) stand on the branch that enables
  the 64 data flip-flops, and three on the short path to `u_output.sent_valid`, which holds the
  worst setup at SS (+9.8 ps). Only a minimum input delay above 0 ps that the SoC guarantees
  would remove them.
- The routed database misses setup at SS by 10.6 ps on `phy_ready`'s paths, and only the ECO
  stage closes it (listed under the project's key `routed:slack:setup/func/SS`).
- Mutants: 26 of 30 of the draw of all modules are caught, the floor exactly, and only with the
  port testbench; the design's own bench, which alone counts at a release, catches 25 (83.3%
  against 85%). Mutant 98 only moves `csi_tready` by a cycle, which the interface does not
  constrain.
- The RTL check proves 28,633 of 34,734 registers; 6,101 of 106,112 compare points rest on 64
  random runs of 20,000 cycles.
- The QR array's three assertions are checked from the first clock edge, before any reset, and
  fail at time zero from about a third of random power-up states; the port testbench's random
  start runs use seeds that avoid this.
- Synthesis swings by thousands of cells, tens of picoseconds of estimated slack and about three
  points of SLVT share between RTL versions of equal function: one added flip-flop moved main's
  routed setup from +9.6 to -0.6 ps at sign-off, and another formulation of the same mend
  synthesized to 28.7% SLVT, over the limit.
- The PHY port flip-flops' clock wire to the east edge is long, and wire delay does not shrink at
  FF as cell delay does: the flow timer puts them 7.2 to 9.3 ps before the mean at SS and within
  1.3 ps of it at FF. The CSI leaf of `ready` and `csi_tready` stays 12.6 ps late at SS, since
  the step would put it 22.9 ps early.
- The scaler's modulo indexes write another word where the old RTL's standard reading dropped a
  write, in states that reset does not reach; only the benches guard the step schedule.
- Chain 15's end flip-flops sit about 170 um from the scan pins (the `aclk` flip-flops are in the
  register file at the north edge), the reset pipeline about 120 um from the south edge, and the
  68 clock gates of the input queue's copies of the committed set up to 145 um from the CSI pins.
- The port testbench's `power_up` run starts from a random state in one reset order only, and its
  `commit_across_reset` run takes commits at four edges of the core reset.
- The views check compares each model at zero clock and data slew only. The other points of a
  table are compared with the timer only where `flow/view_arcs.tcl` times them, on `csi_tvalid`'s
  arcs, whose kept tables lie within 0.05 ps. Why the layout of commit 0f4db3b's path for that
  edge took no such arc was not looked into; its views passed.
- The views step mends only setup and hold tables: a clock-to-output arc or a clock's latency
  through a cell with an arc between two outputs would fail the step, not be mended. No output's
  or clock's cone holds such a cell on main.
- The accuracy figures in `doc/datapath.rst` are measurements of the model check's channels, not
  limits. The check's interference threshold (k squared times 2 to the -13) exceeds 0 dB above a
  condition number of about 90, so it checks no null there.

No ECO script or metal patch is left outside the flow: every step in `flow/` and `tools/` runs
in the layout of commit a896183.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
its equivalence proof, the flow at full size through detailed routing with its gate against
`signoff/pending`, the ECO stage with the same gate on its database, the early sign-off on the
placed design, the floorplan and scan checks, the scan shift simulation and the equivalence proof
of the ECO stage's netlist. It took 28 minutes on 15 cores for commit 3fa8620, beside a sign-off
run.

You need the team's tools that `tools/README.rst` lists (synthesis, place and route, simulation
and equivalence), OpenROAD, KLayout, Verilator, Yosys, Python 3 with NumPy, and
`signoff`, the sign-off
command that the project is judged by.

| Command | What it does |
| --- | --- |
| `make ci` | the test command above |
| `make stack` | the M1 to M7 technology LEF, layer map and extraction rules, built from the installed platform |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, into `build/`, each from the database of the stage before |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for SS, TT and FF, netlists, SPEF and SDC |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml`, the project's checks and the equivalence proof of the final netlist against the RTL, and lists what failed against `signoff/pending`; `SIGNOFF_ARGS="-j 3 --record"` passes options to the command. It took 147 minutes in all for commit 3fa8620, beside CI and other runs (123 minutes for commit a896183, the command 6,504 s on 3 cores) |
| `make checks` | the project's checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make flow-gate`, `make flow-gate-eco` | the routed and the ECO stage's database against `signoff/pending`, each slack miss against its row's figure (`doc/checks.rst`, section *Flow gate*) |
| `make track-report` | the tracks that the grid and the signals take on M4 to M7 |
| `make port-registers`, `make clock-pairs` | the port registers' distances from their edges, and the worst setup and hold slack between `clk` and `aclk` at SS and FF, on the final database |
| `python3 scripts/schedule_model.py` | the slot-level schedule model that gives the cycle figures of the release 1.1 size plan |
| `tests/run_bench.sh both` | the top-level bench in Verilator and in the simulator |
| `tests/unit/top/ports.sh` | the port testbench's runs in Verilator: a commit against a frame start, both resets from a random power-up state, the last PHY beat at a core reset, and a commit around a core reset followed by the register reset alone |

`build/` may be a link to a folder outside the checkout. The stack and synthesis are redone when
the content of their inputs changes, not their dates; the layout stages still follow the dates
of their inputs, so a fresh checkout redoes them. Nothing in the repository is a netlist, database, GDS or
log: `make` rebuilds every result from the committed files.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | the specification: function, units, buffers, sequencer, clocks, resets, modes |
| `doc/interface.rst` | ports, framing, registers, commit, resets, and requests that meet |
| `doc/datapath.rst` | the QR array, the solve and the reciprocal square root, with every width and the cycle schedule |
| `doc/scaler.rst` | the power scaler, its gain rule, widths and schedule |
| `doc/floorplan.rst` | outline, macro rows, pins, power grid, IR drop, clock tree and scan |
| `doc/checks.rst` | the project's own checks |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `tools/README.rst` | the team's tools, their versions and which one runs each step |

The reference model (`model/`) is bit-exact to the RTL and generates the bench's vectors
(`model/gen_vectors.py`, into `tests/cases/`).
