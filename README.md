# Jasper-JTP

Jasper-JTP is a coordinated joint-transmission zero-forcing precoder for the 6 GHz radio of a
Wi-Fi 8 access point. For every tone group it takes the stacked channel of four access points
with four antennas each and up to eight user streams from the CSI buffer, orthogonalizes it by
modified Gram-Schmidt in an eight-lane QR array, solves for the zero-forcing weights, scales each
user's weights so that no access point exceeds its power limit, and sends the 16 x 8 weight
matrix to the PHY's spatial mapper. It is one hardened block, `jtp` (top module `jtp_top`),
built in ASAP7 on a stack cut to M7 and clocked at 1.44 GHz.

**Release 1.0 is commit e71d40d.** Its whole sign-off run, `make signoff SIGNOFF_ARGS="-j 3"`
on a clean checkout with `build/` empty, gave SIGNOFF OPEN: 27 checks pass, and the one open
check, rtl, is listed (runs record *Release 1.0: sign-off of commit e71d40d*). The block is not signed off: two items stay open, each listed in
`signoff/pending` with its figure and cause. The sign-off command's register-by-register RTL
check ends in an error because its random runs can't hand the QR array a job (a limit of the
command; the equivalence proof of the final netlist against the RTL stands in and passes), and
the block places 2.4 times the planned cell count.

![Final database of commit a84b3f1, the same layout as release 1.0: cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The figures come from the release run of commit e71d40d, which rebuilt synthesis, every layout
stage and the views from the committed files and ran `signoff run signoff/jtp.toml -j 3` in
full, then the project's checks and the equivalence proof (`make` targets in the last column):
every step passed but the listed cell count. It rebuilt the same layout as the run
of commit a84b3f1, whose figures `runs/signoff.csv` holds (`--record`), and the command compared
its figures with them. The RTL is that of commit fde44b4. Commits after e71d40d change documents
and records only.

| Target | Specification | Measured (release run of commit e71d40d) | Source |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 21 ps setup uncertainty | setup WNS +7.8 ps at SS (`phy_ready` to `u_output.port_data_n[19]`), +63.0 ps at TT, +94.6 ps at FF; the flow read +4.3 ps, TNS 0, after the ECO | sign-off slack; flow |
| Hold | 8 ps uncertainty, every corner | +1.6 ps at FF (an SRAM data input), +9.7 ps at TT, +18.6 ps at SS; ports +12.7 ps at FF (run of commit a84b3f1, same layout) | sign-off slack |
| Register clock `aclk` | 720 MHz, synchronous with `clk` | met; every path between the two clocks timed; `aclk` mean 11.9 ps after `clk`'s at SS, 1.8 ps after at TT, 6.9 ps before at FF | sign-off slack and clocks |
| Scan shift mode | 100 MHz | setup +4.48 ns at SS, hold +1.6 ps at FF | sign-off slack |
| Throughput | at most 256 cycles per precoder at eight lanes | 240, sustained over five buffers of the workload (fails above 256) | sign-off bench |
| 1,000-tone-group frame | under 180 us | 167.5 us (241,225 cycles for 1,000 tone groups, 240 a tone group in the `long_frame` run) | `make check-frame-time` |
| Size | about 84,000 placed cells and 24 macros | 178,732 synthesized, 202,161 placed after the ECO (fill, tap and decap left out), 24 macros: **fails, listed** | sign-off size; `make check-cells` |
| SLVT share | at most 28% of instances | 26.9% after synthesis, 27.0% on the final layout | flow |
| Outline | 1.6:1 at 58% starting utilization, fixed at freeze | 344.034 x 216.000 um (1.593:1, 74,311.3 um2), 57.9% at the floorplan | flow; sign-off goals |
| Layers | signals on M2 to M7, no shape above M7, grid at most about 30% of M6 and M7 | no shape above M7 in the GDS; the grid takes 27.7% of M6 and 28.0% of M7 over the logic (final database of commit a84b3f1, the same layout) | `make views`; `make track-report` |
| Routing | no overflow, no router violation | 0 overflow, 0 router markers; sign-off routing passes (6 of 6) | flow; sign-off routing |
| Clock tree | every port register within 5% of the period of its clock's mean, `aclk` balanced to `clk` | sign-off clocks passes (16 of 16); flip-flop arrivals of `clk` at SS from 288.0 to 323.5 ps around a mean of 297.1 ps; the project's clock check passes (`aclk` 14.0 ps after `clk` at SS and 4.7 ps before it at FF on its own extraction) | sign-off clocks; `make check-clocks` |
| Power | about 200 mW at full load, 4 mW a SRAM | 219.4 mW at TT on the workload: internal 167.2, switching 48.3 and leakage 3.9 mW, which add up to the total; the 24 SRAMs take 97.2 mW of it (4.05 mW each), clock 30.0, sequential 53.8 and combinational 38.4 mW | sign-off power |
| Static IR drop | at most 2.5% a rail | 1.04% (7.3 mV) on `VSS`, 0.91% (6.3 mV) on `VDD` | sign-off IR |
| Equivalence | netlists equal to the RTL | final netlist equal to the synthesized one (sign-off equiv, 6 of 6); final netlist proved equal to the RTL from reset (`make equivalence-routed`); the command's register-by-register RTL check ends in an error (**open, listed as a limit of the command**) | sign-off; `make signoff` |
| Gate-level bench | the bench on the synthesized and final netlists | 24 of 24 runs pass on both netlists | sign-off gatesim |
| Bench, mutants, coverage | all runs pass; 85% of 30 and 70% of 20 mutants; 90% of lines and branches | bench 16 of 16; mutants 86.7% (26 of 30) and 75.0% (15 of 20); coverage passes (3 of 3) | sign-off |
| DRC, LVS | the kit's deck; pins and wiring traced | DRC 0 judged violations on the 154 windows that the command draws (334,042 markers of stock rules not judged); the GDS holds every wire and cell of the database; LVS passes (7 of 7) | sign-off |
| Modes, scan | SDC by mode, 16 chains, every gate on `scan_en` | sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) pass; 16 chains of 34,509 flip-flops shift | sign-off; `make check-scan` |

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


## Status

Closed (by the release run of commit e71d40d unless another run is named):

- The specification, the interface, the datapath and scaler sections and the review table
  (`doc/design_review.rst`, DR-01 to DR-20), with a bit-exact reference model that generates the
  bench's vectors. DR-16 to DR-20 each have their directed test or run.
- The RTL of every unit at full size, with eight lanes and 24 `fakeram_256x64` macros.
- The bench in Verilator and the simulator, the gate-level benches, mutants and coverage, the
  sustained rate of 240 cycles a precoder in the sign-off workload (five buffers), and the
  1,000-tone-group frame at 167.5 us (`make check-frame-time`). A copy of the RTL with the solve's
  slot rule turned off fails the workload run at 266 (runs record *Sustained rate in the workload
  run*).
- Timing in both modes at every corner by the sign-off timer (setup +7.8 ps, hold +1.6 ps),
  with electrical limits, constraints and exceptions passing, and the clock tree: every port
  register within 5% of the period of its clock's mean. The scan chains loop out from and back to
  the scan pins, so no port register sits beside a macro in the middle of the die (runs record
  *Port registers, port hold and the ECO's hold buffers*).
- Hold at the ports, timed in the flow from the same reference register as sign-off (+12.7 ps at
  FF by the run of commit a84b3f1), with no hold buffer added by the ECO stage (207,441 cells
  before and after).
- Power (219.4 mW at TT on the workload, its parts adding up), static IR drop (1.04% on the worse rail), DRC, LVS, routing and the
  equivalence of the final netlist with the synthesized one.
- The equivalence proof of the final netlist against the RTL (`make equivalence-routed`), which
  stands in for the command's RTL check.
- Hand-off views (`make views`, with their checks against the database: LEF pins, Liberty arcs
  within 1.30 ps of the timer at SS, 0.72 ps at TT and 0.55 ps at FF, no GDS shape above M7), the
  M1 to M7 stack (`make stack`), the track and layer figures, and the integration notes
  (`doc/integration.rst`, `doc/views.rst`, `doc/floorplan.rst`).
- CI (`.ci/run`, `make ci`) passed on a clean checkout of commit da57120 with an empty HOME in 37
  minutes (2,217 s); later commits change records, documents and `signoff/pending` only.

Open (each in `signoff/pending`):

- RTL check (`tool:`): the sign-off command's register-by-register RTL check can't pass on
  this design, as runs of the check alone established with the same command version (runs
  record *The RTL check's random runs*, section *Second look*). With any `[[retimed]]` entry it
  ends in an error, because its random runs never start a job for the QR array or the scaler
  (the same error again after 3,890 s on the release layout). With no entry, 264 scaler
  registers differ only where a write index past the end of an eight-entry array, which reset
  never reaches, is dropped by the standard and the netlist but, by inference from the runs,
  written by the check's reading of the RTL; and two or three bits of the QR tree's
  whole-array input lengths find no partner. The equivalence proof stands in. A synthesis that
  cuts the index to the array's bounds removes the scaler part; it was tried on unplaced
  netlists only and is not in the flow (`tools/README.rst`).
- Size: 202,161 placed cells against about 84,000. The QR array and its square root alone
  synthesize to 129,176 cells (`doc/plan.rst`, section Size); four lanes would still place about
  140,000 and double the cycles per precoder (runs record *Sizing run at four lanes*).

Weaknesses found and not mended:

- Margins are thin: setup +7.8 ps at SS and hold +1.6 ps at FF. The worst hold end is an SRAM
  data input, whose timing rests on the SRAM's typical-only model.
- Some port registers sit far from their pins' edge: the PHY port's flip-flops 82 um on average
  from the east edge, the end of scan chain 15 at 177 um (its `aclk` flip-flops sit at the north
  edge) and the reset pipeline at 107 um (runs record *Port registers, port hold and the ECO's
  hold buffers*). Sign-off's clock check passes them.
- Mutant 98 only moves `csi_tready` by a cycle, which the interface does not constrain.
- The interference limit in `doc/datapath.rst` (k squared times 2 to the -13) exceeds 0 dB above
  a condition number of about 90, so no null is promised there.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
its equivalence proof, the flow at full size through detailed routing with its gate against
`signoff/pending`, the ECO stage, the early sign-off on the placed design, the floorplan and scan
checks, the scan shift simulation and the equivalence proof of the ECO stage's netlist. It took
37 minutes on 15 cores (the CI run of commit da57120).

You need the team's tools that `tools/README.rst` lists (synthesis, place and route, simulation
and equivalence), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and `signoff`, the sign-off
command that the project is judged by.

| Command | What it does |
| --- | --- |
| `make ci` | the test command above |
| `make stack` | the M1 to M7 technology LEF, layer map and extraction rules, built from the installed platform |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, into `build/`, each from the database of the stage before |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for SS, TT and FF, netlists, SPEF and SDC |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml`, the project's checks and the equivalence proof of the final netlist against the RTL, and lists what failed against `signoff/pending`; `SIGNOFF_ARGS="-j 3 --record"` passes options to the command. It took 3 hours 48 minutes for the command alone (13,686 s) and 4 hours from the empty build to its verdict on 15 cores (release run of commit e71d40d) |
| `make checks` | the project's checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make track-report` | the tracks that the grid and the signals take on M4 to M7 |
| `tests/run_bench.sh both` | the top-level bench in Verilator and in the simulator |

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
