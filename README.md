# Trajectory persistence engine

The I/Q trajectory persistence engine of a vector signal analyzer. Samples arrive on AXI4-Stream, are mapped to a
256 x 256 grid, and every pixel on the line from each point to the next increments an 8-bit count. The display controller
reads the image back a line at a time, and each count read is decayed and written back. Registers sit on AHB-Lite, and
memory BIST and an IEEE 1149.1 TAP are built in. The block is implemented in IHP SG13G2 at 117.5 MHz (8.51 ns) as a top
level, `tpe_top`, with four copies of one hardened partition, `tpe_partition`, each holding four 512 x 64 SRAMs.

<img src="runs/tpe_top.png" width="450" alt="Routed top of run 031">

The routed top of run 031: the four partitions with their SRAM strips, and the spine of top logic between the rows.

## Status

Main is signed off by run 031 (`runs/031-status-reset.rst`). It keeps the BIST status copy in order at a core reset
(commit 3666bb6): the copy's fail bits have no reset and keep the last run's values while `rst_n` is low, so done
never reads 1 without its run's fail bits, also around an assertion of `rst_n`. The top was laid out again. Its first
layout missed setup by 0.039 ns, from a test-mode hold buffer on a func path, and the ECO's test-mode passes now keep
their buffers off nets that are tight in func (commits 53a5f04 and 6bd457f). SIGNOFF PASS for `tpe_partition` and
`tpe_partition-shift` (at 05abbb9, on run 030's partition, whose inputs did not change) and for `tpe_top` and
`tpe_top-shift` (at 1481122, on the top built at 6bd457f), and every own check of `make signoff` passed. `make views`
builds and checks the hand-off views of these layouts. The figures below come from run 031. `signoff/pending` is
empty. Run 031 is not one `make signoff` from a clean checkout: its checks ran as separate targets after the top's ECO
was rerun (the run record names them). Later commits change documents and the status bench's time-out only.

Release 1.1 is commit 648eacd (run 029) and is the last release. Of the `--release` runs only the partition's ran
after run 031 (at c3ca82b, SIGNOFF PASS), and no release was made.
No ECO script or metal patch of an earlier layout is left that the current one no longer needs.

| Target | Limit | Measured | From |
|---|---|---|---|
| Sustained rate, random segments | at least 3.8 increments a cycle | 3.975 | bench `throughput`, run 031 |
| Frame readout | at most 8,192 cycles | 8,192 | bench `workload`, run 031 |
| Readout latency | at most 10 cycles | 9 | bench `latency`, run 031 |
| Setup, every mode, slow corner | 0 ns or more | partition +0.152, top +0.483, flat +0.478 ns | run 031 |
| Hold, every mode and corner | 0 ns or more | partition +0.049, top +0.030, flat +0.035 ns | run 031 |
| Static IR drop, func workload | 2% at 1.25 x power (1.0% top, 0.6% partition) | top 0.205%, partition 0.050% | run 031 |
| Static IR drop, shift workload | as above | top 0.091%, partition 0.024% | run 031 |
| Grid current density (own check) | DC limits of the technology LEF at fast-corner power x 1.25 | worst 81.4% of the limit (top, Via1 to Via4, func), partition 60.9% | run 031 |
| Hold buffers | under 10% of cell area | partition 1.52%, top 0.75% | run 031 |
| Shift launch separation | at least 6 ns | 6.73 ns | run 031 |
| Scan chains | 8, lengths within 2% | 1,691 to 1,696 flops, 0.30% | run 031 |
| Timed shift simulation (own check) | every chain, fast and slow corner SDF | passes at both levels and corners (top one chain at a time on its scan path) | run 031 |
| BIST fault injection (own check) | exactly the failing SRAM flagged | every fault class, all 16 SRAMs, on the RTL and both netlists | run 031 |
| BIST command and status crossings (own check and bench) | commands with the source clock stopped, done never without its fail bits, also at `rst_n` | pass on the RTL (status with delayed fail bits and 32 resets after failing runs) and in the bench on both netlists | run 031 |
| DRC | clean, kit's main and extra rules | clean at both levels, 862 rules | run 031 |
| LVS, antenna | clean | clean at both levels | run 031 |
| Antenna, strict deck (own check) | no gate over the kit's ratio | partition, its probe and top clean | run 031 |
| Die area | partition 1.83 to 1.95 mm2, top at most 9.8 mm2 | partition 1.886, top 9.432 mm2 | run 031 |
| Routed utilization (own check) | partition 50.5% to 53.5% | 52.2% | run 031 |
| Mutants caught | at least 85% | partition 96.7%, top 93.3% | run 031 |

### Closed

- The BIST status crossing (run 031): with done and the fail bits delayed against each other at the synchronizers, at
  the starts and ends of runs and at 32 assertions of `rst_n` after failing runs across one `hclk` and one `tck`
  period, no edge or read shows done 1 without its run's fail bits (`make bist-status-rtl`, and
  `make bist-status-bad` on four bad copies). The specification says what a read shows while `rst_n` is low and after
  the release, that the fail bits are unknown after power-up and after scan test until the first clear after a release
  of `rst_n` (review row 34), and two sentences on BIST commands and status were corrected.
- The BIST command crossing (run 030, and the bench on run 031's netlists): starts from the TAP with TCK stopped after
  Update-DR, also with `trst_n` 10 periods later, and from AHB with HCLK stopped, each with the readies down within 6
  core cycles, in the bench on the RTL and both netlists.
- The specification gives the readies after `rst_n` with `hresetn` released later, the 526th or 527th edge, BIST
  commands around `rst_n`, the readies after an abort and the other rules of review row 31.
- Release 1.1 (commit 648eacd, runs 028 and 029) and release 1.0 (commit 9beebf6, run 026), each with SIGNOFF PASS
  for both levels and both workloads, with and without `--release`, and every own check of `make signoff` passing.
- The kit's extra DRC rules run in the plain sign-off runs of `make signoff`, with no marker.
- BIST is shown to flag exactly the failing SRAM for every injected fault class, through `bist_fail`, `BIST_STATUS`
  and the TAP, on the RTL and on both final netlists (`make bist-faults-rtl`, `make bist-faults-netlist`).
- The grid's current density is within the LEF's DC limits at both levels and workloads (`make grid-current`).
- The timed shift simulation with SDF from the sign-off's extraction passes through every chain at the fast and slow
  corners, at the partition and across the staggered crossings of the top, and fails as it must on late lockup
  latches and crossings.
- The specification, plan and notes under `doc/`, the models, the bench (twelve runs on the RTL and both netlists,
  mutants and coverage above their limits), both levels on the outline at freeze, the hand-off views and the
  integration notes (`doc/integration.rst`).

### Open

- The status crossing's order rests on a gap of 8 core cycles that the crossings check does not judge. It is tested
  on the RTL only, with the delays forced by the status bench, and no metastable first stage is modelled. Its resets
  each follow a finished run, and none comes during a run or together with `hresetn` or `trst_n`.
- Mutant survivors that no port of the sign-off's bench can show: the top's status copy with `copy_fresh` never reset
  (two-state simulation shows no change; our four-state status bench catches it), and the partition's BIST engine
  `after_reset` (our fault run catches it). The queue entry clock gate's test enable survives as before (Status,
  section Open).
- The readies figures in the corrected sentence on BIST commands (a start 0 to 4 idle `hclk` cycles after an abort)
  were not measured by a bench run of ours.
- The top's timed shift runs take one chain at a time, on netlists pruned to that chain's scan path, and shift only,
  so capture at the top rests on static timing (Scan and reset checks, section Timed shift simulation).
- tool: a `--release` run of the sign-off leaves the kit's extra DRC rules out for a block of over 10,000 cells, with
  `[decks] extra_rules = true` as well. Tried again at version 1.6d: the partition's `--release` run at c3ca82b gave
  SIGNOFF PASS with the note "the kit's extra rules were not run: this is a release of over 10,000 cells", and the
  command's help on decks states the same. The record of the extra rules is the plain runs of `make signoff`.
- The partition's least setup margin is +0.152 ns, a scan output path in func, left as it is.
- Both levels are larger than planned (22,454 placed cells per partition against 15,000, 34,672 at the top
  against 14,000), because exact clipping keeps the segment datapath 33 to 35 bits wide.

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
with its checks, the early constraint runs at both levels, the BIST fault and BIST status runs on the RTL, and the
floorplan rules, the strict antenna check, the views check, the grid current check and the BIST fault and status runs
on their bad inputs. The other targets, the run times and the run records are described in `doc/flow.rst`.
