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
| 1.0.1 | 9163128 | **SIGNOFF OPEN** on size, not signed off. Its release run (`make signoff` without `--record` on a clean checkout beside the lock, with `build/` empty and an empty HOME) passed all 29 checks, lock and record among them, under a size bar of 252,000 synthesized cells. Under the requirements' 84,000 cells the bar is 126,000, and its 180,196 cells miss it (listed). The project's steps pass but the listed cell count | runs record *Release run of release 1.0.1* |
| 1.0 | e71d40d | SIGNOFF OPEN, with the register-by-register RTL check listed as a limit of the command, as it was released | runs record *Release 1.0: sign-off of commit e71d40d* |
| 1.1 | not released | in progress: the size plan, its review and the schedule model are written, and the PHY and CSI port registers have regions by their edges; the RTL is that of release 1.0.1 | `doc/plan.rst`, section *Size*, subsection *Release 1.1* |

Release 1.0.1 is not signed off. Its release run printed SIGNOFF PASS while the limits planned
168,000 cells, twice the requirements' figure, and the sign-off command lets the synthesized
netlist hold 1.5 times the planned cells, so the size check passed up to 252,000 cells. The
limits now plan the 84,000 cells of the requirements' scope, which puts the bar at 126,000. The
release's 180,196 synthesized cells miss it, so under the requirements its verdict is SIGNOFF
OPEN on size, with the miss listed in `signoff/pending`. Every other check passed in that run.
Release 1.0.1 is the best routed database, and the hand-off views come from it.

Its RTL is that of commit fde44b4, unchanged since release 1.0, and its flow is that of commit
bd25f48, whose closing run passed every check with `--record` under the same size bar (runs
record *Sign-off of commit bd25f48*). The release run builds the same layout: its final DEF has
the MD5 checksum dd1c4c6b7cf2bce1420866ca9eb3175b, as the closing run's did. The release adds to
that commit the lock as now locked (no die-area goal; the command's record check holds the die
area within 2% of runs/signoff.csv), a clean build without hashing errors, and the Specification
column below.

Commits after release 1.0.1 on main read the hand-off figures again on the release run's final
database, add the size plan of release 1.1 with its review (DR-21 to DR-26) and its schedule
model, and begin its RTL and layout work (section *Status*). Main therefore builds a netlist and
a layout that differ from the release's. CI takes them through detailed routing and the ECO
stage. Sign-off has judged only main's size, which fails as listed (179,005 cells by the size
check's count against 126,000), so main is not signed off either.

![Final database of release 1.0.1 (the same DEF as the closing run of commit bd25f48): cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The figures come from the release run of release 1.0.1 (commit 9163128, runs record *Release run
of release 1.0.1*), which rebuilt synthesis, every layout stage and the views from the committed
files in a clean checkout, ran `signoff run signoff/jtp.toml -j 3` in full and then the project's
checks and the equivalence proof (`make` targets in the last column). Its final DEF and every
figure of the command's report equal those of the closing run of commit bd25f48. The size row
holds that run's figures against the size bar of the requirements' 84,000 cells, not the bar of
252,000 under which the run passed. Main after the release builds a different netlist and layout,
whose figures from CI are in the section *Status*.

In the Specification column, *requirements* is the customer's statement of work (*Jasper-JTP
requirements*) and *specification* is the project's plan (*Jasper-JTP specification*,
`doc/plan.rst`); each figure names the paragraph or section that sets it.

| Target | Specification | Measured (release run of release 1.0.1) | Source |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 0.63 V, 100 C; 21 ps setup uncertainty (requirements, *Targets*: Clocks, Uncertainty) | setup WNS +22.2 ps at SS (`phy_ready` to `u_output.port_last_n`), +72.2 ps at TT, +100.0 ps at FF; the flow read +9.8 ps, TNS 0, after the ECO | sign-off slack; flow |
| Hold | 8 ps hold uncertainty (requirements, *Targets*: Uncertainty), at the slow and fast corners (requirements, *Verification and sign-off*) | +2.7 ps at FF (an SRAM data input), +10.4 ps at TT, +18.3 ps at SS; the flow read +4.2 ps | sign-off slack; flow |
| Register clock `aclk` | 720 MHz, divided synchronously from `clk` (requirements, *Targets*: Clocks; specification, *Clocks and resets*) | met; every path between the two clocks timed; `aclk`'s mean 11.1 ps after `clk`'s at SS, 1.3 ps after at TT and 7.7 ps before at FF (sign-off's timing tables); the project's clock check reads +13.1, +3.3 and -5.7 ps against limits of 34.6, 19.8 and 14.8 ps | sign-off slack and clocks; `make check-clocks` |
| Scan shift mode | 100 MHz (requirements, *Targets*: Modes; specification, *Modes*) | setup +4.55 ns at SS, hold +2.7 ps at FF | sign-off slack |
| Throughput | one precoder per 2,048/lanes cycles, 256 at eight lanes (requirements, *Design*; specification, *Rates*) | 240, sustained over five buffers of the workload (fails above 256) | sign-off bench |
| 1,000-tone-group frame | under 180 us (requirements, *Design*; specification, *Rates*) | 167.52 us (241,225 cycles for 1,000 tone groups, 240 a tone group in the `long_frame` run) | `make check-frame-time` |
| Size | about 84,000 standard-cell instances and 24 SRAM macros as placed (requirements, *Scope*; specification, *Size*); the sign-off command's size check allows 1.5 times that, 126,000 synthesized cells | 180,196 synthesized against 126,000, 203,320 placed after the ECO (fill, tap and decap left out), 24 macros: **fails, listed** | sign-off size; `make check-cells` |
| SLVT share | at most 28% of instances (requirements, *Targets*: Vt mix) | 26.5% after synthesis, 24.7% on the final layout | flow; `make check-slvt-layout` |
| Outline | a 1.6:1 rectangle at 58% starting utilization, fixed at RTL freeze (requirements, *Targets*: Outline) | 344.034 x 216.000 um (1.593:1, 74,311.3 um2); the record check holds the die area within 2% of the recorded 74,311 um2 (the limits no longer hold a die-area goal) | flow; sign-off record |
| Layers | signals on M2 to M7, the grid sharing M6 and M7 with them, no shape above M7 (requirements, *Targets*: Layers; *Additional deliverables*); no share of M6 and M7 is set for the grid | no shape above M7 in the GDS; the grid takes 27.7% of M6 and 28.0% of M7 over the logic (the release run's final database) | `make views`; `make track-report` |
| Routing | no router DRC violation, no unrouted net (requirements, *Verification and sign-off*) | 0 overflow, 0 router markers; sign-off routing passes (6 of 6) | flow; sign-off routing |
| Clock tree | skew at the port registers within the sign-off command's bar of 5% of the period from the clock's mean (requirements, *Verification and sign-off*); `aclk` synchronous with `clk` (requirements, *Targets*: Clocks) | sign-off clocks passes (16 of 16; port registers of `clk` within 24.2 ps of the mean at SS against 34.7 ps); flip-flop arrivals of `clk` at SS from 272.3 to 327.8 ps around a mean of 285.8 ps by the project's clock check, which passes | sign-off clocks; `make check-clocks` |
| Power | no target is set; the IR analysis takes 4 mW a SRAM at full-load activity (requirements, *Targets*: IR drop) | 210.4 mW at TT on the workload: internal 160.6, switching 46.1 and leakage 3.7 mW, which add up to the total; the 24 SRAMs take 97.2 mW of it (4.05 mW each), clock 26.4, sequential 51.0 and combinational 35.9 mW | sign-off power |
| Static IR drop | at most 2.5% a rail at full-load activity (requirements, *Targets*: IR drop) | 0.97% (6.8 mV) on `VDD` and 0.97% (6.8 mV) on `VSS` | sign-off IR |
| Equivalence | netlists equal to the RTL (requirements, *Verification and sign-off*) | sign-off rtl passes, 7 of 7: 28,423 of 34,609 registers proved, 0 differences in 64 random runs; final netlist equal to the synthesized one (sign-off equiv 6 of 6); final netlist proved equal to the RTL from reset (`make equivalence-routed`); the scaler's write indexes never pass their arrays' ends from reset (`make formal-scaler-index` at that commit) | sign-off; `make signoff`; `make ci` |
| Gate-level bench | the bench on the RTL and the netlists (requirements, *Verification and sign-off*) | 24 of 24 runs pass on both netlists | sign-off gatesim |
| Bench, mutants, coverage | the bench passes; mutants and coverage at the sign-off command's floors of 85% of 30 and 70% of 20 mutants and 90% of lines and branches (requirements, *Verification and sign-off*) | bench 16 of 16; mutants 86.7% (26 of 30) and 75.0% (15 of 20); coverage 99.6% of lines and 98.8% of branches | sign-off |
| DRC, LVS | the kit's decks, with no class of error beyond a stock block's (requirements, *Verification and sign-off*) | DRC 0 judged violations on the 154 windows that the command draws (338,445 markers of 14 stock rules not judged); the GDS holds every wire and cell of the database; LVS passes (7 of 7) | sign-off |
| Modes, scan | constraints by mode, full scan and clock gating (requirements, *Targets*: Modes; *Deliverable*); 16 chains (specification, *Modes*) | sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3) and electrical (13 of 13) pass; 16 chains of 34,509 flip-flops shift | sign-off; `make check-scan` |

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

After release 1.0.1 the RTL changes again for the size of release 1.1 (section *Status*), each
step with its reason and synthesized count in its commit message. Main keeps this outline until
release 1.1's RTL freeze fixes a new one by the same rule. On main's netlist the outline is taken
57.8% at the floorplan (26,119.7 um2 of cells after the scan swap and the macros, CI run of
commit bc6590c), within the 0.5 points that `make check-floorplan` allows.


## Status

Neither release 1.0.1 nor main is signed off, because both miss the size (below, under *Open*).
Every other check of the sign-off command passed in the release run of release 1.0.1.

Closed in release 1.0.1 (by its release run unless another run is named):

- The specification, the interface, the datapath and scaler sections and the review table
  (`doc/design_review.rst`, DR-01 to DR-20), with a bit-exact reference model that generates the
  bench's vectors. DR-16 to DR-20 each have their directed test or run.
- The RTL of every unit at full size, with eight lanes and 24 `fakeram_256x64` macros.
- The bench in Verilator and the simulator, the gate-level benches, mutants and coverage, the
  sustained rate of 240 cycles a precoder in the sign-off workload (five buffers), and the
  1,000-tone-group frame at 167.52 us (`make check-frame-time`). A copy of the RTL with the
  solve's slot rule turned off fails the workload run at 266 (runs record *Sustained rate in the
  workload run*).
- Timing in both modes at every corner by the sign-off timer (setup +22.2 ps, hold +2.7 ps),
  with electrical limits, constraints and exceptions passing, and the clock tree: every port
  register within 5% of the period of its clock's mean.
- The register-by-register RTL check (sign-off rtl, 7 of 7), power (210.4 mW at TT on the
  workload, its parts adding up), static IR drop (0.97% on either rail), DRC, LVS, routing and
  the equivalence of the final netlist with the synthesized one and with the RTL.
- The sign-off command's lock check (against the lock beside the checkout) and its record check
  (against `runs/signoff.csv` of the closing run of commit bd25f48).
- Hand-off views (275 LEF pins, Liberty arcs within 0.82 ps of the timer at SS, no GDS shape
  above M7), the M1 to M7 stack, and the hand-off figures read on the release run's final
  database: tracks and layers (`doc/floorplan.rst`), port-register distances and the slacks
  between the two clocks (`doc/integration.rst`).

Done on main after release 1.0.1, not yet in a release:

- The size plan of release 1.1 (`doc/plan.rst`, section *Size*, subsection *Release 1.1*), its
  review (DR-21 to DR-26, each answered in the plan) and the slot-level schedule model that
  gives its cycle figures (`scripts/schedule_model.py`). The plan keeps 240 cycles a precoder
  and reaches about 160,800 synthesized and 181,800 placed cells.
- The scaler's gain, square and factor indexes take the step modulo the column-group count, so
  that no index can pass its array's end. Synthesis and the routed equivalence reference read
  the RTL by the standard again, and the synthesis warnings show no index past an array's end.
  The netlist is the same as release 1.0.1's. The formal proof of the old indexes is retired,
  since there is nothing left for it to prove.
- The QR tree's input registers are held as words and its length register in the QR array, so
  synthesis gives every flip-flop its RTL name, and the renaming step after synthesis is gone.
- Two small area steps: the QR coefficient pipeline's product pieces and stage 5 cut to what
  their operands need, and the reciprocal square root's Newton step as one 18 by 11 bit product
  (synthesis of main gives 179,468 cells, 34,332 of them registers, against 180,196 in release 1.0.1, in the CI run of commit bc6590c).
- Port regions in the placement stage: the PHY port flip-flops and the fan-out of `phy_ready` by
  the east edge, and the CSI port flip-flops by the west edge (`doc/floorplan.rst`, section
  *Port regions*; runs record *Port regions at the east and west edges*). On the netlist of release 1.0.1 the PHY port
  flip-flops moved from 68.5 um (93.2 um at most) to 2.7 um (4.5 um) from the east edge.
- CI (`.ci/run`, `make ci`) passed on a clean checkout of commit bc6590c with an empty HOME in
  35 minutes, beside the release run. Its flow took main's netlist through detailed routing
  (routed setup -1.3 ps on the PHY outputs, listed in `signoff/pending`; after the ECO +2.1 ps
  setup and +0.8 ps hold by the flow timer), and the final netlist was proved equal to the RTL
  read without the cut. On that final database 201,695 cells are placed (`make check-cells`),
  the SLVT share is 27.0% (27.8% after synthesis), and the PHY port flip-flops stand 2.4 um from
  the east edge on average and 4.3 um at most (`make port-registers`). Later commits change
  documents and records only.

Open:

- Size (in `signoff/pending`): the synthesized netlist holds 179,468 cells on main and 180,196
  in release 1.0.1, against the size check's bar of 126,000 (1.5 times 84,000). The QR array and
  its square root alone synthesize to 129,176 cells. The sign-off command's size check counts
  179,005 on main, buffers and ties aside, and gives SIGNOFF OPEN on size. Release 1.0.1 places
  203,320 cells and main 201,695, against about 84,000. The plan of release 1.1 still misses it
  by about 98,000 placed cells; nothing within the fixed function, lanes and rate gets near
  84,000.
- Release 1.1: the half-rate dot, the three-product update with its element stage, the stage-2
  shift registers and the scaler's shared read word are planned but not built; the RTL freeze and
  the new outline at 58% follow them. Main's layout (new RTL steps and port regions) has been
  taken through the flow in CI but not through sign-off.

Weaknesses found and not mended:

- Hold margin is thin in release 1.0.1: +2.7 ps at FF, at an SRAM data input whose timing rests
  on the SRAM's typical-only model.
- Synthesis swings by up to 4,000 cells, tens of picoseconds of estimated slack and two points of
  SLVT share between RTL versions of equal function; the SLVT share of main's synthesis is
  27.8% after synthesis and 27.0% on the final layout (CI run of commit bc6590c) against the limit of 28%.
- With the port regions the `phy_ready` paths are held by the input delay window: they keep a
  hold buffer on the shared input, and the flow's final slack from `phy_ready` fell from +9.8 to
  +5.0 ps on the netlist of release 1.0.1 (runs record *Port regions at the east and west edges*).
- The scaler's modulo indexes write another word where the old RTL's standard reading dropped a
  write, in states that reset does not reach; only the benches guard the step schedule, and no
  check fails on its own on a new warning of an index past an array's end.
- Chain 15's end flip-flops sit about 200 um from the scan pins (the `aclk` flip-flops are in
  the register file at the north edge) and the reset pipeline about 130 um from the south edge.
- Mutant 98 only moves `csi_tready` by a cycle, which the interface does not constrain. The
  mutant score of all mutants stands at 26 of 30 (86.7%) against a floor of 85%.
- The accuracy figures in `doc/datapath.rst` are measurements of the model check's channels, not
  limits. The check's interference threshold (k squared times 2 to the -13) exceeds 0 dB above a
  condition number of about 90, so it checks no null there.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
its equivalence proof, the flow at full size through detailed routing with its gate against
`signoff/pending`, the ECO stage with the same gate on its database, the early sign-off on the
placed design, the floorplan and scan checks, the scan shift simulation and the equivalence proof
of the ECO stage's netlist. It took 35 minutes on 15 cores for commit bc6590c, started at low
priority beside a sign-off run.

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
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml`, the project's checks and the equivalence proof of the final netlist against the RTL, and lists what failed against `signoff/pending`; `SIGNOFF_ARGS="-j 3 --record"` passes options to the command. It took 3 hours 22 minutes for the command alone (12,112 s on 3 cores) in the release run of release 1.0.1, beside other jobs, after about 13 minutes for the stages and views |
| `make checks` | the project's checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make flow-gate`, `make flow-gate-eco` | the routed and the ECO stage's database against `signoff/pending`, each slack miss against its row's figure (`doc/checks.rst`, section *Flow gate*) |
| `make track-report` | the tracks that the grid and the signals take on M4 to M7 |
| `make port-registers`, `make clock-pairs` | the port registers' distances from their edges, and the worst setup and hold slack between `clk` and `aclk` at SS and FF, on the final database |
| `python3 scripts/schedule_model.py` | the slot-level schedule model that gives the cycle figures of the release 1.1 size plan |
| `tests/run_bench.sh both` | the top-level bench in Verilator and in the simulator |
| `tests/unit/top/ports.sh` | the port testbench's runs in Verilator: a commit against a frame start, both resets from a random power-up state, the last PHY beat at a core reset, and a commit around a core reset followed by the register reset alone |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of
its inputs changes, not their dates. Nothing in the repository is a netlist, database, GDS or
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
