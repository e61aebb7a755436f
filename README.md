# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

![Routed partition](runs/tpe_partition.png)

The routed partition (run 005 and its ECO), four SRAMs along the north and south edges.

## Status

Not signed off. The partition `tpe_partition` gives SIGNOFF PASS in a whole run (run 011); the project's own scripts are
not written yet, so the partition is not signed off either. The RTL is at full size and passes all twelve bench runs and
the mutant bars at both levels. The top has been placed and its clock tree built, but it is not routed. Figures below come from commit d17e9d7 unless a row names a run.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.998 (bench), 3.99 (cycle model, D = 8) | bench `throughput`; model note |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload` |
| Readout latency | at most 10 cycles | 9 (request edge to the first transfer; `m_axis_tvalid` rises at 8) | bench `latency` |
| Partition setup, slow corner, every mode | 0 ns or more | +0.473 ns | partition sign-off run (run 011) |
| Partition hold, fast corner, every mode | 0 ns or more | +0.010 ns | partition sign-off run (run 011) |
| Partition static IR drop | at most 0.6% | 0.068% (bench workload) | partition sign-off run (run 011) |
| Partition DRC, LVS, antennas, routing | clean | clean | partition sign-off run (run 011) |
| Partition hold buffers | under 10% of cell area | 1.3% | run 010 record |
| Top setup after its clock tree | within 5% of the period (-0.43 ns) at placement | -2.21 ns, all in the segment generator | run 008 |
| Top static IR drop | at most 1.0% | 0.93% at the worst top cell, an estimate with flat activity | run 006 |
| Top routing, GDS, sign-off | | not done; trial global route overflowed at the partitions' side pins | run 008 |

### Closed

- Specification, plan, bank pipeline note, constraints note, model note and review table (`doc/`).
- Python bit-exact and cycle models, and the two Murphi models (`make model`: both pass).
- RTL of every unit at full size; hit-queue depth 8 (the plan's "Hit-queue depth").
- The testbench: twelve runs, all passing on the RTL; mutants pass at both levels; coverage, gate-level runs and every
  layout, timing and deck check pass at the partition level.
- Constraints of both levels in all four modes; early constraint runs pass at both levels.
- Partition flow to GDS with its own clock-tree, ECO and view scripts (`make flow-partition-route`); floorplan rule
  script in CI.

### Open

- The top's setup at placement and after its tree misses the 5% goal in the segment generator
  (`u_segment.u_step`, -2.21 ns after the tree); the RTL needs another pipeline cut there.
- The top is larger than planned (about 36,600 placed cells against 14,000), which made its spine 340 um high; its trial
  global route overflowed at the partitions' side pins, which needs a floorplan change (margins or pin places).
- Top clock tree, routing, GDS and its sign-off run; the IR runs on the two workloads at the top.
- The project's own sign-off scripts (flat timing, shift simulation on the netlists, four-state reset simulation,
  hold-buffer share, chain rules, shift launch separation) and `make signoff`.
- Six top-level mutants survive (26 of 30 caught, the bar): two in the clipper's idle and bound logic, one reset of a
  partition response register, two in test-mode clocking, one in the configuration offer.
- RTL freeze, coverage in CI, and the outline at freeze.
- The scan chains exist only in the layout netlists, so the bench's shift run checks the flush only on those.

## Documents

- `doc/plan.rst`: the implementation plan (structure, rates, latency, budgets, clocking, scan, floorplan, power).
- `doc/interface.rst`: every port and register of both levels, the drawing and readout rules, resets and BIST.
- `doc/bank.rst`: the bank pipeline cycle by cycle.
- `doc/constraints.rst`: clocks, modes, port budgets and timing exceptions of both levels.
- `doc/model.rst`: the Python and Murphi models and their figures.
- `doc/design_review.rst`: the review table.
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

`.ci/run` installs what it needs and calls `make test`. Results go to `build/`, which may be a link to a cache folder.
