[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and functional mode holds scan_en and scan_mode low"

# scan ports in functional mode
# This entry binds ahead of the locked entry for every port, which names no mode. A probe that raised its
# input budget to 5 ns failed the sdc check's input_delay/func on the 15 clk scan inputs, so it holds their
# functional delays to the ones that sdc/func.sdc gives.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that a zero-wait slave with only word registers has no use for: burst type, protection, the SEQ/NONSEQ bit, and write data bits that no register field holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_result_receiver.acknowledge", "u_register_block.u_result_sender.request", "u_register_block.u_settings_receiver.acknowledge", "u_register_block.u_settings_receiver.ready", "u_register_block.u_settings_receiver.wanted", "u_register_block.u_settings_sender.request"]
reason = "request and acknowledge of the two four-phase handshakes, the compute domain's settings request and its ready level, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_compute.stage1", "u_reset_compute.stage2", "u_reset_compute_fabric.stage1", "u_reset_compute_fabric.stage2"]
reason = "the compute reset is asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_fabric.stage2"]
reason = "the fabric reset, retimed on hclk, enters the clk domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_settings_sender.bus"]
to = ["u_register_block.u_settings_receiver.settings_register"]
reason = "held settings bus, stable from before the request rises until the acknowledge falls; the receiver loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_result_sender.bus"]
to = ["u_register_block.u_result_receiver.result_register"]
reason = "held result bus, stable from before the request rises until the acknowledge falls; the receiver loads it only after the synchronized request"
