# Jasper-JTP

Jasper-JTP is a coordinated joint-transmission zero-forcing precoder for the 6 GHz radio of a
Wi-Fi 8 access point. For every tone group it takes the stacked channel of four access points
with four antennas each and up to eight user streams from the CSI buffer, orthogonalizes it by
modified Gram-Schmidt in an eight-lane QR array, solves for the zero-forcing weights, scales each
user's weights so that no access point exceeds its power limit, and sends the 16 x 8 weight
matrix to the PHY's spatial mapper. It is one hardened block, `jtp` (top module `jtp_top`),
built in ASAP7 on a stack cut to M7 and clocked at 1.44 GHz. The design is not signed off: the whole sign-off run of commit a84b3f1 passes 26 checks, clocks among them, and ends with an error in one, the register-by-register RTL check, whose random runs moved nothing behind the listed retimed registers (runs record *Sign-off of commit a84b3f1*). The block is also 2.4 times the planned cell count. The table below still gives the figures of the run of commit bda0add; the run of commit a84b3f1 gave setup +7.8 ps, hold +1.6 ps, 240 cycles per precoder on a five-buffer workload, 219.4 mW and 202,161 placed cells.

![Final database of commit bda0add: cell density in the band between the two rows of 24 buffer macros, drawn by make layout-picture](doc/layout.png)

## Targets and results

The figures come from `make signoff SIGNOFF_ARGS="-j 3 --record"` on commit bda0add, which
rebuilt synthesis, every layout stage and the views from the committed files and then ran
`signoff run signoff/jtp.toml -j 3 --record` in full and the project's checks (runs record
*Sign-off of commit bda0add*, with excerpts of the report; the command's figures are in
`runs/signoff.csv`). The RTL is that of commit fde44b4. Later commits change documents and
records only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock `clk` | 1.44 GHz (694.444 ps) at SS, 21 ps setup uncertainty | setup WNS +23.2 ps by the sign-off timer (functional mode, SS); +15.0 ps, TNS 0 by the flow after the ECO | sign-off and flow, bda0add |
| Hold | 8 ps uncertainty, every corner | +2.5 ps at FF, +5.9 ps at TT, +10.1 ps at SS by the sign-off timer (worst at FF: `phy_ready` to an output register) | sign-off, bda0add |
| Register clock `aclk` | 720 MHz, synchronous with `clk` | met; every path between the two clocks timed | sign-off, bda0add |
| Scan shift mode | 100 MHz | setup +4.53 ns, hold +2.5 ps | sign-off, bda0add |
| Throughput | at most 256 cycles per precoder at eight lanes | 238 on the workload; 240 a tone group in a sustained 1,000-tone-group frame | sign-off bench and `make check-frame-time`, bda0add |
| 1,000-tone-group frame | under 180 us | 167.5 us (241,225 cycles, 240 a tone group, in the bench's `long_frame` run) | `make check-frame-time`, bda0add |
| Size | about 84,000 placed cells and 24 macros | 178,732 synthesized, 202,043 placed after the ECO (fill, tap and decap left out), 24 macros: **fails** | `make check-cells`, bda0add |
| SLVT share | at most 28% of instances | 26.9% after synthesis, 25.8% on the final layout | flow, bda0add |
| Outline | 1.6:1 at 58% starting utilization, fixed at freeze | 344.034 x 216.000 um (1.593:1), 57.9% at the floorplan | flow, bda0add |
| Layers | signals on M2 to M7, no shape above M7, grid at most about 30% of M6 and M7 | no shape above M7 in the GDS; grid takes 27.7% of M6 and 28.0% of M7 over the logic | flow and `make track-report`, bda0add |
| Routing | no overflow, no router violation | 0 overflow, 0 router markers; sign-off routing passes (6 of 6) | flow and sign-off, bda0add |
| Clock tree | port registers within 30 ps of the mean, `aclk` balanced to `clk` | `clk` skew 53.1 ps; one port register, `u_buffer_0.u_sram_h1_m0.macro_enable`, 39.6 ps after the mean at SS against 34.7 ps: **fails**; `aclk` mean 18.3 ps after `clk`'s at SS, -0.6 ps at FF | sign-off clocks and `make check-clocks`, bda0add |
| Power | about 200 mW at full load, 4 mW a SRAM | 298.1 mW by the run's figure at TT on the workload; its parts (internal 155.5, switching 42.8, leakage 3.7 mW) add up to 202.1 mW, and the macros' 193.1 mW seems to be counted twice in the total (not analysed further) | sign-off power, bda0add |
| Static IR drop | at most 2.5% a rail | 1.66% (11.6 mV) on the worst rail: passes | sign-off IR, bda0add |
| Equivalence | netlists equal to the RTL | synthesized and final netlists proved equal by the equivalence checker (CI on bda0add); sign-off equiv passes (6 of 6); the register-by-register RTL check passes (7 of 7), with the moved registers listed under `[[retimed]]` | CI and sign-off, bda0add |
| Gate-level bench | the bench on the synthesized and final netlists | 24 of 24 | sign-off gatesim, bda0add |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | bench 16 of 16 items; mutants 86.7% (26 of 30) and 75.0% (15 of 20); coverage passes (3 of 3; 99.6% of lines and 98.8% of branches in CI on commit 49504b8) | sign-off, bda0add |
| DRC, LVS | the kit's deck; pins and wiring traced | 0 judged violations on the 154 windows that the command draws (337,315 markers in 14 rules that stock blocks break too are not judged); LVS passes (7 of 7) | sign-off, bda0add |
| Modes, scan | SDC by mode, 16 chains, every gate on `scan_en` | sdc, constrained and exceptions pass; 16 chains of 34,509 flip-flops shift; every clock gate's test enable on `scan_en` | sign-off and `make checks`, bda0add |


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

Closed:

- The specification, the interface, the datapath and scaler sections and the review table
  (`doc/design_review.rst`, DR-01 to DR-20), with a bit-exact reference model that generates the
  bench's vectors. DR-16 to DR-20 each have their directed test or run.
- The RTL of every unit at full size, with eight lanes and 24 `fakeram_256x64` macros.
- The bench in Verilator and the simulator, the gate-level benches, mutants and coverage, and the
  1,000-tone-group frame at 167.5 us (`make check-frame-time`).
- Timing in both modes at every corner by the sign-off timer (setup +23.2 ps, hold +2.5 ps), with
  electrical limits, constraints and exceptions passing. The scan inputs' hold, which failed on
  the layout of commit b2078c1 by 7.5 ps, is mended in the ECO stage (runs record *Hold at the
  scan inputs*).
- Static IR drop (1.66%), DRC, LVS, routing, equivalence and the register-by-register RTL check
  at sign-off on commit bda0add.
- CI (`.ci/run`, `make ci`) passed on a fresh clone of commit bda0add with an empty HOME in 33
  minutes.

Open (each in `signoff/pending`):

- RTL check: on the layout of commit a84b3f1 the command's register-by-register check ended in an
  error twice (its random runs moved nothing behind `[[retimed]]`); the cause is not found.
- Release 1.0 (a whole run without `--record` on the release commit) was not run.

- Size: 202,161 placed cells (commit a84b3f1) against about 84,000. The QR array alone synthesizes to about
  128,000 cells against 36,000 in the plan; four lanes would still place about 140,000 and double
  the cycles per precoder (runs record *Sizing run at four lanes*).

Weaknesses found and not mended:

- Power: the run's figure (298.1 mW) appears to count the SRAMs twice; its parts add up to
  202.1 mW. Not analysed further.
- Hold margins at the ports are thin (+2.5 ps at FF, `phy_ready`), because the flow picks the
  ports' reference register differently from sign-off; only the scan inputs get a margin.
- The ECO's scan-input hold repair added 977 buffers on 953 nets for 11 failing endpoints; why
  it spread so far was not analysed.
- The sign-off bench list holds at most 12 runs and leaves out `long_frame`, so a mutant that
  turns the solve's slot rule off would survive sign-off's mutant check; only
  `make check-frame-time` sees it (`doc/checks.rst`). The scaler's unit bench replays the QR
  program without the slot rule's yields.
- Mutant 98 only moves `csi_tready` by a cycle, which the interface does not constrain.
- The interference limit in `doc/datapath.rst` (k squared times 2 to the -13) exceeds 0 dB above
  a condition number of about 90, so no null is promised there.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the project's tests and unit
benches, the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and
its equivalence proof, the flow at full size through detailed routing with its gate against
`signoff/pending`, the ECO stage, the early sign-off on the placed design, the floorplan and scan
checks, the scan shift simulation and the equivalence proof of the ECO stage's netlist. It took
33 minutes on 15 cores (commit bda0add).

You need the team's tools that `tools/README.rst` lists (synthesis, place and route, simulation
and equivalence), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and `signoff`, the sign-off
command that the project is judged by.

| Command | What it does |
| --- | --- |
| `make ci` | the test command above |
| `make stack` | the M1 to M7 technology LEF, layer map and extraction rules, built from the installed platform |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, into `build/`, each from the database of the stage before |
| `make views` | hand-off views: GDS, abstract LEF, Liberty for SS, TT and FF, netlists, SPEF and SDC |
| `make signoff` | rebuilds every stage from a clean checkout, runs `signoff run signoff/jtp.toml` and the project's checks, and lists what failed against `signoff/pending`; `SIGNOFF_ARGS="-j 3 --record"` passes options to the command. It took about 3 hours 30 minutes on 15 cores (commit bda0add) |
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
