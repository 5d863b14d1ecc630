# Jasper-JTP

Jasper-JTP is a coordinated joint-transmission zero-forcing precoder for the 6 GHz radio of a
Wi-Fi 8 access point. For every tone group it takes the stacked channel of four access points
with four antennas each and up to eight user streams from the CSI buffer, orthogonalizes it by
modified Gram-Schmidt in an eight-lane QR array, solves for the zero-forcing weights, scales each
user's weights so that no access point exceeds its power limit, and sends the 16 x 8 weight
matrix to the PHY's spatial mapper. It is one hardened block, `jtp` (top module `jtp_top`),
built in ASAP7 on a stack cut to M7 and clocked at 1.44 GHz. The design is not signed off: the
open items are listed below.

![Final database of commit 5fb0039: cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The layout figures come from the flow run on a clean checkout of commit 5fb0039 (`make synth
finish`), and the sign-off figures from `signoff run signoff/jtp.toml` on that layout (runs
record *Sign-off of commit 5fb0039*). The bench figures come from commit 4f7e761.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 21 ps setup uncertainty, 5% OCV | setup WNS -8.9 ps by the sign-off timer; -18.0 ps (TNS -2.4 ns) by the flow after the ECO; -4.8 ps at placement | sign-off and flow, 5fb0039 |
| Hold | 8 ps uncertainty, at FF | +1.8 ps by the sign-off timer, +2.8 ps by the flow | sign-off and flow, 5fb0039 |
| Register clock `aclk` | 720 MHz, synchronous | met, with over 280 ps of setup slack | sign-off timing, first layout |
| Throughput | at most 256 cycles per precoder at eight lanes | 252 | bench `workload`, 4f7e761 |
| 1,000-tone-group frame | under 180 us | 177.1 us (19,113 cycles for 64 tone groups, then 252 a tone group) | bench `workload`, 4f7e761 |
| Size | about 84,000 placed cells and 24 macros | 168,528 synthesized, 204,593 after the ECO, 24 macros | flow, 5fb0039 |
| SLVT share | at most 28% of instances | 18.0% after synthesis | flow, 5fb0039 |
| Outline | 1.6:1 at 58% starting utilization | 340.740 x 213.840 um (1.593:1), 58.0% at the floorplan | flow, 5fb0039 |
| Layers | signals on M2 to M7, no shape above M7 | no shape above M7 in the GDS; grid takes 27.7% of the M6 and M7 tracks over the logic | flow, 5fb0039; track report, 05a7b8f |
| Routing | no overflow, no router violation | 0 overflow, 0 router markers; sign-off's routing check found no marker, open or short | flow, 5fb0039; sign-off routing, 05a7b8f |
| Power | about 200 mW at full load, 4 mW a SRAM | 199.7 mW on the workload at TT, estimate (typical-only SRAM model) | sign-off power, 5fb0039 |
| Static IR drop | at most 2.5% a rail, 4 mW a SRAM | VDD 1.56% by sign-off's solver on the workload (VSS not reached before the stop); estimate at activity 0.2: 2.36% VSS | sign-off IR log, 5fb0039; IR estimate, 05a7b8f |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists proved equal | CI, ce5ed47 |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 11 of 11 runs; 26 of 30 and 15 of 20; 99.6% lines, 98.8% branches | sign-off, 4f7e761 |
| Port budgets, modes, scan | SDC by mode, 16 chains, every gate on `scan_en` | early sign-off passes; 16 chains shift; every clock gate's test enable on `scan_en` | CI, ce5ed47 |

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

## Status

Closed, at the commits the table names:

- The specification, the interface, the datapath and scaler sections and the review table, with
  a bit-exact reference model that generates the bench's vectors.
- The RTL of every unit at full size, with eight lanes (four also elaborate, and other values stop
  elaboration), 24 `fakeram_256x64` macros behind their wrappers, ICG clock gates on `scan_en`,
  and the reset pipelines whose edges the interface gives.
- The self-checking bench: 11 runs pass in Verilator and in the simulator, with the mutant and
  coverage bars met. The four-state run leaves no control output unknown after reset.
- Constraints for the functional and shift modes, synthesis with the equivalence proof, the
  reduced M1 to M7 stack, and the flow from floorplan to GDS with scan stitching, clock tree,
  routing and a routed ECO stage, with no overflow, no router marker and no shape above M7.
- CI, which runs the full-size flow through detailed routing on every landing.

Open:

- Timing: setup misses at SS, by 8.9 ps on the sign-off timer and 18.0 ps on the flow's own
  extraction. The worst paths are inside the QR array
  (`solve_column` to `column_earlier`, and the lane multipliers), which need one more pipeline
  stage in the RTL. Hold is met.
- Size: the block is about twice the planned size, 168,528 synthesized and about 205,000 placed
  cells against about 84,000. The QR array alone synthesizes to 128,000 cells, against 36,000 in
  the plan, because each lane carries two complex multipliers and the solve's block-exponent
  datapath. Four lanes would still place at about 140,000 cells and would double the cycles per
  precoder (runs record *Sizing run at four lanes*), so the block stays at eight lanes. The outline
  follows from this netlist and is 24% wider and taller than the plan's.
- Sign-off: no whole `signoff run` has completed on the final layout. The run on the layout of
  commit 5fb0039 was stopped when the work landed. It passed lock, design, size, grid, placement, macros, equivalence, crossings,
  LVS, power, coverage and the bench before it was stopped, and its structure check listed only the fixed AXI4-Lite responses and
  ignored address bits that the interface gives, which are now allowed. Its timing reports were
  written (above), but the verdicts of timing, clocks and electrical, and IR drop, DRC,
  routing, the gate-level benches and the RTL comparison, are not yet judged on that layout, and `signoff/pending` lists them with their last figures. The design is
  therefore not signed off.
- The hand-off views (`make views`) and `make signoff` were tried on earlier layouts only.
- RTL freeze is not declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench and mutant checks, synthesis and its
equivalence proof, the flow at full size through detailed routing with its gate, the early
sign-off on the placed design, the floorplan and scan check, the scan shift simulation and the
equivalence proof of the routed netlist. It takes about an hour on 15 cores.

You need the team's tools that `tools/README.rst` lists (synthesis, place and route, simulation
and equivalence), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and `signoff`, the sign-off
command that the project is judged by.

| Command | What it does |
| --- | --- |
| `make ci` | the test command above |
| `make stack` | the M1 to M7 technology LEF, layer map and extraction rules, built from the installed platform |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, into `build/`, each from the database of the stage before |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for SS, TT and FF, netlists, SPEF and SDC |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml` and the project's checks, and lists what failed against `signoff/pending` |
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
