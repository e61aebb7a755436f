# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

<img src="runs/tpe_top.png" width="450" alt="Routed top of run 026">

The routed top of run 026: the four partitions with their SRAM strips, and the spine of top logic between the rows.

## Status

Release 1.0 is commit 9beebf6. Run 026 is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit:
it rebuilt both levels from the RTL and gave SIGNOFF PASS for `tpe_partition`, `tpe_partition-shift`, `tpe_top` and
`tpe_top-shift`, with every own check passing and `signoff/pending` empty. The same four runs pass with `--release`
on its layouts, and `make views` builds and checks the hand-off views from them (`runs/026-release-1.0.rst`). The
figures below come from run 026. Later commits add bench tests and documents only, and the layouts stay those of the
release.

| Target | Limit | Measured | From |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.975 | bench `throughput`, run 026 |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload`, run 026 |
| Readout latency | at most 10 cycles | 9 | bench `latency`, run 026 |
| Setup, every mode, slow corner | 0 ns or more | partition +0.152, top +0.191, flat +0.186 ns | run 026 |
| Hold, every mode and corner | 0 ns or more | partition +0.049, top +0.040, flat +0.042 ns | run 026 |
| Static IR drop, func workload | 2% at 1.25 x power (1.0% top, 0.6% partition) | top 0.197%, partition 0.050% | run 026 |
| Static IR drop, shift workload | as above | top 0.090%, partition 0.024% | run 026 |
| Hold buffers | under 10% of cell area | partition 1.52%, top 1.05% | run 026 |
| Shift launch separation | at least 6 ns | 6.70 ns | run 026 |
| Scan chains | 8, lengths within 2% | 1,689 to 1,694 flops, 0.30% | run 026 |
| DRC, LVS, antenna | clean | clean at both levels | run 026 |
| Antenna, strict deck (own check) | no gate over the kit's ratio | partition, its probe and top clean | run 026 |
| Die area | partition 1.83 to 1.95 mm2, top at most 9.8 mm2 | partition 1.886, top 9.432 mm2 | run 026 |
| Routed utilization (own check) | partition 50.5% to 53.5% | 52.2% | run 026 |
| Mutants caught | at least 85% | partition 96.7%, top 96.7% (release 1.0: partition 86.7%) | run 027 |

### Closed

- Release 1.0 (commit 9beebf6): one `make signoff` from a clean checkout (run 026) with SIGNOFF PASS for both levels
  and both workloads, every own check passing and `signoff/pending` empty, and the four runs with `--release`.
- Specification, plan and notes under `doc/`, the Python and Murphi models, and the RTL at full size, frozen at
  db65137 with a hit-queue depth of 8.
- The bench: twelve runs passing on the RTL and on both levels' netlists, mutants passing at both levels (partition
  86.7% in release 1.0, 96.7% with the bench tests of run 027; top 96.7%), coverage of 99.4% or more of lines and
  branches.
- Both levels on the outline at freeze (partition 1,680.00 x 1,122.66 um, top 3,480.64 x 2,709.84 um), routed to GDS.
- Input pins of both levels with a diode fixed beside the pin, and every pin of both abstracts with antenna areas.
- Hand-off views of both levels from `make views` (GDS, LEF, Liberty with a hold view at three corners, netlists, SPEF,
  SDC of each mode), checked against their own layouts (Hand-off views note).
- Integration notes for the chip team (`doc/integration.rst`).
- The strict antenna check passes on both levels' GDS and on the partition's probe (review rows 17, S12, S15).

### Open

- Three mutants survive, one of thirty at each level and one control mutant of the partition, because no port rule
  shows them on the RTL (Status, section Open). The top's survivor is the test enable of one queue entry's clock gate,
  which matters only in test modes. The netlist's shift simulation shifts through that entry's flops with the test
  enable high.
- The partition's least setup margin is +0.152 ns, a scan output path in func (a lockup latch driving 172 fF to its
  port buffer), left as it is.
- Both levels are larger than planned (22,454 placed cells per partition against 15,000, 34,827 at the top against
  14,000), because exact clipping keeps the segment datapath 33 to 35 bits wide.

The figures in full are in `doc/status.rst`, and the run records are under `runs/` (`runs/runs.csv` lists every run).
The other notes under `doc/` are the implementation plan, the interface specification, the bank pipeline, the timing
constraints, the models, the design review, the scan and reset checks, the strict antenna check and the hand-off views.

## Tools

The `signoff` command installed on this machine is the project's sign-off, and only SIGNOFF PASS from it is signed off.
The build also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator 5, Icarus Verilog, Python 3,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs rumur.

## Testing

CI runs `.ci/run`, which calls

    make test NUM_CORES=8 SIGNOFF_CORES=3

This runs the model self-test, the bench, mutants and coverage at both levels, the partition flow through placement
with its checks, the early constraint runs at both levels, and the floorplan rules, the strict antenna check and the views check on
their bad inputs. The other targets, the run times and the run records are described in `doc/flow.rst`.
