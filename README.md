# Jasper-JTP

Jasper-JTP is a coordinated joint-transmission zero-forcing precoder for the 6 GHz radio of a
Wi-Fi 8 access point. For every tone group it takes the stacked channel of four access points
with four antennas each and up to eight user streams from the CSI buffer, orthogonalizes it by
modified Gram-Schmidt in an eight-lane QR array, solves for the zero-forcing weights, scales each
user's weights so that no access point exceeds its power limit, and sends the 16 x 8 weight
matrix to the PHY's spatial mapper. It is one hardened block, `jtp` (top module `jtp_top`),
built in ASAP7 on a stack cut to M7 and clocked at 1.44 GHz. The design is not signed off: the
whole sign-off run of the frozen layout fails on IR drop and on the register-by-register RTL
check, and the block is 2.4 times the planned cell count. The open items are listed below.

![Final database of commit 2c827cf: cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The layout figures come from the flow run on a clean checkout of commit 2c827cf (`make signoff`,
which rebuilt synthesis, the layout and the views), and the sign-off figures from the whole
`signoff run signoff/jtp.toml -j 3 --record` that it ran on that layout (runs record *Sign-off of
commit 2c827cf*, with excerpts of its report; its figures are in `runs/signoff.csv`).
The RTL is that of the freeze, commit f0d623e. Later commits change documents, CI, checks and
the sign-off configuration, not the layout.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 21 ps setup uncertainty | setup WNS +5.3 ps by the sign-off timer (functional mode, SS); +8.9 ps, TNS 0 by the flow after the ECO; +20.6 ps at placement | sign-off and flow, 2c827cf |
| Hold | 8 ps uncertainty, every corner | +3.4 ps by the sign-off timer (FF), +3.5 ps by the flow | sign-off and flow, 2c827cf |
| Register clock `aclk` | 720 MHz, synchronous with `clk` | met; every path between the two clocks timed | sign-off, 2c827cf |
| Scan shift mode | 100 MHz | setup +4.52 ns, hold +3.4 ps | sign-off, 2c827cf |
| Throughput | at most 256 cycles per precoder at eight lanes | 252 | sign-off bench, 2c827cf |
| 1,000-tone-group frame | under 180 us | 177.1 us (19,113 cycles for 64 tone groups, then 252 a tone group) | sign-off bench, 2c827cf; `make check-frame-time` |
| Size | about 84,000 placed cells and 24 macros | 179,828 synthesized, 204,077 after the ECO (fill and taps left out), 24 macros: **fails** | `make check-cells`, 2c827cf |
| SLVT share | at most 28% of instances | 26.4% after synthesis, 25.9% on the final layout | flow, 2c827cf |
| Outline | 1.6:1 at 58% starting utilization, fixed at freeze | 344.034 x 216.000 um (1.593:1), 58.0% at the floorplan | flow, 2c827cf |
| Layers | signals on M2 to M7, no shape above M7, grid at most about 30% of M6 and M7 | no shape above M7 in the GDS; grid takes 27.7% of M6 and 28.0% of M7 over the logic | flow and track report, 2c827cf |
| Routing | no overflow, no router violation | 0 overflow, 0 router markers; sign-off routing passes | flow and sign-off, 2c827cf |
| Clock tree | port registers within 30 ps of the mean, `aclk` balanced to `clk` | port registers -10.4 to +22.9 ps (`clk`, SS); `clk` skew 70.2 ps; `aclk` mean 32.6 ps after `clk`'s at SS | sign-off clocks and `make check-clocks`, 2c827cf |
| Power | about 200 mW at full load, 4 mW a SRAM | 201.1 mW on the workload at TT by the power check's per-instance table, 97.0 mW of it the 24 SRAMs (the run's own figure reads 297.1 mW, which seems to count the SRAMs twice) | sign-off power, 2c827cf |
| Static IR drop | at most 2.5% a rail | VDD 1.35%, VSS 2.61% (18.2 mV at the corner SRAMs): **fails** | sign-off IR, 2c827cf with the points of 6c069d8 |
| Equivalence | netlists equal to the RTL | synthesized and final netlists proved equal by the equivalence checker; sign-off equiv passes; sign-off's register-by-register RTL check finds 343 registers whose next state differs: **fails** | CI, 73a2bcf; sign-off, 2c827cf |
| Gate-level bench | the bench on the synthesized and final netlists | 22 of 22 | sign-off gatesim, 2c827cf |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | 15 of 15 items; 26 of 30 and 15 of 20 mutants; 99.6% of lines, 98.8% of branches | sign-off, 2c827cf; CI, 73a2bcf |
| DRC, LVS | the kit's deck; pins and wiring traced | passes: every marker lies in rules that stock blocks break too, on the 154 windows the command draws; LVS passes | sign-off, 2c827cf |
| Modes, scan | SDC by mode, 16 chains, every gate on `scan_en` | sdc, constrained and exceptions pass; 16 chains of 34,508 flip-flops shift; every clock gate's test enable on `scan_en` | sign-off and `make checks`, 2c827cf |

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
- The RTL of every unit at full size, with eight lanes, 24 `fakeram_256x64` macros behind their
  wrappers, ICG clock gates on `scan_en`, and the reset pipelines whose edges the interface gives.
  It is frozen (above).
- The self-checking bench: 11 runs pass in Verilator and in the simulator, on the RTL and, in
  sign-off, on the synthesized and final netlists, with the mutant and coverage bars met. Each of
  the nine surviving mutants is judged in `doc/checks.rst`. The four-state runs leave no control
  output unknown after reset.
- Timing in both modes at every corner: setup +5.3 ps at SS and hold +3.4 ps at FF by the
  sign-off timer, with electrical limits, clocks, constraints and exceptions passing
  (runs record *Timing closure at RTL freeze*).
- The flow from floorplan to GDS with scan stitching, clock tree, routing, a routed ECO stage and
  a threshold swap that holds SLVT under 28%, with no overflow, no router marker and no shape
  above M7; routing, LVS and DRC pass at sign-off.
- A whole sign-off run in both modes on the frozen layout, recorded in `runs/signoff.csv`, with
  every failure in `signoff/pending` (runs record *Sign-off of commit 2c827cf*). `make signoff`
  rebuilt that layout from a clean checkout and ran the command and the project's checks.
- CI, which runs the full-size flow through the ECO stage on every landing, gates it against
  `signoff/pending`, and holds coverage from the freeze on.

Open, each in `signoff/pending` with its figure where sign-off judges it:

- IR drop: VSS reads 2.61% against 2.5% at the four corner SRAMs; VDD reads 1.35%. The VSS bump
  array stands 20 um further in from the corners than the VDD one. More VSS straps over the
  corner macros, or the two rails' arrays swapped, are the next changes to try; both change the
  layout, so the whole sign-off run would have to be repeated.
- RTL check: 343 of 34,601 registers of the final netlist do not match the RTL register by
  register (265 in the scaler's `gain` and `square_mant` and one QR register differ in next
  state, 78 QR registers have no match). The equivalence checker proves both netlists equal to
  the RTL from reset, and the gate-level benches pass, but the registers have not been analysed
  one by one.
- Size: 179,828 synthesized and 204,077 placed cells against about 84,000. The QR array alone
  synthesizes to about 128,000 cells, against 36,000 in the plan, because each lane carries two
  complex multipliers and the solve's block-exponent datapath. Four lanes would still place at
  about 140,000 cells and would double the cycles per precoder (runs record *Sizing run at four
  lanes*), so the block stays at eight lanes. The outline follows from this netlist and is 25%
  wider and taller than the plan's.
- Clock balance: `aclk`'s mean insertion delay is 32.6 ps after that of `clk` at SS on the
  extracted layout (9.2 ps at FF), because the tree stage balances on placement estimates. Paths
  between the clocks meet timing and the port registers stay within 30 ps, so sign-off passes,
  but the balance is not within the tree stage's aim of 10 ps.
- Mutant 98 (a buffer half counted busy in a read-only slot) only moves `csi_tready` by a cycle,
  which the interface does not constrain, so no test can catch it as the interface stands.
- Power reads 201.1 mW by the power check's per-instance table; the run's own power figure,
  297.1 mW, appears to count the SRAMs twice. That reading was not checked further.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
its equivalence proof, the flow at full size through detailed routing with its gate against
`signoff/pending`, the ECO stage, the early sign-off on the placed design, the floorplan and scan
checks, the scan shift simulation and the equivalence proof of the ECO stage's netlist. It took
36 minutes on 15 cores (commit 73a2bcf).

You need the team's tools that `tools/README.rst` lists (synthesis, place and route, simulation
and equivalence), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and `signoff`, the sign-off
command that the project is judged by.

| Command | What it does |
| --- | --- |
| `make ci` | the test command above |
| `make stack` | the M1 to M7 technology LEF, layer map and extraction rules, built from the installed platform |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, into `build/`, each from the database of the stage before |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for SS, TT and FF, netlists, SPEF and SDC |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml` and the project's checks, and lists what failed against `signoff/pending`; `SIGNOFF_ARGS="-j 3 --record"` passes options to the command. It took about 3 hours 20 minutes on 15 cores |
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
