include = "signoff/tpe_top.limits.toml"
design = "design.json"

# The tester drives the five scan clocks from one period with fixed offsets.
related_clocks = [["scan_clk_top", "scan_clk_part0", "scan_clk_part1", "scan_clk_part2", "scan_clk_part3"]]

# POWER AND IR
# Two workloads, as the specification's power section says: full-rate readout during random drawing (func,
# the default) and random patterns through all chains with the staggered scan clocks (shift), each over the
# window that its run prints. The shift workload is a whole run of its own, named tpe_top-shift:
#   signoff run signoff/tpe_top.toml -D suffix=-shift -D "workload=test=shift +period_ns=40" -D power_mode=shift \
#     -D power_from=shift_from_ns -D power_to=shift_to_ns --out build/signoff/tpe_top-shift
# The shift run gets a core clock period of 40 ns, the scan clocks' period, since the power check holds every
# clock of the run to the mode's period.
# The top counts each partition with the power of the partition's run of the same workload, whose report
# must say PASS.
name = "tpe_top$suffix"

[vars]
suffix = ""
workload = "test=workload"
power_mode = "func"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpe_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tpe_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tpe_top.sdc"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func", "bist"]
reason = "each partition releases rst_n through its own synchronizer, which the partition's crossings check covers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers and the tester drives rst_n in step with the scan clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request", "u_cdc_bist.u_ahb_command.request"]
modes = ["func", "bist"]
reason = "request of a four-phase handshake from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.core_acknowledge", "u_cdc_config.config_valid", "u_cdc_bist.u_ahb_command.dst_acknowledge"]
modes = ["func", "bist"]
reason = "acknowledge of a four-phase handshake, and the snapshot flag, back to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bist.u_tap_command.request"]
reason = "request of a four-phase handshake from tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bist.u_tap_command.dst_acknowledge"]
reason = "acknowledge of a four-phase handshake back to tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bist.status_busy", "u_cdc_bist.status_done", "u_cdc_bist.status_fail"]
reason = "BIST status bits into hclk and tck, each through its own synchronizer. The copy that they leave from changes the fail bits only while done is 0 and at least 8 core_clk cycles (68 ns) apart from a change of done, also at a core reset, which clears done at once and leaves the fail bits until 8 cycles after the release. The gap is more than the 8.51 ns path bound plus a destination period, so done reads 1 only with its run's fail bits; the status bench, with done and the fail bits delayed at the synchronizers and rst_n asserted after failing runs, tests it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.hold_offset_i", "u_cdc_config.hold_offset_q", "u_cdc_config.hold_gain_i",
        "u_cdc_config.hold_gain_q", "u_cdc_config.hold_shift", "u_cdc_config.hold_decay",
        "u_cdc_bist.u_ahb_command.hold_start", "u_cdc_bist.u_ahb_command.hold_abort"]
modes = ["func", "bist"]
reason = "held in hclk registers from the edge that raises the request (one period before it for the configuration) until the acknowledge, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bist.u_tap_command.hold_start", "u_cdc_bist.u_tap_command.hold_abort"]
reason = "held in tck registers from the edge that raises the request until the acknowledge, taken on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains and lockup latches are stitched by the flow after synthesis, and scan_en low keeps each flop on D. The stitcher moves u_part0's scan_in pins from the scan_in ports to the top segments' lockup latches; inside the partition they reach only scan inputs, which scan_en low leaves unread (the partition's own equiv and rtl compare it so), so both designs hold them at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of a scan segment, or where a top segment passes between the AHB and core trees"

# AHB-LITE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
         "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a slave without wait states needs only htrans[1], and no register has a writable bit above 15"

# DECKS
# The kit's extra rules run in every plain run. A --release of over 10,000 cells leaves them out whatever this
# says, so the plain runs of make signoff on the same GDS are their record.
[decks]
extra_rules = true

# VIEWS
[files]
synth = "build/flow/results/ihp-sg13g2/tpe_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tpe_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tpe_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tpe_partition"
report = "build/signoff/tpe_partition$suffix/report.json"
lef = "build/flow/results/ihp-sg13g2/tpe_partition/base/tpe_partition.lef"
gds = "build/flow/results/ihp-sg13g2/tpe_partition/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/tpe_partition/base/tpe_partition_slow.lib", typical = "build/flow/results/ihp-sg13g2/tpe_partition/base/tpe_partition_typ.lib", fast = "build/flow/results/ihp-sg13g2/tpe_partition/base/tpe_partition_fast.lib" }
