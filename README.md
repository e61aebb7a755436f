# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

![Routed top](runs/tpe_top.png)

The routed top of run 022: the four partitions with their SRAM strips, and the spine of top logic between the rows.
`runs/tpe_partition.png` shows the partition of the same run.

## Status

Both levels give SIGNOFF PASS for both IR workloads: `tpe_partition`, `tpe_partition-shift`, `tpe_top` and
`tpe_top-shift` (run 022, commit 48901ed). One own check fails: the strict antenna check finds one gate over the ratio
in the top's GDS, and two in its partition probe, which was added after 48901ed and run on run 022's layout (listed in `signoff/pending` under `antenna_strict`); the other own
checks pass. Run 022 is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 48901ed (1 h 50 min, the
partition's stages before its ECO taken from run 021, whose inputs are unchanged; exit 1 on that check alone), which
also renewed `runs/signoff.csv`. Later commits change the strict check's partition probe and documents only. RTL
frozen at db65137 (its logic at 5d8a1ef). Figures come from run 022 (commit 48901ed) unless a row names another run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.975 (bench), 3.99 (cycle model, D = 8) | bench `throughput`; model note |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload` |
| Readout latency | at most 10 cycles | 9 (request edge to the first transfer) | bench `latency` |
| Setup, every mode, slow corner | 0 ns or more | partition +0.089, top +0.193, flat +0.098 | run 022 |
| Hold, every mode and corner | 0 ns or more | partition +0.006, top +0.064, flat +0.047 | run 022 |
| Static IR drop, func workload | 2% at 1.25 x power (1.0% top, 0.6% partition) | top 0.204% at 166.9 mW, partition 0.061% at 33.66 mW | run 022 |
| Static IR drop, shift workload | as above | top 0.085% at 63.8 mW, partition 0.018% at 11.97 mW | run 022 (`-shift` runs) |
| Hold buffers | under 10% of cell area | partition 1.27%, top 0.84% | `scripts/hold_buffers.tcl` on run 022 |
| Shift launch separation | at least 6 ns | 6.84 ns (slow) | `scripts/launch_separation.tcl` on run 022 |
| Scan chains | 8, lengths within 2% | 8 chains of 1,689 to 1,694, 0.30% | `scripts/check_chains.tcl` on run 022 |
| Clock-pin slew | sign-off limit | 57 ps at the top, 40 ps in the partition | run 022 |
| DRC, LVS, antenna | clean | clean at both levels | run 022 |
| Antenna, strict deck (own check) | no gate over the kit's ratio | partition clean; top: 1 gate at a Metal3 ratio of 249.4 (run 021: 4 gates, 512 to 760); partition probe: 2 gates | `make antenna-strict` in run 022; the probe, added after 48901ed, run by its two scripts on run 022's partition |

### Closed

- Specification, plan, bank pipeline note, constraints note, model note, review table, scan and reset check note (`doc/`).
- Python bit-exact and cycle models, and the two Murphi models (`make model`: both pass).
- RTL of every unit at full size, frozen at db65137; hit-queue depth 8. The segment generator was cut for timing at
  5d8a1ef (top placement from -2.83 ns to +0.39 ns).
- The bench: twelve runs, all passing on the RTL and on both levels' netlists (gate-level runs of both levels, BIST and
  TAP included, in the sign-off runs of run 022); mutants pass at both levels; coverage above 99% of lines and branches,
  in CI.
- Partition: routed, ECO stage timed with the sign-off's corner capacitance, views one corner a session, SIGNOFF PASS
  for both IR workloads.
- Top: routed to GDS with zero overflow, clock tree balanced after the muxes, ECO stage timed with the sign-off's
  corner capacitance (slow x1.12, fast x0.88), SIGNOFF PASS for both IR workloads. The capture pass's hold buffers on
  three partition outputs had broken the Metal2 antenna ratio (run 018); the ECO now drives such a net from a buffer
  beside the partition pin (run 019, review row S10). `equiv` and `rtl` pass with `u_part0`'s rewired `scan_in` pins
  held at 0 beside `scan_en` (Timing constraints, section Sign-off settings).
- Both IR workloads at both levels: func (readout during drawing) and shift (all chains, staggered scan clocks), each a
  whole sign-off run.
- `make signoff` rebuilds both levels to GDS and runs `make signoff-checks`: the command on both levels for both
  workloads and the project's own checks (flat timing, hold-buffer share, shift launch separation, chain rules, shift
  simulation on the final netlists, four-state reset simulation, strict antenna check, each with bad inputs that must
  fail). Run 020 ran it as one command from a fresh clone (commit 5b64a57, exit 0); the netlists came out identical to
  those of runs 018 and 019.
- SRAM inputs on long nets get antenna diodes (review row S11): the strict antenna check (Strict antenna check) passes
  on the partition's GDS of runs 021 and 022, where run 020's partition had three SRAM gates at ratios up to 222.9.

### Open

- The strict antenna check fails on the top's GDS of run 022 (`signoff/pending`, `antenna_strict`): the hold buffer
  behind the `hit_word[24]` pin of `u_part3` hangs on the top's Metal3 wire at a cumulative ratio of 249.4 against
  200, and the check's partition probe marks it and the one behind `rd_req_valid` (review row S12). In run 021 four
  gates behind `rd_req_valid` were marked at the top (512 to 760); the diodes that commit 48901ed puts beside the gates
  behind input pins mended those, but near the pins the legalizer set them 22 to 34 um away, where the router joins
  them above the pin's metal. The sign-off's antenna check passes the top. Not yet done: a diode fixed beside each
  input pin before global placement, and a rebuild of both levels.
- The partition's setup margin is +0.089 ns (run 022; +0.336 ns in run 020). In run 021 (+0.091 ns) the worst path ran
  from the decay configuration register through two weak fanout buffers into `u_bank1`, rebuffered after the SRAM
  diodes changed the placement around the pins; run 022's worst path was not read.
- The outline at freeze (partition about 1,679 x 1,121 um, top about 3,480 x 2,715 um, in the plan) is not built yet;
  the layouts are at 1,629 x 1,085 and 3,379 x 2,642 um.
- Three top mutants survive (clock gate test enable, partition clock mux inversion, configuration offer); the
  specification defines no port behaviour that they change.
- Both levels are larger than planned: 22,222 placed cells per partition against 15,000, and about 34,000 at the top
  against 14,000, because exact clipping keeps the segment datapath 33 to 35 bits wide.
- The flow's stages before the ECO time on the platform's wire estimates; only the ECO stage sees the sign-off's
  corner capacitance (Timing constraints, section Not yet checked).

## Documents

- `doc/plan.rst`: the implementation plan (structure, rates, latency, budgets, clocking, scan, floorplan, power).
- `doc/interface.rst`: every port and register of both levels, the drawing and readout rules, resets and BIST.
- `doc/bank.rst`: the bank pipeline cycle by cycle.
- `doc/constraints.rst`: clocks, modes, port budgets and timing exceptions of both levels.
- `doc/model.rst`: the Python and Murphi models and their figures.
- `doc/design_review.rst`: the review table.
- `doc/scan_reset_checks.rst`: the chain rules, shift simulation and four-state reset simulation.
- `doc/antenna_check.rst`: the strict antenna check.
- `runs/`: the table of flow runs (`runs/runs.csv`) and a short record of each run that decided something.

## Tools

The project needs the `signoff` command installed on this machine, which is its sign-off: only SIGNOFF PASS from it is
signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator 5, Icarus Verilog, Python 3,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs rumur (Debian package).

## Building and testing

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test, bench, mutants and coverage at both levels, the partition flow through placement with its checks, the early constraint runs at both levels, the floorplan rule script, and the strict antenna check on its bad input |
| `make model` | the two Murphi models (outside CI) |
| `make flow-partition-place`, `make flow-top-place` | each level through placement |
| `make flow-partition-route`, `make flow-top-route` | each level to GDS, with the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, then `make signoff-checks`: `signoff run` on each level for the func and the shift workload, side by side, and the project's own checks (`signoff-timing`, `sim-signoff`, `antenna-strict` and their bad inputs); 2 h 24 min at 8 flow threads (run 020), 2 h 12 min (run 021) |

`.ci/run` installs what it needs and calls `make test`. Results go to `build/`, which may be a link to a cache folder.
