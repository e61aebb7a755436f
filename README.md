# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

<img src="runs/tpe_top.png" width="450" alt="Routed top of run 022">

The routed top of run 022: the four partitions with their SRAM strips, and the spine of top logic between the rows.

## Status

The block is not signed off yet. In run 022 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 48901ed)
all four sign-off runs give SIGNOFF PASS (`tpe_partition`, `tpe_partition-shift`, `tpe_top` and `tpe_top-shift`), and
the project's own checks pass except the strict antenna check, listed in `signoff/pending`. The figures below come from
run 022 at commit 48901ed, apart from the strict check's partition probe, a later script run on run 022's partition.
The commits that prepare run 023 are not in them.

| Target | Limit | Measured | From |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.975 | bench `throughput` |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload` |
| Readout latency | at most 10 cycles | 9 | bench `latency` |
| Setup, every mode, slow corner | 0 ns or more | partition +0.089, top +0.193, flat +0.098 ns | run 022 |
| Hold, every mode and corner | 0 ns or more | partition +0.006, top +0.064, flat +0.047 ns | run 022 |
| Static IR drop, func workload | 2% at 1.25 x power (1.0% top, 0.6% partition) | top 0.204%, partition 0.061% | run 022 |
| Static IR drop, shift workload | as above | top 0.085%, partition 0.018% | run 022 |
| Hold buffers | under 10% of cell area | partition 1.27%, top 0.84% | run 022 |
| Shift launch separation | at least 6 ns | 6.84 ns | run 022 |
| Scan chains | 8, lengths within 2% | 1,689 to 1,694 flops, 0.30% | run 022 |
| DRC, LVS, antenna | clean | clean at both levels | run 022 |
| Antenna, strict deck (own check) | no gate over the kit's ratio | top 1 gate (249.4), partition probe 2 gates | run 022 |
| Die area | partition 1.83 to 1.95 mm2, top at most 9.8 mm2 | partition 1.767, top 8.926 mm2 | run 022 |

### Closed

- Specification, plan and notes under `doc/`, the Python and Murphi models, and the RTL at full size, frozen at
  db65137 with a hit-queue depth of 8.
- The bench: twelve runs passing on the RTL and on both levels' netlists, mutants passing at both levels, coverage above
  99% of lines and branches.
- Both levels routed to GDS with SIGNOFF PASS for the func and the shift workload.
- `make signoff` rebuilds both levels from a clean checkout and runs every check (run 020, exit 0).

### Open

These are being worked on and will be brought up to date after run 023.

- The strict antenna check fails on the top's GDS of run 022: the hold buffer behind `hit_word[24]` in `u_part3` at a
  cumulative Metal3 ratio of 249.4 against 200, and the check's partition probe marks that gate and the one behind
  `rd_req_valid` (review row S12). Commit 48ef7aa fixes a diode beside every input pin at the floorplan, and the
  rebuild of both levels on it is not yet done.
- The partition's setup margin is +0.089 ns (+0.336 ns in run 020), and run 022's worst path was not read.
- The outline at freeze is not built yet. The layouts of run 022 are at 1,629 x 1,085 um and 3,379 x 2,642 um, and the
  partition is below its die-area goal. Commit 48ef7aa sets the partition at 1,680.00 x 1,122.66 um, which puts the
  top at about 3,481 x 2,720 um, and run 023 is to build both.
- Three top mutants survive (clock gate test enable, partition clock mux inversion, configuration offer).
- Both levels are larger than planned (22,222 placed cells per partition against 15,000, about 34,000 at the top
  against 14,000), because exact clipping keeps the segment datapath 33 to 35 bits wide.
- In run 022 the flow's stages before the ECO timed on the platform's wire estimates, and only the ECO stage saw the
  sign-off's corner capacitance. Commit 48ef7aa times every stage with it.

The figures in full, with every closed and open item, are in `doc/status.rst`, and the integration notes for the chip
team are in `doc/integration.rst`. The other notes under `doc/` are the implementation plan, the interface
specification, the bank pipeline, the timing constraints, the models, the design review, the scan and reset checks and
the strict antenna check. `runs/` keeps the table of flow runs and a record of each run that decided something.

## Tools

The `signoff` command installed on this machine is the project's sign-off, and only SIGNOFF PASS from it is signed off.
The build also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator 5, Icarus Verilog, Python 3,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs rumur.

## Testing

CI runs `.ci/run`, which calls

    make test NUM_CORES=8 SIGNOFF_CORES=3

This runs the model self-test, the bench, mutants and coverage at both levels, the partition flow through placement
with its checks, the early constraint runs at both levels, the floorplan rule script and the strict antenna check on
its bad inputs. The other targets, the run times and the run records are described in `doc/flow.rst`.
