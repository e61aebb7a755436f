# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

![Routed top](runs/tpe_top.png)

The routed top (run 013; run 015 has the same floorplan): the four partitions with their SRAM strips, and the spine of top logic between the rows.

## Status

Not signed off: the top is open on `equiv` and `rtl`. The partition `tpe_partition` gives SIGNOFF PASS in a whole run (run 014, commit db65137). The top
`tpe_top` is routed to GDS and has been run whole through `signoff` on the committed head (run 016, f41ca5d): 27 checks
pass, among them timing in every mode and corner, clocks, routing, DRC, LVS, antennas, IR and the gate-level runs. Only
`equiv` and `rtl` stay open, on the rows in `signoff/pending`. The RTL is frozen at db65137 (its logic at 5d8a1ef).
Figures come from commit f41ca5d (RTL logic unchanged since 5d8a1ef) and the runs named in each row. Run 015 was built
with the same flow less the tap pin rounding, and its timing figures equal run 016's.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.975 (bench), 3.99 (cycle model, D = 8) | bench `throughput`; model note |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload` |
| Readout latency | at most 10 cycles | 9 (request edge to the first transfer) | bench `latency` |
| Setup, every mode, slow corner | 0 ns or more | partition +0.473, top +0.108, flat +0.097 | runs 014, 016; flat timing on run 015 |
| Hold, every mode and corner | 0 ns or more | partition +0.010, top +0.031, flat +0.040 | runs 014, 016; flat timing on run 015 |
| Static IR drop at 1.25 x workload power | 2% (1.0% top, 0.6% partition) | top 0.18%, partition 0.068% (func workload) | runs 016, 014 |
| Hold buffers | under 10% of cell area | partition 1.29%, top 1.06% | `scripts/hold_buffers.tcl` on runs 011 and 015 |
| Shift launch separation | at least 6 ns | 6.93 ns (slow), 7.52 ns (fast) | `scripts/launch_separation.tcl` on run 015 |
| Scan chains | 8, lengths within 2% | 8 chains of 1,689 to 1,694, 0.30% | `scripts/check_chains.tcl` on run 015 |
| Placed top setup | within 5% of the period | +0.39 ns | run 013 placement |
| DRC, LVS | clean | clean at both levels | runs 014, 016 |

### Closed

- Specification, plan, bank pipeline note, constraints note, model note, review table, scan and reset check note (`doc/`).
- Python bit-exact and cycle models, and the two Murphi models (`make model`: both pass).
- RTL of every unit at full size, frozen at db65137; hit-queue depth 8. The segment generator was cut for timing at
  5d8a1ef (top placement from -2.83 ns to +0.39 ns).
- The bench: twelve runs, all passing on the RTL and on both levels' netlists (24 of 24 gate-level runs at the top,
  BIST and TAP included, `build/signoff/lead-top-gatesim`); mutants pass at both levels (28 of 30 at the top); coverage
  99.65% of lines and 99.55% of branches, in CI.
- Partition: routed, ECO stage, views one corner a session, SIGNOFF PASS.
- Top: routed to GDS with zero overflow (run 012 found the cause), clock tree balanced after the muxes, ECO stage with
  hold repair in capture and shift (run 015).
- The project's own checks in `make signoff`: flat timing, hold-buffer share, shift launch separation, chain rules,
  shift simulation on the final netlists, four-state reset simulation, each with bad inputs that must fail. On run 015
  all of them pass (shift simulation of all eight chains through capture and back, 32 s in Verilator).
- `make signoff` rebuilds both levels to GDS and runs the command and these checks.

### Open

- `equiv` and `rtl` at the top: u_part0's eight `scan_in` pins differ from the RTL because the stitcher moves them to
  the top segments' lockup latches. `[[inserted]]` can name only top-level ports, so this is a tool row; the chain
  check, which shows that these pins feed only scan inputs, stands in. Two mapper product bits are undecided by the
  proof (not proven).
- The outline at freeze (partition about 1,679 x 1,121 um, top about 3,480 x 2,715 um, in the plan) is not built yet;
  the layouts are at 1,629 x 1,085 and 3,379 x 2,642 um.
- The sign-off IR check ran the func workload only; the shift workload with all chains has not been run at either
  level.
- Three top mutants survive (clock gate test enable, partition clock mux inversion, configuration offer); the
  specification defines no port behaviour that they change.
- Both levels are larger than planned: 21,579 placed cells per partition against 15,000, and 34,149 at the top
  against 14,000, because exact clipping keeps the segment datapath 33 to 35 bits wide.

## Documents

- `doc/plan.rst`: the implementation plan (structure, rates, latency, budgets, clocking, scan, floorplan, power).
- `doc/interface.rst`: every port and register of both levels, the drawing and readout rules, resets and BIST.
- `doc/bank.rst`: the bank pipeline cycle by cycle.
- `doc/constraints.rst`: clocks, modes, port budgets and timing exceptions of both levels.
- `doc/model.rst`: the Python and Murphi models and their figures.
- `doc/design_review.rst`: the review table.
- `doc/scan_reset_checks.rst`: the chain rules, shift simulation and four-state reset simulation.
- `runs/`: the table of flow runs (`runs/runs.csv`) and a short record of each run that decided something.

## Tools

The project needs the `signoff` command installed on this machine, which is its sign-off: only SIGNOFF PASS from it is
signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator 5, Icarus Verilog, Python 3,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs rumur (Debian package).

## Building and testing

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test, bench, mutants and coverage at both levels, the partition flow through placement with its checks, the early constraint runs at both levels, and the floorplan rule script |
| `make model` | the two Murphi models (outside CI) |
| `make flow-partition-place`, `make flow-top-place` | each level through placement |
| `make flow-partition-route`, `make flow-top-route` | each level to GDS, with the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks (`signoff-timing`, `sim-signoff` and their bad inputs); hours |

`.ci/run` installs what it needs and calls `make test`. Results go to `build/`, which may be a link to a cache folder.
