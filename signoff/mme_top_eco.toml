include = "signoff/mme_top.limits.toml"
design = "designs/mme_top_eco.json"
patience = 8

[files]
synth = "build/eco/synth/mme_top.v"
def = "build/mme_top_eco/final/mme_top.def"
gds = "build/mme_top_eco/final/mme_top.gds"

# The ECO starts at release 1.2's routed top. Its placement, clock tree, ports, pins and outline
# stay, except for the cells that the patch takes out or brings in.
[frozen]
start = "build/mme_top/final/mme_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# exceptions, written by make eco-frozen from the ECO stage's lists
except = [
  # 27 cells of the changed registers' old cones that the patch leaves without a load
  "_16884_",
  "_16947_",
  "_16948_",
  "_16949_",
  "_16950_",
  "_16951_",
  "_16954_",
  "_16957_",
  "_16960_",
  "_16963_",
  "_16966_",
  "_16969_",
  "_16972_",
  "_16985_",
  "_16991_",
  "_16992_",
  "_16993_",
  "_16994_",
  "_16995_",
  "_16996_",
  "_16997_",
  "_16998_",
  "_22736_",
  "_22738_",
  "_22822_",
  "hold17703",
  "rebuffer1877",
  # 1 flops that synthesis of the patched copy named after another flop kind, in place
  # and on their own clock leaf, under their routed and their synthesized name
  "u_dispatch.in_valid$_SDFF_PP0_",
  "u_dispatch.in_valid$_DFF_P_",
  # 36 new flops on the local clk and hclk trees
  "result_counted$_SDFF_PP0_",
  "u_ahb_regs.request_held$_SDFF_PP0_",
  "u_core_regs.job_count[0]$_DFFE_PP_",
  "u_core_regs.job_count[1]$_DFFE_PP_",
  "u_core_regs.job_count[2]$_DFFE_PP_",
  "u_core_regs.job_count[3]$_DFFE_PP_",
  "u_core_regs.job_count[4]$_DFFE_PP_",
  "u_core_regs.job_count[5]$_DFFE_PP_",
  "u_core_regs.job_count[6]$_DFFE_PP_",
  "u_core_regs.job_count[7]$_DFFE_PP_",
  "u_core_regs.job_count[8]$_DFFE_PP_",
  "u_core_regs.job_count[9]$_DFFE_PP_",
  "u_core_regs.job_count[10]$_DFFE_PP_",
  "u_core_regs.job_count[11]$_DFFE_PP_",
  "u_core_regs.job_count[12]$_DFFE_PP_",
  "u_core_regs.job_count[13]$_DFFE_PP_",
  "u_core_regs.job_count[14]$_DFFE_PP_",
  "u_core_regs.job_count[15]$_DFFE_PP_",
  "u_core_regs.job_pulse$_DFF_P_",
  "u_core_regs.result_count[0]$_DFFE_PP_",
  "u_core_regs.result_count[1]$_DFFE_PP_",
  "u_core_regs.result_count[2]$_DFFE_PP_",
  "u_core_regs.result_count[3]$_DFFE_PP_",
  "u_core_regs.result_count[4]$_DFFE_PP_",
  "u_core_regs.result_count[5]$_DFFE_PP_",
  "u_core_regs.result_count[6]$_DFFE_PP_",
  "u_core_regs.result_count[7]$_DFFE_PP_",
  "u_core_regs.result_count[8]$_DFFE_PP_",
  "u_core_regs.result_count[9]$_DFFE_PP_",
  "u_core_regs.result_count[10]$_DFFE_PP_",
  "u_core_regs.result_count[11]$_DFFE_PP_",
  "u_core_regs.result_count[12]$_DFFE_PP_",
  "u_core_regs.result_count[13]$_DFFE_PP_",
  "u_core_regs.result_count[14]$_DFFE_PP_",
  "u_core_regs.result_count[15]$_DFFE_PP_",
  "u_core_regs.result_pulse$_SDFF_PP0_",
  # the counters' clock gate and the 4 buffers under it
  "u_core_regs.u_count_gate.buffer0",
  "u_core_regs.u_count_gate.buffer1",
  "u_core_regs.u_count_gate.buffer2",
  "u_core_regs.u_count_gate.buffer3",
  "u_core_regs.u_count_gate.u_icg",
  # 1 buffer that carries a leaf's clock to new flops beyond its reach
  "clknet_leaf_25_clknet_clock_local_2.eco_buffer",
]
# end of exceptions
reason = "The patch's changed registers lose the cells of their old cones that nothing else reads. The new flops (the 32 counters, the two pulse registers beside them, the result pulse register at the result port and the AHB slave's copy of its request from the edge before) join the local clk and hclk trees, the counters through their own clock gate and the four buffers under it, which keep the counters' clock slew within the limit with no tree builder. The three new flops beyond their leaf's reach (the two pulse registers beside the counters and the result port's pulse register, 92 to 96 um from the leaf's driver) hang on one buffer of the local trees' kind fed by that leaf, for the same slew limit."

# the ECO's own targets: release 1.2's margins at the top, and no start cell moved
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "cells_moved"
max = 0

# the ECO's size, computed and recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/mme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mme_part"
lef = "build/mme_part/abstract/mme_part.lef"
gds = "build/mme_part/final/mme_part.gds"
lib = { slow = "build/mme_part/abstract/mme_part_WC.lib", typical = "build/mme_part/abstract/mme_part_TC.lib", fast = "build/mme_part/abstract/mme_part_BC.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hburst", "ahb_hprot"]
reason = "the slave decodes only haddr[7:2], every writable register field is bit 0, htrans[0] only tells SEQ from NONSEQ, and AHB-Lite's burst and protection signals carry nothing that a register slave needs; the ports stay for the bus's full width"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters only the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n drives the reset tree directly, and the shift mode times it as a port against the mean clock arrival, bounded to one period and with its hold judged against the tree"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the synchronized core reset reaches the hclk side only through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_core_regs.acknowledge", "u_core_regs.command_busy"]
reason = "request and acknowledge of the register handshake, and the busy flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_index", "u_ahb_regs.request_data"]
reason = "held from the request until its acknowledge, and taken on clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_data"]
reason = "held while the acknowledge is up, and taken on hclk when the synchronized acknowledge arrives"

# The bump array: VDD and VSS on alternate 50-um rows, symmetric about the middle of the spine, and
# each bump as points on the M9 straps of its net under its 16-um pad. make bumps writes this list.
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.000, 4.000],
  ["M9", 22.000, 8.000],
  ["M9", 22.000, 12.000],
  ["M9", 22.000, 16.000],
  ["M9", 28.000, 4.000],
  ["M9", 28.000, 8.000],
  ["M9", 28.000, 12.000],
  ["M9", 28.000, 16.000],
  ["M9", 70.000, 4.000],
  ["M9", 70.000, 8.000],
  ["M9", 70.000, 12.000],
  ["M9", 70.000, 16.000],
  ["M9", 76.000, 4.000],
  ["M9", 76.000, 8.000],
  ["M9", 76.000, 12.000],
  ["M9", 76.000, 16.000],
  ["M9", 82.000, 4.000],
  ["M9", 82.000, 8.000],
  ["M9", 82.000, 12.000],
  ["M9", 82.000, 16.000],
  ["M9", 118.000, 4.000],
  ["M9", 118.000, 8.000],
  ["M9", 118.000, 12.000],
  ["M9", 118.000, 16.000],
  ["M9", 124.000, 4.000],
  ["M9", 124.000, 8.000],
  ["M9", 124.000, 12.000],
  ["M9", 124.000, 16.000],
  ["M9", 130.000, 4.000],
  ["M9", 130.000, 8.000],
  ["M9", 130.000, 12.000],
  ["M9", 130.000, 16.000],
  ["M9", 172.000, 4.000],
  ["M9", 172.000, 8.000],
  ["M9", 172.000, 12.000],
  ["M9", 172.000, 16.000],
  ["M9", 178.000, 4.000],
  ["M9", 178.000, 8.000],
  ["M9", 178.000, 12.000],
  ["M9", 178.000, 16.000],
  ["M9", 220.000, 4.000],
  ["M9", 220.000, 8.000],
  ["M9", 220.000, 12.000],
  ["M9", 220.000, 16.000],
  ["M9", 226.000, 4.000],
  ["M9", 226.000, 8.000],
  ["M9", 226.000, 12.000],
  ["M9", 226.000, 16.000],
  ["M9", 232.000, 4.000],
  ["M9", 232.000, 8.000],
  ["M9", 232.000, 12.000],
  ["M9", 232.000, 16.000],
  ["M9", 268.000, 4.000],
  ["M9", 268.000, 8.000],
  ["M9", 268.000, 12.000],
  ["M9", 268.000, 16.000],
  ["M9", 274.000, 4.000],
  ["M9", 274.000, 8.000],
  ["M9", 274.000, 12.000],
  ["M9", 274.000, 16.000],
  ["M9", 280.000, 4.000],
  ["M9", 280.000, 8.000],
  ["M9", 280.000, 12.000],
  ["M9", 280.000, 16.000],
  ["M9", 322.000, 4.000],
  ["M9", 322.000, 8.000],
  ["M9", 322.000, 12.000],
  ["M9", 322.000, 16.000],
  ["M9", 328.000, 4.000],
  ["M9", 328.000, 8.000],
  ["M9", 328.000, 12.000],
  ["M9", 328.000, 16.000],
  ["M9", 370.000, 4.000],
  ["M9", 370.000, 8.000],
  ["M9", 370.000, 12.000],
  ["M9", 370.000, 16.000],
  ["M9", 376.000, 4.000],
  ["M9", 376.000, 8.000],
  ["M9", 376.000, 12.000],
  ["M9", 376.000, 16.000],
  ["M9", 382.000, 4.000],
  ["M9", 382.000, 8.000],
  ["M9", 382.000, 12.000],
  ["M9", 382.000, 16.000],
  ["M9", 418.000, 4.000],
  ["M9", 418.000, 8.000],
  ["M9", 418.000, 12.000],
  ["M9", 418.000, 16.000],
  ["M9", 424.000, 4.000],
  ["M9", 424.000, 8.000],
  ["M9", 424.000, 12.000],
  ["M9", 424.000, 16.000],
  ["M9", 430.000, 4.000],
  ["M9", 430.000, 8.000],
  ["M9", 430.000, 12.000],
  ["M9", 430.000, 16.000],
  ["M9", 472.000, 4.000],
  ["M9", 472.000, 8.000],
  ["M9", 472.000, 12.000],
  ["M9", 472.000, 16.000],
  ["M9", 478.000, 4.000],
  ["M9", 478.000, 8.000],
  ["M9", 478.000, 12.000],
  ["M9", 478.000, 16.000],
  ["M9", 520.000, 4.000],
  ["M9", 520.000, 8.000],
  ["M9", 520.000, 12.000],
  ["M9", 520.000, 16.000],
  ["M9", 526.000, 4.000],
  ["M9", 526.000, 8.000],
  ["M9", 526.000, 12.000],
  ["M9", 526.000, 16.000],
  ["M9", 532.000, 4.000],
  ["M9", 532.000, 8.000],
  ["M9", 532.000, 12.000],
  ["M9", 532.000, 16.000],
  ["M9", 568.000, 4.000],
  ["M9", 568.000, 8.000],
  ["M9", 568.000, 12.000],
  ["M9", 568.000, 16.000],
  ["M9", 574.000, 4.000],
  ["M9", 574.000, 8.000],
  ["M9", 574.000, 12.000],
  ["M9", 574.000, 16.000],
  ["M9", 580.000, 4.000],
  ["M9", 580.000, 8.000],
  ["M9", 580.000, 12.000],
  ["M9", 580.000, 16.000],
  ["M9", 622.000, 4.000],
  ["M9", 622.000, 8.000],
  ["M9", 622.000, 12.000],
  ["M9", 622.000, 16.000],
  ["M9", 628.000, 4.000],
  ["M9", 628.000, 8.000],
  ["M9", 628.000, 12.000],
  ["M9", 628.000, 16.000],
  ["M9", 670.000, 4.000],
  ["M9", 670.000, 8.000],
  ["M9", 670.000, 12.000],
  ["M9", 670.000, 16.000],
  ["M9", 676.000, 4.000],
  ["M9", 676.000, 8.000],
  ["M9", 676.000, 12.000],
  ["M9", 676.000, 16.000],
  ["M9", 682.000, 4.000],
  ["M9", 682.000, 8.000],
  ["M9", 682.000, 12.000],
  ["M9", 682.000, 16.000],
  ["M9", 718.000, 4.000],
  ["M9", 718.000, 8.000],
  ["M9", 718.000, 12.000],
  ["M9", 718.000, 16.000],
  ["M9", 724.000, 4.000],
  ["M9", 724.000, 8.000],
  ["M9", 724.000, 12.000],
  ["M9", 724.000, 16.000],
  ["M9", 730.000, 4.000],
  ["M9", 730.000, 8.000],
  ["M9", 730.000, 12.000],
  ["M9", 730.000, 16.000],
  ["M9", 772.000, 4.000],
  ["M9", 772.000, 8.000],
  ["M9", 772.000, 12.000],
  ["M9", 772.000, 16.000],
  ["M9", 778.000, 4.000],
  ["M9", 778.000, 8.000],
  ["M9", 778.000, 12.000],
  ["M9", 778.000, 16.000],
  ["M9", 22.000, 104.000],
  ["M9", 22.000, 108.000],
  ["M9", 22.000, 112.000],
  ["M9", 22.000, 116.000],
  ["M9", 28.000, 104.000],
  ["M9", 28.000, 108.000],
  ["M9", 28.000, 112.000],
  ["M9", 28.000, 116.000],
  ["M9", 70.000, 104.000],
  ["M9", 70.000, 108.000],
  ["M9", 70.000, 112.000],
  ["M9", 70.000, 116.000],
  ["M9", 76.000, 104.000],
  ["M9", 76.000, 108.000],
  ["M9", 76.000, 112.000],
  ["M9", 76.000, 116.000],
  ["M9", 82.000, 104.000],
  ["M9", 82.000, 108.000],
  ["M9", 82.000, 112.000],
  ["M9", 82.000, 116.000],
  ["M9", 118.000, 104.000],
  ["M9", 118.000, 108.000],
  ["M9", 118.000, 112.000],
  ["M9", 118.000, 116.000],
  ["M9", 124.000, 104.000],
  ["M9", 124.000, 108.000],
  ["M9", 124.000, 112.000],
  ["M9", 124.000, 116.000],
  ["M9", 130.000, 104.000],
  ["M9", 130.000, 108.000],
  ["M9", 130.000, 112.000],
  ["M9", 130.000, 116.000],
  ["M9", 172.000, 104.000],
  ["M9", 172.000, 108.000],
  ["M9", 172.000, 112.000],
  ["M9", 172.000, 116.000],
  ["M9", 178.000, 104.000],
  ["M9", 178.000, 108.000],
  ["M9", 178.000, 112.000],
  ["M9", 178.000, 116.000],
  ["M9", 220.000, 104.000],
  ["M9", 220.000, 108.000],
  ["M9", 220.000, 112.000],
  ["M9", 220.000, 116.000],
  ["M9", 226.000, 104.000],
  ["M9", 226.000, 108.000],
  ["M9", 226.000, 112.000],
  ["M9", 226.000, 116.000],
  ["M9", 232.000, 104.000],
  ["M9", 232.000, 108.000],
  ["M9", 232.000, 112.000],
  ["M9", 232.000, 116.000],
  ["M9", 268.000, 104.000],
  ["M9", 268.000, 108.000],
  ["M9", 268.000, 112.000],
  ["M9", 268.000, 116.000],
  ["M9", 274.000, 104.000],
  ["M9", 274.000, 108.000],
  ["M9", 274.000, 112.000],
  ["M9", 274.000, 116.000],
  ["M9", 280.000, 104.000],
  ["M9", 280.000, 108.000],
  ["M9", 280.000, 112.000],
  ["M9", 280.000, 116.000],
  ["M9", 322.000, 104.000],
  ["M9", 322.000, 108.000],
  ["M9", 322.000, 112.000],
  ["M9", 322.000, 116.000],
  ["M9", 328.000, 104.000],
  ["M9", 328.000, 108.000],
  ["M9", 328.000, 112.000],
  ["M9", 328.000, 116.000],
  ["M9", 370.000, 104.000],
  ["M9", 370.000, 108.000],
  ["M9", 370.000, 112.000],
  ["M9", 370.000, 116.000],
  ["M9", 376.000, 104.000],
  ["M9", 376.000, 108.000],
  ["M9", 376.000, 112.000],
  ["M9", 376.000, 116.000],
  ["M9", 382.000, 104.000],
  ["M9", 382.000, 108.000],
  ["M9", 382.000, 112.000],
  ["M9", 382.000, 116.000],
  ["M9", 418.000, 104.000],
  ["M9", 418.000, 108.000],
  ["M9", 418.000, 112.000],
  ["M9", 418.000, 116.000],
  ["M9", 424.000, 104.000],
  ["M9", 424.000, 108.000],
  ["M9", 424.000, 112.000],
  ["M9", 424.000, 116.000],
  ["M9", 430.000, 104.000],
  ["M9", 430.000, 108.000],
  ["M9", 430.000, 112.000],
  ["M9", 430.000, 116.000],
  ["M9", 472.000, 104.000],
  ["M9", 472.000, 108.000],
  ["M9", 472.000, 112.000],
  ["M9", 472.000, 116.000],
  ["M9", 478.000, 104.000],
  ["M9", 478.000, 108.000],
  ["M9", 478.000, 112.000],
  ["M9", 478.000, 116.000],
  ["M9", 520.000, 104.000],
  ["M9", 520.000, 108.000],
  ["M9", 520.000, 112.000],
  ["M9", 520.000, 116.000],
  ["M9", 526.000, 104.000],
  ["M9", 526.000, 108.000],
  ["M9", 526.000, 112.000],
  ["M9", 526.000, 116.000],
  ["M9", 532.000, 104.000],
  ["M9", 532.000, 108.000],
  ["M9", 532.000, 112.000],
  ["M9", 532.000, 116.000],
  ["M9", 568.000, 104.000],
  ["M9", 568.000, 108.000],
  ["M9", 568.000, 112.000],
  ["M9", 568.000, 116.000],
  ["M9", 574.000, 104.000],
  ["M9", 574.000, 108.000],
  ["M9", 574.000, 112.000],
  ["M9", 574.000, 116.000],
  ["M9", 580.000, 104.000],
  ["M9", 580.000, 108.000],
  ["M9", 580.000, 112.000],
  ["M9", 580.000, 116.000],
  ["M9", 622.000, 104.000],
  ["M9", 622.000, 108.000],
  ["M9", 622.000, 112.000],
  ["M9", 622.000, 116.000],
  ["M9", 628.000, 104.000],
  ["M9", 628.000, 108.000],
  ["M9", 628.000, 112.000],
  ["M9", 628.000, 116.000],
  ["M9", 670.000, 104.000],
  ["M9", 670.000, 108.000],
  ["M9", 670.000, 112.000],
  ["M9", 670.000, 116.000],
  ["M9", 676.000, 104.000],
  ["M9", 676.000, 108.000],
  ["M9", 676.000, 112.000],
  ["M9", 676.000, 116.000],
  ["M9", 682.000, 104.000],
  ["M9", 682.000, 108.000],
  ["M9", 682.000, 112.000],
  ["M9", 682.000, 116.000],
  ["M9", 718.000, 104.000],
  ["M9", 718.000, 108.000],
  ["M9", 718.000, 112.000],
  ["M9", 718.000, 116.000],
  ["M9", 724.000, 104.000],
  ["M9", 724.000, 108.000],
  ["M9", 724.000, 112.000],
  ["M9", 724.000, 116.000],
  ["M9", 730.000, 104.000],
  ["M9", 730.000, 108.000],
  ["M9", 730.000, 112.000],
  ["M9", 730.000, 116.000],
  ["M9", 772.000, 104.000],
  ["M9", 772.000, 108.000],
  ["M9", 772.000, 112.000],
  ["M9", 772.000, 116.000],
  ["M9", 778.000, 104.000],
  ["M9", 778.000, 108.000],
  ["M9", 778.000, 112.000],
  ["M9", 778.000, 116.000],
  ["M9", 22.000, 204.000],
  ["M9", 22.000, 208.000],
  ["M9", 22.000, 212.000],
  ["M9", 22.000, 216.000],
  ["M9", 28.000, 204.000],
  ["M9", 28.000, 208.000],
  ["M9", 28.000, 212.000],
  ["M9", 28.000, 216.000],
  ["M9", 70.000, 204.000],
  ["M9", 70.000, 208.000],
  ["M9", 70.000, 212.000],
  ["M9", 70.000, 216.000],
  ["M9", 76.000, 204.000],
  ["M9", 76.000, 208.000],
  ["M9", 76.000, 212.000],
  ["M9", 76.000, 216.000],
  ["M9", 82.000, 204.000],
  ["M9", 82.000, 208.000],
  ["M9", 82.000, 212.000],
  ["M9", 82.000, 216.000],
  ["M9", 118.000, 204.000],
  ["M9", 118.000, 208.000],
  ["M9", 118.000, 212.000],
  ["M9", 118.000, 216.000],
  ["M9", 124.000, 204.000],
  ["M9", 124.000, 208.000],
  ["M9", 124.000, 212.000],
  ["M9", 124.000, 216.000],
  ["M9", 130.000, 204.000],
  ["M9", 130.000, 208.000],
  ["M9", 130.000, 212.000],
  ["M9", 130.000, 216.000],
  ["M9", 172.000, 204.000],
  ["M9", 172.000, 208.000],
  ["M9", 172.000, 212.000],
  ["M9", 172.000, 216.000],
  ["M9", 178.000, 204.000],
  ["M9", 178.000, 208.000],
  ["M9", 178.000, 212.000],
  ["M9", 178.000, 216.000],
  ["M9", 220.000, 204.000],
  ["M9", 220.000, 208.000],
  ["M9", 220.000, 212.000],
  ["M9", 220.000, 216.000],
  ["M9", 226.000, 204.000],
  ["M9", 226.000, 208.000],
  ["M9", 226.000, 212.000],
  ["M9", 226.000, 216.000],
  ["M9", 232.000, 204.000],
  ["M9", 232.000, 208.000],
  ["M9", 232.000, 212.000],
  ["M9", 232.000, 216.000],
  ["M9", 268.000, 204.000],
  ["M9", 268.000, 208.000],
  ["M9", 268.000, 212.000],
  ["M9", 268.000, 216.000],
  ["M9", 274.000, 204.000],
  ["M9", 274.000, 208.000],
  ["M9", 274.000, 212.000],
  ["M9", 274.000, 216.000],
  ["M9", 280.000, 204.000],
  ["M9", 280.000, 208.000],
  ["M9", 280.000, 212.000],
  ["M9", 280.000, 216.000],
  ["M9", 322.000, 204.000],
  ["M9", 322.000, 208.000],
  ["M9", 322.000, 212.000],
  ["M9", 322.000, 216.000],
  ["M9", 328.000, 204.000],
  ["M9", 328.000, 208.000],
  ["M9", 328.000, 212.000],
  ["M9", 328.000, 216.000],
  ["M9", 370.000, 204.000],
  ["M9", 370.000, 208.000],
  ["M9", 370.000, 212.000],
  ["M9", 370.000, 216.000],
  ["M9", 376.000, 204.000],
  ["M9", 376.000, 208.000],
  ["M9", 376.000, 212.000],
  ["M9", 376.000, 216.000],
  ["M9", 382.000, 204.000],
  ["M9", 382.000, 208.000],
  ["M9", 382.000, 212.000],
  ["M9", 382.000, 216.000],
  ["M9", 418.000, 204.000],
  ["M9", 418.000, 208.000],
  ["M9", 418.000, 212.000],
  ["M9", 418.000, 216.000],
  ["M9", 424.000, 204.000],
  ["M9", 424.000, 208.000],
  ["M9", 424.000, 212.000],
  ["M9", 424.000, 216.000],
  ["M9", 430.000, 204.000],
  ["M9", 430.000, 208.000],
  ["M9", 430.000, 212.000],
  ["M9", 430.000, 216.000],
  ["M9", 472.000, 204.000],
  ["M9", 472.000, 208.000],
  ["M9", 472.000, 212.000],
  ["M9", 472.000, 216.000],
  ["M9", 478.000, 204.000],
  ["M9", 478.000, 208.000],
  ["M9", 478.000, 212.000],
  ["M9", 478.000, 216.000],
  ["M9", 520.000, 204.000],
  ["M9", 520.000, 208.000],
  ["M9", 520.000, 212.000],
  ["M9", 520.000, 216.000],
  ["M9", 526.000, 204.000],
  ["M9", 526.000, 208.000],
  ["M9", 526.000, 212.000],
  ["M9", 526.000, 216.000],
  ["M9", 532.000, 204.000],
  ["M9", 532.000, 208.000],
  ["M9", 532.000, 212.000],
  ["M9", 532.000, 216.000],
  ["M9", 568.000, 204.000],
  ["M9", 568.000, 208.000],
  ["M9", 568.000, 212.000],
  ["M9", 568.000, 216.000],
  ["M9", 574.000, 204.000],
  ["M9", 574.000, 208.000],
  ["M9", 574.000, 212.000],
  ["M9", 574.000, 216.000],
  ["M9", 580.000, 204.000],
  ["M9", 580.000, 208.000],
  ["M9", 580.000, 212.000],
  ["M9", 580.000, 216.000],
  ["M9", 622.000, 204.000],
  ["M9", 622.000, 208.000],
  ["M9", 622.000, 212.000],
  ["M9", 622.000, 216.000],
  ["M9", 628.000, 204.000],
  ["M9", 628.000, 208.000],
  ["M9", 628.000, 212.000],
  ["M9", 628.000, 216.000],
  ["M9", 670.000, 204.000],
  ["M9", 670.000, 208.000],
  ["M9", 670.000, 212.000],
  ["M9", 670.000, 216.000],
  ["M9", 676.000, 204.000],
  ["M9", 676.000, 208.000],
  ["M9", 676.000, 212.000],
  ["M9", 676.000, 216.000],
  ["M9", 682.000, 204.000],
  ["M9", 682.000, 208.000],
  ["M9", 682.000, 212.000],
  ["M9", 682.000, 216.000],
  ["M9", 718.000, 204.000],
  ["M9", 718.000, 208.000],
  ["M9", 718.000, 212.000],
  ["M9", 718.000, 216.000],
  ["M9", 724.000, 204.000],
  ["M9", 724.000, 208.000],
  ["M9", 724.000, 212.000],
  ["M9", 724.000, 216.000],
  ["M9", 730.000, 204.000],
  ["M9", 730.000, 208.000],
  ["M9", 730.000, 212.000],
  ["M9", 730.000, 216.000],
  ["M9", 772.000, 204.000],
  ["M9", 772.000, 208.000],
  ["M9", 772.000, 212.000],
  ["M9", 772.000, 216.000],
  ["M9", 778.000, 204.000],
  ["M9", 778.000, 208.000],
  ["M9", 778.000, 212.000],
  ["M9", 778.000, 216.000],
  ["M9", 22.000, 304.000],
  ["M9", 22.000, 308.000],
  ["M9", 22.000, 312.000],
  ["M9", 22.000, 316.000],
  ["M9", 28.000, 304.000],
  ["M9", 28.000, 308.000],
  ["M9", 28.000, 312.000],
  ["M9", 28.000, 316.000],
  ["M9", 70.000, 304.000],
  ["M9", 70.000, 308.000],
  ["M9", 70.000, 312.000],
  ["M9", 70.000, 316.000],
  ["M9", 76.000, 304.000],
  ["M9", 76.000, 308.000],
  ["M9", 76.000, 312.000],
  ["M9", 76.000, 316.000],
  ["M9", 82.000, 304.000],
  ["M9", 82.000, 308.000],
  ["M9", 82.000, 312.000],
  ["M9", 82.000, 316.000],
  ["M9", 118.000, 304.000],
  ["M9", 118.000, 308.000],
  ["M9", 118.000, 312.000],
  ["M9", 118.000, 316.000],
  ["M9", 124.000, 304.000],
  ["M9", 124.000, 308.000],
  ["M9", 124.000, 312.000],
  ["M9", 124.000, 316.000],
  ["M9", 130.000, 304.000],
  ["M9", 130.000, 308.000],
  ["M9", 130.000, 312.000],
  ["M9", 130.000, 316.000],
  ["M9", 172.000, 304.000],
  ["M9", 172.000, 308.000],
  ["M9", 172.000, 312.000],
  ["M9", 172.000, 316.000],
  ["M9", 178.000, 304.000],
  ["M9", 178.000, 308.000],
  ["M9", 178.000, 312.000],
  ["M9", 178.000, 316.000],
  ["M9", 220.000, 304.000],
  ["M9", 220.000, 308.000],
  ["M9", 220.000, 312.000],
  ["M9", 220.000, 316.000],
  ["M9", 226.000, 304.000],
  ["M9", 226.000, 308.000],
  ["M9", 226.000, 312.000],
  ["M9", 226.000, 316.000],
  ["M9", 232.000, 304.000],
  ["M9", 232.000, 308.000],
  ["M9", 232.000, 312.000],
  ["M9", 232.000, 316.000],
  ["M9", 268.000, 304.000],
  ["M9", 268.000, 308.000],
  ["M9", 268.000, 312.000],
  ["M9", 268.000, 316.000],
  ["M9", 274.000, 304.000],
  ["M9", 274.000, 308.000],
  ["M9", 274.000, 312.000],
  ["M9", 274.000, 316.000],
  ["M9", 280.000, 304.000],
  ["M9", 280.000, 308.000],
  ["M9", 280.000, 312.000],
  ["M9", 280.000, 316.000],
  ["M9", 322.000, 304.000],
  ["M9", 322.000, 308.000],
  ["M9", 322.000, 312.000],
  ["M9", 322.000, 316.000],
  ["M9", 328.000, 304.000],
  ["M9", 328.000, 308.000],
  ["M9", 328.000, 312.000],
  ["M9", 328.000, 316.000],
  ["M9", 370.000, 304.000],
  ["M9", 370.000, 308.000],
  ["M9", 370.000, 312.000],
  ["M9", 370.000, 316.000],
  ["M9", 376.000, 304.000],
  ["M9", 376.000, 308.000],
  ["M9", 376.000, 312.000],
  ["M9", 376.000, 316.000],
  ["M9", 382.000, 304.000],
  ["M9", 382.000, 308.000],
  ["M9", 382.000, 312.000],
  ["M9", 382.000, 316.000],
  ["M9", 418.000, 304.000],
  ["M9", 418.000, 308.000],
  ["M9", 418.000, 312.000],
  ["M9", 418.000, 316.000],
  ["M9", 424.000, 304.000],
  ["M9", 424.000, 308.000],
  ["M9", 424.000, 312.000],
  ["M9", 424.000, 316.000],
  ["M9", 430.000, 304.000],
  ["M9", 430.000, 308.000],
  ["M9", 430.000, 312.000],
  ["M9", 430.000, 316.000],
  ["M9", 472.000, 304.000],
  ["M9", 472.000, 308.000],
  ["M9", 472.000, 312.000],
  ["M9", 472.000, 316.000],
  ["M9", 478.000, 304.000],
  ["M9", 478.000, 308.000],
  ["M9", 478.000, 312.000],
  ["M9", 478.000, 316.000],
  ["M9", 520.000, 304.000],
  ["M9", 520.000, 308.000],
  ["M9", 520.000, 312.000],
  ["M9", 520.000, 316.000],
  ["M9", 526.000, 304.000],
  ["M9", 526.000, 308.000],
  ["M9", 526.000, 312.000],
  ["M9", 526.000, 316.000],
  ["M9", 532.000, 304.000],
  ["M9", 532.000, 308.000],
  ["M9", 532.000, 312.000],
  ["M9", 532.000, 316.000],
  ["M9", 568.000, 304.000],
  ["M9", 568.000, 308.000],
  ["M9", 568.000, 312.000],
  ["M9", 568.000, 316.000],
  ["M9", 574.000, 304.000],
  ["M9", 574.000, 308.000],
  ["M9", 574.000, 312.000],
  ["M9", 574.000, 316.000],
  ["M9", 580.000, 304.000],
  ["M9", 580.000, 308.000],
  ["M9", 580.000, 312.000],
  ["M9", 580.000, 316.000],
  ["M9", 622.000, 304.000],
  ["M9", 622.000, 308.000],
  ["M9", 622.000, 312.000],
  ["M9", 622.000, 316.000],
  ["M9", 628.000, 304.000],
  ["M9", 628.000, 308.000],
  ["M9", 628.000, 312.000],
  ["M9", 628.000, 316.000],
  ["M9", 670.000, 304.000],
  ["M9", 670.000, 308.000],
  ["M9", 670.000, 312.000],
  ["M9", 670.000, 316.000],
  ["M9", 676.000, 304.000],
  ["M9", 676.000, 308.000],
  ["M9", 676.000, 312.000],
  ["M9", 676.000, 316.000],
  ["M9", 682.000, 304.000],
  ["M9", 682.000, 308.000],
  ["M9", 682.000, 312.000],
  ["M9", 682.000, 316.000],
  ["M9", 718.000, 304.000],
  ["M9", 718.000, 308.000],
  ["M9", 718.000, 312.000],
  ["M9", 718.000, 316.000],
  ["M9", 724.000, 304.000],
  ["M9", 724.000, 308.000],
  ["M9", 724.000, 312.000],
  ["M9", 724.000, 316.000],
  ["M9", 730.000, 304.000],
  ["M9", 730.000, 308.000],
  ["M9", 730.000, 312.000],
  ["M9", 730.000, 316.000],
  ["M9", 772.000, 304.000],
  ["M9", 772.000, 308.000],
  ["M9", 772.000, 312.000],
  ["M9", 772.000, 316.000],
  ["M9", 778.000, 304.000],
  ["M9", 778.000, 308.000],
  ["M9", 778.000, 312.000],
  ["M9", 778.000, 316.000],
  ["M9", 22.000, 404.000],
  ["M9", 22.000, 408.000],
  ["M9", 22.000, 412.000],
  ["M9", 22.000, 416.000],
  ["M9", 28.000, 404.000],
  ["M9", 28.000, 408.000],
  ["M9", 28.000, 412.000],
  ["M9", 28.000, 416.000],
  ["M9", 70.000, 404.000],
  ["M9", 70.000, 408.000],
  ["M9", 70.000, 412.000],
  ["M9", 70.000, 416.000],
  ["M9", 76.000, 404.000],
  ["M9", 76.000, 408.000],
  ["M9", 76.000, 412.000],
  ["M9", 76.000, 416.000],
  ["M9", 82.000, 404.000],
  ["M9", 82.000, 408.000],
  ["M9", 82.000, 412.000],
  ["M9", 82.000, 416.000],
  ["M9", 118.000, 404.000],
  ["M9", 118.000, 408.000],
  ["M9", 118.000, 412.000],
  ["M9", 118.000, 416.000],
  ["M9", 124.000, 404.000],
  ["M9", 124.000, 408.000],
  ["M9", 124.000, 412.000],
  ["M9", 124.000, 416.000],
  ["M9", 130.000, 404.000],
  ["M9", 130.000, 408.000],
  ["M9", 130.000, 412.000],
  ["M9", 130.000, 416.000],
  ["M9", 172.000, 404.000],
  ["M9", 172.000, 408.000],
  ["M9", 172.000, 412.000],
  ["M9", 172.000, 416.000],
  ["M9", 178.000, 404.000],
  ["M9", 178.000, 408.000],
  ["M9", 178.000, 412.000],
  ["M9", 178.000, 416.000],
  ["M9", 220.000, 404.000],
  ["M9", 220.000, 408.000],
  ["M9", 220.000, 412.000],
  ["M9", 220.000, 416.000],
  ["M9", 226.000, 404.000],
  ["M9", 226.000, 408.000],
  ["M9", 226.000, 412.000],
  ["M9", 226.000, 416.000],
  ["M9", 232.000, 404.000],
  ["M9", 232.000, 408.000],
  ["M9", 232.000, 412.000],
  ["M9", 232.000, 416.000],
  ["M9", 268.000, 404.000],
  ["M9", 268.000, 408.000],
  ["M9", 268.000, 412.000],
  ["M9", 268.000, 416.000],
  ["M9", 274.000, 404.000],
  ["M9", 274.000, 408.000],
  ["M9", 274.000, 412.000],
  ["M9", 274.000, 416.000],
  ["M9", 280.000, 404.000],
  ["M9", 280.000, 408.000],
  ["M9", 280.000, 412.000],
  ["M9", 280.000, 416.000],
  ["M9", 322.000, 404.000],
  ["M9", 322.000, 408.000],
  ["M9", 322.000, 412.000],
  ["M9", 322.000, 416.000],
  ["M9", 328.000, 404.000],
  ["M9", 328.000, 408.000],
  ["M9", 328.000, 412.000],
  ["M9", 328.000, 416.000],
  ["M9", 370.000, 404.000],
  ["M9", 370.000, 408.000],
  ["M9", 370.000, 412.000],
  ["M9", 370.000, 416.000],
  ["M9", 376.000, 404.000],
  ["M9", 376.000, 408.000],
  ["M9", 376.000, 412.000],
  ["M9", 376.000, 416.000],
  ["M9", 382.000, 404.000],
  ["M9", 382.000, 408.000],
  ["M9", 382.000, 412.000],
  ["M9", 382.000, 416.000],
  ["M9", 418.000, 404.000],
  ["M9", 418.000, 408.000],
  ["M9", 418.000, 412.000],
  ["M9", 418.000, 416.000],
  ["M9", 424.000, 404.000],
  ["M9", 424.000, 408.000],
  ["M9", 424.000, 412.000],
  ["M9", 424.000, 416.000],
  ["M9", 430.000, 404.000],
  ["M9", 430.000, 408.000],
  ["M9", 430.000, 412.000],
  ["M9", 430.000, 416.000],
  ["M9", 472.000, 404.000],
  ["M9", 472.000, 408.000],
  ["M9", 472.000, 412.000],
  ["M9", 472.000, 416.000],
  ["M9", 478.000, 404.000],
  ["M9", 478.000, 408.000],
  ["M9", 478.000, 412.000],
  ["M9", 478.000, 416.000],
  ["M9", 520.000, 404.000],
  ["M9", 520.000, 408.000],
  ["M9", 520.000, 412.000],
  ["M9", 520.000, 416.000],
  ["M9", 526.000, 404.000],
  ["M9", 526.000, 408.000],
  ["M9", 526.000, 412.000],
  ["M9", 526.000, 416.000],
  ["M9", 532.000, 404.000],
  ["M9", 532.000, 408.000],
  ["M9", 532.000, 412.000],
  ["M9", 532.000, 416.000],
  ["M9", 568.000, 404.000],
  ["M9", 568.000, 408.000],
  ["M9", 568.000, 412.000],
  ["M9", 568.000, 416.000],
  ["M9", 574.000, 404.000],
  ["M9", 574.000, 408.000],
  ["M9", 574.000, 412.000],
  ["M9", 574.000, 416.000],
  ["M9", 580.000, 404.000],
  ["M9", 580.000, 408.000],
  ["M9", 580.000, 412.000],
  ["M9", 580.000, 416.000],
  ["M9", 622.000, 404.000],
  ["M9", 622.000, 408.000],
  ["M9", 622.000, 412.000],
  ["M9", 622.000, 416.000],
  ["M9", 628.000, 404.000],
  ["M9", 628.000, 408.000],
  ["M9", 628.000, 412.000],
  ["M9", 628.000, 416.000],
  ["M9", 670.000, 404.000],
  ["M9", 670.000, 408.000],
  ["M9", 670.000, 412.000],
  ["M9", 670.000, 416.000],
  ["M9", 676.000, 404.000],
  ["M9", 676.000, 408.000],
  ["M9", 676.000, 412.000],
  ["M9", 676.000, 416.000],
  ["M9", 682.000, 404.000],
  ["M9", 682.000, 408.000],
  ["M9", 682.000, 412.000],
  ["M9", 682.000, 416.000],
  ["M9", 718.000, 404.000],
  ["M9", 718.000, 408.000],
  ["M9", 718.000, 412.000],
  ["M9", 718.000, 416.000],
  ["M9", 724.000, 404.000],
  ["M9", 724.000, 408.000],
  ["M9", 724.000, 412.000],
  ["M9", 724.000, 416.000],
  ["M9", 730.000, 404.000],
  ["M9", 730.000, 408.000],
  ["M9", 730.000, 412.000],
  ["M9", 730.000, 416.000],
  ["M9", 772.000, 404.000],
  ["M9", 772.000, 408.000],
  ["M9", 772.000, 412.000],
  ["M9", 772.000, 416.000],
  ["M9", 778.000, 404.000],
  ["M9", 778.000, 408.000],
  ["M9", 778.000, 412.000],
  ["M9", 778.000, 416.000],
]
sources.VSS = [
  ["M9", 19.000, 54.000],
  ["M9", 19.000, 58.000],
  ["M9", 19.000, 62.000],
  ["M9", 19.000, 66.000],
  ["M9", 25.000, 54.000],
  ["M9", 25.000, 58.000],
  ["M9", 25.000, 62.000],
  ["M9", 25.000, 66.000],
  ["M9", 31.000, 54.000],
  ["M9", 31.000, 58.000],
  ["M9", 31.000, 62.000],
  ["M9", 31.000, 66.000],
  ["M9", 73.000, 54.000],
  ["M9", 73.000, 58.000],
  ["M9", 73.000, 62.000],
  ["M9", 73.000, 66.000],
  ["M9", 79.000, 54.000],
  ["M9", 79.000, 58.000],
  ["M9", 79.000, 62.000],
  ["M9", 79.000, 66.000],
  ["M9", 121.000, 54.000],
  ["M9", 121.000, 58.000],
  ["M9", 121.000, 62.000],
  ["M9", 121.000, 66.000],
  ["M9", 127.000, 54.000],
  ["M9", 127.000, 58.000],
  ["M9", 127.000, 62.000],
  ["M9", 127.000, 66.000],
  ["M9", 169.000, 54.000],
  ["M9", 169.000, 58.000],
  ["M9", 169.000, 62.000],
  ["M9", 169.000, 66.000],
  ["M9", 175.000, 54.000],
  ["M9", 175.000, 58.000],
  ["M9", 175.000, 62.000],
  ["M9", 175.000, 66.000],
  ["M9", 181.000, 54.000],
  ["M9", 181.000, 58.000],
  ["M9", 181.000, 62.000],
  ["M9", 181.000, 66.000],
  ["M9", 223.000, 54.000],
  ["M9", 223.000, 58.000],
  ["M9", 223.000, 62.000],
  ["M9", 223.000, 66.000],
  ["M9", 229.000, 54.000],
  ["M9", 229.000, 58.000],
  ["M9", 229.000, 62.000],
  ["M9", 229.000, 66.000],
  ["M9", 271.000, 54.000],
  ["M9", 271.000, 58.000],
  ["M9", 271.000, 62.000],
  ["M9", 271.000, 66.000],
  ["M9", 277.000, 54.000],
  ["M9", 277.000, 58.000],
  ["M9", 277.000, 62.000],
  ["M9", 277.000, 66.000],
  ["M9", 319.000, 54.000],
  ["M9", 319.000, 58.000],
  ["M9", 319.000, 62.000],
  ["M9", 319.000, 66.000],
  ["M9", 325.000, 54.000],
  ["M9", 325.000, 58.000],
  ["M9", 325.000, 62.000],
  ["M9", 325.000, 66.000],
  ["M9", 331.000, 54.000],
  ["M9", 331.000, 58.000],
  ["M9", 331.000, 62.000],
  ["M9", 331.000, 66.000],
  ["M9", 373.000, 54.000],
  ["M9", 373.000, 58.000],
  ["M9", 373.000, 62.000],
  ["M9", 373.000, 66.000],
  ["M9", 379.000, 54.000],
  ["M9", 379.000, 58.000],
  ["M9", 379.000, 62.000],
  ["M9", 379.000, 66.000],
  ["M9", 421.000, 54.000],
  ["M9", 421.000, 58.000],
  ["M9", 421.000, 62.000],
  ["M9", 421.000, 66.000],
  ["M9", 427.000, 54.000],
  ["M9", 427.000, 58.000],
  ["M9", 427.000, 62.000],
  ["M9", 427.000, 66.000],
  ["M9", 469.000, 54.000],
  ["M9", 469.000, 58.000],
  ["M9", 469.000, 62.000],
  ["M9", 469.000, 66.000],
  ["M9", 475.000, 54.000],
  ["M9", 475.000, 58.000],
  ["M9", 475.000, 62.000],
  ["M9", 475.000, 66.000],
  ["M9", 481.000, 54.000],
  ["M9", 481.000, 58.000],
  ["M9", 481.000, 62.000],
  ["M9", 481.000, 66.000],
  ["M9", 523.000, 54.000],
  ["M9", 523.000, 58.000],
  ["M9", 523.000, 62.000],
  ["M9", 523.000, 66.000],
  ["M9", 529.000, 54.000],
  ["M9", 529.000, 58.000],
  ["M9", 529.000, 62.000],
  ["M9", 529.000, 66.000],
  ["M9", 571.000, 54.000],
  ["M9", 571.000, 58.000],
  ["M9", 571.000, 62.000],
  ["M9", 571.000, 66.000],
  ["M9", 577.000, 54.000],
  ["M9", 577.000, 58.000],
  ["M9", 577.000, 62.000],
  ["M9", 577.000, 66.000],
  ["M9", 619.000, 54.000],
  ["M9", 619.000, 58.000],
  ["M9", 619.000, 62.000],
  ["M9", 619.000, 66.000],
  ["M9", 625.000, 54.000],
  ["M9", 625.000, 58.000],
  ["M9", 625.000, 62.000],
  ["M9", 625.000, 66.000],
  ["M9", 631.000, 54.000],
  ["M9", 631.000, 58.000],
  ["M9", 631.000, 62.000],
  ["M9", 631.000, 66.000],
  ["M9", 673.000, 54.000],
  ["M9", 673.000, 58.000],
  ["M9", 673.000, 62.000],
  ["M9", 673.000, 66.000],
  ["M9", 679.000, 54.000],
  ["M9", 679.000, 58.000],
  ["M9", 679.000, 62.000],
  ["M9", 679.000, 66.000],
  ["M9", 721.000, 54.000],
  ["M9", 721.000, 58.000],
  ["M9", 721.000, 62.000],
  ["M9", 721.000, 66.000],
  ["M9", 727.000, 54.000],
  ["M9", 727.000, 58.000],
  ["M9", 727.000, 62.000],
  ["M9", 727.000, 66.000],
  ["M9", 769.000, 54.000],
  ["M9", 769.000, 58.000],
  ["M9", 769.000, 62.000],
  ["M9", 769.000, 66.000],
  ["M9", 775.000, 54.000],
  ["M9", 775.000, 58.000],
  ["M9", 775.000, 62.000],
  ["M9", 775.000, 66.000],
  ["M9", 781.000, 54.000],
  ["M9", 781.000, 58.000],
  ["M9", 781.000, 62.000],
  ["M9", 781.000, 66.000],
  ["M9", 19.000, 154.000],
  ["M9", 19.000, 158.000],
  ["M9", 19.000, 162.000],
  ["M9", 19.000, 166.000],
  ["M9", 25.000, 154.000],
  ["M9", 25.000, 158.000],
  ["M9", 25.000, 162.000],
  ["M9", 25.000, 166.000],
  ["M9", 31.000, 154.000],
  ["M9", 31.000, 158.000],
  ["M9", 31.000, 162.000],
  ["M9", 31.000, 166.000],
  ["M9", 73.000, 154.000],
  ["M9", 73.000, 158.000],
  ["M9", 73.000, 162.000],
  ["M9", 73.000, 166.000],
  ["M9", 79.000, 154.000],
  ["M9", 79.000, 158.000],
  ["M9", 79.000, 162.000],
  ["M9", 79.000, 166.000],
  ["M9", 121.000, 154.000],
  ["M9", 121.000, 158.000],
  ["M9", 121.000, 162.000],
  ["M9", 121.000, 166.000],
  ["M9", 127.000, 154.000],
  ["M9", 127.000, 158.000],
  ["M9", 127.000, 162.000],
  ["M9", 127.000, 166.000],
  ["M9", 169.000, 154.000],
  ["M9", 169.000, 158.000],
  ["M9", 169.000, 162.000],
  ["M9", 169.000, 166.000],
  ["M9", 175.000, 154.000],
  ["M9", 175.000, 158.000],
  ["M9", 175.000, 162.000],
  ["M9", 175.000, 166.000],
  ["M9", 181.000, 154.000],
  ["M9", 181.000, 158.000],
  ["M9", 181.000, 162.000],
  ["M9", 181.000, 166.000],
  ["M9", 223.000, 154.000],
  ["M9", 223.000, 158.000],
  ["M9", 223.000, 162.000],
  ["M9", 223.000, 166.000],
  ["M9", 229.000, 154.000],
  ["M9", 229.000, 158.000],
  ["M9", 229.000, 162.000],
  ["M9", 229.000, 166.000],
  ["M9", 271.000, 154.000],
  ["M9", 271.000, 158.000],
  ["M9", 271.000, 162.000],
  ["M9", 271.000, 166.000],
  ["M9", 277.000, 154.000],
  ["M9", 277.000, 158.000],
  ["M9", 277.000, 162.000],
  ["M9", 277.000, 166.000],
  ["M9", 319.000, 154.000],
  ["M9", 319.000, 158.000],
  ["M9", 319.000, 162.000],
  ["M9", 319.000, 166.000],
  ["M9", 325.000, 154.000],
  ["M9", 325.000, 158.000],
  ["M9", 325.000, 162.000],
  ["M9", 325.000, 166.000],
  ["M9", 331.000, 154.000],
  ["M9", 331.000, 158.000],
  ["M9", 331.000, 162.000],
  ["M9", 331.000, 166.000],
  ["M9", 373.000, 154.000],
  ["M9", 373.000, 158.000],
  ["M9", 373.000, 162.000],
  ["M9", 373.000, 166.000],
  ["M9", 379.000, 154.000],
  ["M9", 379.000, 158.000],
  ["M9", 379.000, 162.000],
  ["M9", 379.000, 166.000],
  ["M9", 421.000, 154.000],
  ["M9", 421.000, 158.000],
  ["M9", 421.000, 162.000],
  ["M9", 421.000, 166.000],
  ["M9", 427.000, 154.000],
  ["M9", 427.000, 158.000],
  ["M9", 427.000, 162.000],
  ["M9", 427.000, 166.000],
  ["M9", 469.000, 154.000],
  ["M9", 469.000, 158.000],
  ["M9", 469.000, 162.000],
  ["M9", 469.000, 166.000],
  ["M9", 475.000, 154.000],
  ["M9", 475.000, 158.000],
  ["M9", 475.000, 162.000],
  ["M9", 475.000, 166.000],
  ["M9", 481.000, 154.000],
  ["M9", 481.000, 158.000],
  ["M9", 481.000, 162.000],
  ["M9", 481.000, 166.000],
  ["M9", 523.000, 154.000],
  ["M9", 523.000, 158.000],
  ["M9", 523.000, 162.000],
  ["M9", 523.000, 166.000],
  ["M9", 529.000, 154.000],
  ["M9", 529.000, 158.000],
  ["M9", 529.000, 162.000],
  ["M9", 529.000, 166.000],
  ["M9", 571.000, 154.000],
  ["M9", 571.000, 158.000],
  ["M9", 571.000, 162.000],
  ["M9", 571.000, 166.000],
  ["M9", 577.000, 154.000],
  ["M9", 577.000, 158.000],
  ["M9", 577.000, 162.000],
  ["M9", 577.000, 166.000],
  ["M9", 619.000, 154.000],
  ["M9", 619.000, 158.000],
  ["M9", 619.000, 162.000],
  ["M9", 619.000, 166.000],
  ["M9", 625.000, 154.000],
  ["M9", 625.000, 158.000],
  ["M9", 625.000, 162.000],
  ["M9", 625.000, 166.000],
  ["M9", 631.000, 154.000],
  ["M9", 631.000, 158.000],
  ["M9", 631.000, 162.000],
  ["M9", 631.000, 166.000],
  ["M9", 673.000, 154.000],
  ["M9", 673.000, 158.000],
  ["M9", 673.000, 162.000],
  ["M9", 673.000, 166.000],
  ["M9", 679.000, 154.000],
  ["M9", 679.000, 158.000],
  ["M9", 679.000, 162.000],
  ["M9", 679.000, 166.000],
  ["M9", 721.000, 154.000],
  ["M9", 721.000, 158.000],
  ["M9", 721.000, 162.000],
  ["M9", 721.000, 166.000],
  ["M9", 727.000, 154.000],
  ["M9", 727.000, 158.000],
  ["M9", 727.000, 162.000],
  ["M9", 727.000, 166.000],
  ["M9", 769.000, 154.000],
  ["M9", 769.000, 158.000],
  ["M9", 769.000, 162.000],
  ["M9", 769.000, 166.000],
  ["M9", 775.000, 154.000],
  ["M9", 775.000, 158.000],
  ["M9", 775.000, 162.000],
  ["M9", 775.000, 166.000],
  ["M9", 781.000, 154.000],
  ["M9", 781.000, 158.000],
  ["M9", 781.000, 162.000],
  ["M9", 781.000, 166.000],
  ["M9", 19.000, 254.000],
  ["M9", 19.000, 258.000],
  ["M9", 19.000, 262.000],
  ["M9", 19.000, 266.000],
  ["M9", 25.000, 254.000],
  ["M9", 25.000, 258.000],
  ["M9", 25.000, 262.000],
  ["M9", 25.000, 266.000],
  ["M9", 31.000, 254.000],
  ["M9", 31.000, 258.000],
  ["M9", 31.000, 262.000],
  ["M9", 31.000, 266.000],
  ["M9", 73.000, 254.000],
  ["M9", 73.000, 258.000],
  ["M9", 73.000, 262.000],
  ["M9", 73.000, 266.000],
  ["M9", 79.000, 254.000],
  ["M9", 79.000, 258.000],
  ["M9", 79.000, 262.000],
  ["M9", 79.000, 266.000],
  ["M9", 121.000, 254.000],
  ["M9", 121.000, 258.000],
  ["M9", 121.000, 262.000],
  ["M9", 121.000, 266.000],
  ["M9", 127.000, 254.000],
  ["M9", 127.000, 258.000],
  ["M9", 127.000, 262.000],
  ["M9", 127.000, 266.000],
  ["M9", 169.000, 254.000],
  ["M9", 169.000, 258.000],
  ["M9", 169.000, 262.000],
  ["M9", 169.000, 266.000],
  ["M9", 175.000, 254.000],
  ["M9", 175.000, 258.000],
  ["M9", 175.000, 262.000],
  ["M9", 175.000, 266.000],
  ["M9", 181.000, 254.000],
  ["M9", 181.000, 258.000],
  ["M9", 181.000, 262.000],
  ["M9", 181.000, 266.000],
  ["M9", 223.000, 254.000],
  ["M9", 223.000, 258.000],
  ["M9", 223.000, 262.000],
  ["M9", 223.000, 266.000],
  ["M9", 229.000, 254.000],
  ["M9", 229.000, 258.000],
  ["M9", 229.000, 262.000],
  ["M9", 229.000, 266.000],
  ["M9", 271.000, 254.000],
  ["M9", 271.000, 258.000],
  ["M9", 271.000, 262.000],
  ["M9", 271.000, 266.000],
  ["M9", 277.000, 254.000],
  ["M9", 277.000, 258.000],
  ["M9", 277.000, 262.000],
  ["M9", 277.000, 266.000],
  ["M9", 319.000, 254.000],
  ["M9", 319.000, 258.000],
  ["M9", 319.000, 262.000],
  ["M9", 319.000, 266.000],
  ["M9", 325.000, 254.000],
  ["M9", 325.000, 258.000],
  ["M9", 325.000, 262.000],
  ["M9", 325.000, 266.000],
  ["M9", 331.000, 254.000],
  ["M9", 331.000, 258.000],
  ["M9", 331.000, 262.000],
  ["M9", 331.000, 266.000],
  ["M9", 373.000, 254.000],
  ["M9", 373.000, 258.000],
  ["M9", 373.000, 262.000],
  ["M9", 373.000, 266.000],
  ["M9", 379.000, 254.000],
  ["M9", 379.000, 258.000],
  ["M9", 379.000, 262.000],
  ["M9", 379.000, 266.000],
  ["M9", 421.000, 254.000],
  ["M9", 421.000, 258.000],
  ["M9", 421.000, 262.000],
  ["M9", 421.000, 266.000],
  ["M9", 427.000, 254.000],
  ["M9", 427.000, 258.000],
  ["M9", 427.000, 262.000],
  ["M9", 427.000, 266.000],
  ["M9", 469.000, 254.000],
  ["M9", 469.000, 258.000],
  ["M9", 469.000, 262.000],
  ["M9", 469.000, 266.000],
  ["M9", 475.000, 254.000],
  ["M9", 475.000, 258.000],
  ["M9", 475.000, 262.000],
  ["M9", 475.000, 266.000],
  ["M9", 481.000, 254.000],
  ["M9", 481.000, 258.000],
  ["M9", 481.000, 262.000],
  ["M9", 481.000, 266.000],
  ["M9", 523.000, 254.000],
  ["M9", 523.000, 258.000],
  ["M9", 523.000, 262.000],
  ["M9", 523.000, 266.000],
  ["M9", 529.000, 254.000],
  ["M9", 529.000, 258.000],
  ["M9", 529.000, 262.000],
  ["M9", 529.000, 266.000],
  ["M9", 571.000, 254.000],
  ["M9", 571.000, 258.000],
  ["M9", 571.000, 262.000],
  ["M9", 571.000, 266.000],
  ["M9", 577.000, 254.000],
  ["M9", 577.000, 258.000],
  ["M9", 577.000, 262.000],
  ["M9", 577.000, 266.000],
  ["M9", 619.000, 254.000],
  ["M9", 619.000, 258.000],
  ["M9", 619.000, 262.000],
  ["M9", 619.000, 266.000],
  ["M9", 625.000, 254.000],
  ["M9", 625.000, 258.000],
  ["M9", 625.000, 262.000],
  ["M9", 625.000, 266.000],
  ["M9", 631.000, 254.000],
  ["M9", 631.000, 258.000],
  ["M9", 631.000, 262.000],
  ["M9", 631.000, 266.000],
  ["M9", 673.000, 254.000],
  ["M9", 673.000, 258.000],
  ["M9", 673.000, 262.000],
  ["M9", 673.000, 266.000],
  ["M9", 679.000, 254.000],
  ["M9", 679.000, 258.000],
  ["M9", 679.000, 262.000],
  ["M9", 679.000, 266.000],
  ["M9", 721.000, 254.000],
  ["M9", 721.000, 258.000],
  ["M9", 721.000, 262.000],
  ["M9", 721.000, 266.000],
  ["M9", 727.000, 254.000],
  ["M9", 727.000, 258.000],
  ["M9", 727.000, 262.000],
  ["M9", 727.000, 266.000],
  ["M9", 769.000, 254.000],
  ["M9", 769.000, 258.000],
  ["M9", 769.000, 262.000],
  ["M9", 769.000, 266.000],
  ["M9", 775.000, 254.000],
  ["M9", 775.000, 258.000],
  ["M9", 775.000, 262.000],
  ["M9", 775.000, 266.000],
  ["M9", 781.000, 254.000],
  ["M9", 781.000, 258.000],
  ["M9", 781.000, 262.000],
  ["M9", 781.000, 266.000],
  ["M9", 19.000, 354.000],
  ["M9", 19.000, 358.000],
  ["M9", 19.000, 362.000],
  ["M9", 19.000, 366.000],
  ["M9", 25.000, 354.000],
  ["M9", 25.000, 358.000],
  ["M9", 25.000, 362.000],
  ["M9", 25.000, 366.000],
  ["M9", 31.000, 354.000],
  ["M9", 31.000, 358.000],
  ["M9", 31.000, 362.000],
  ["M9", 31.000, 366.000],
  ["M9", 73.000, 354.000],
  ["M9", 73.000, 358.000],
  ["M9", 73.000, 362.000],
  ["M9", 73.000, 366.000],
  ["M9", 79.000, 354.000],
  ["M9", 79.000, 358.000],
  ["M9", 79.000, 362.000],
  ["M9", 79.000, 366.000],
  ["M9", 121.000, 354.000],
  ["M9", 121.000, 358.000],
  ["M9", 121.000, 362.000],
  ["M9", 121.000, 366.000],
  ["M9", 127.000, 354.000],
  ["M9", 127.000, 358.000],
  ["M9", 127.000, 362.000],
  ["M9", 127.000, 366.000],
  ["M9", 169.000, 354.000],
  ["M9", 169.000, 358.000],
  ["M9", 169.000, 362.000],
  ["M9", 169.000, 366.000],
  ["M9", 175.000, 354.000],
  ["M9", 175.000, 358.000],
  ["M9", 175.000, 362.000],
  ["M9", 175.000, 366.000],
  ["M9", 181.000, 354.000],
  ["M9", 181.000, 358.000],
  ["M9", 181.000, 362.000],
  ["M9", 181.000, 366.000],
  ["M9", 223.000, 354.000],
  ["M9", 223.000, 358.000],
  ["M9", 223.000, 362.000],
  ["M9", 223.000, 366.000],
  ["M9", 229.000, 354.000],
  ["M9", 229.000, 358.000],
  ["M9", 229.000, 362.000],
  ["M9", 229.000, 366.000],
  ["M9", 271.000, 354.000],
  ["M9", 271.000, 358.000],
  ["M9", 271.000, 362.000],
  ["M9", 271.000, 366.000],
  ["M9", 277.000, 354.000],
  ["M9", 277.000, 358.000],
  ["M9", 277.000, 362.000],
  ["M9", 277.000, 366.000],
  ["M9", 319.000, 354.000],
  ["M9", 319.000, 358.000],
  ["M9", 319.000, 362.000],
  ["M9", 319.000, 366.000],
  ["M9", 325.000, 354.000],
  ["M9", 325.000, 358.000],
  ["M9", 325.000, 362.000],
  ["M9", 325.000, 366.000],
  ["M9", 331.000, 354.000],
  ["M9", 331.000, 358.000],
  ["M9", 331.000, 362.000],
  ["M9", 331.000, 366.000],
  ["M9", 373.000, 354.000],
  ["M9", 373.000, 358.000],
  ["M9", 373.000, 362.000],
  ["M9", 373.000, 366.000],
  ["M9", 379.000, 354.000],
  ["M9", 379.000, 358.000],
  ["M9", 379.000, 362.000],
  ["M9", 379.000, 366.000],
  ["M9", 421.000, 354.000],
  ["M9", 421.000, 358.000],
  ["M9", 421.000, 362.000],
  ["M9", 421.000, 366.000],
  ["M9", 427.000, 354.000],
  ["M9", 427.000, 358.000],
  ["M9", 427.000, 362.000],
  ["M9", 427.000, 366.000],
  ["M9", 469.000, 354.000],
  ["M9", 469.000, 358.000],
  ["M9", 469.000, 362.000],
  ["M9", 469.000, 366.000],
  ["M9", 475.000, 354.000],
  ["M9", 475.000, 358.000],
  ["M9", 475.000, 362.000],
  ["M9", 475.000, 366.000],
  ["M9", 481.000, 354.000],
  ["M9", 481.000, 358.000],
  ["M9", 481.000, 362.000],
  ["M9", 481.000, 366.000],
  ["M9", 523.000, 354.000],
  ["M9", 523.000, 358.000],
  ["M9", 523.000, 362.000],
  ["M9", 523.000, 366.000],
  ["M9", 529.000, 354.000],
  ["M9", 529.000, 358.000],
  ["M9", 529.000, 362.000],
  ["M9", 529.000, 366.000],
  ["M9", 571.000, 354.000],
  ["M9", 571.000, 358.000],
  ["M9", 571.000, 362.000],
  ["M9", 571.000, 366.000],
  ["M9", 577.000, 354.000],
  ["M9", 577.000, 358.000],
  ["M9", 577.000, 362.000],
  ["M9", 577.000, 366.000],
  ["M9", 619.000, 354.000],
  ["M9", 619.000, 358.000],
  ["M9", 619.000, 362.000],
  ["M9", 619.000, 366.000],
  ["M9", 625.000, 354.000],
  ["M9", 625.000, 358.000],
  ["M9", 625.000, 362.000],
  ["M9", 625.000, 366.000],
  ["M9", 631.000, 354.000],
  ["M9", 631.000, 358.000],
  ["M9", 631.000, 362.000],
  ["M9", 631.000, 366.000],
  ["M9", 673.000, 354.000],
  ["M9", 673.000, 358.000],
  ["M9", 673.000, 362.000],
  ["M9", 673.000, 366.000],
  ["M9", 679.000, 354.000],
  ["M9", 679.000, 358.000],
  ["M9", 679.000, 362.000],
  ["M9", 679.000, 366.000],
  ["M9", 721.000, 354.000],
  ["M9", 721.000, 358.000],
  ["M9", 721.000, 362.000],
  ["M9", 721.000, 366.000],
  ["M9", 727.000, 354.000],
  ["M9", 727.000, 358.000],
  ["M9", 727.000, 362.000],
  ["M9", 727.000, 366.000],
  ["M9", 769.000, 354.000],
  ["M9", 769.000, 358.000],
  ["M9", 769.000, 362.000],
  ["M9", 769.000, 366.000],
  ["M9", 775.000, 354.000],
  ["M9", 775.000, 358.000],
  ["M9", 775.000, 362.000],
  ["M9", 775.000, 366.000],
  ["M9", 781.000, 354.000],
  ["M9", 781.000, 358.000],
  ["M9", 781.000, 362.000],
  ["M9", 781.000, 366.000],
]
