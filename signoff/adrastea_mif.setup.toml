# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, which reach only reset synchronizers and the two-flop synchronizers that tell the other domains of a reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mem_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive, and core_rst_n and mem_rst_n are held at 1 throughout scan shift; cfg_rst_n reaches only a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["u_resets.hold_q"]
modes = ["func"]
reason = "the hold reset, decided by one mem_clk flop from the three synchronized reset levels, reaches the cfg_clk domain only through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.write_gray", "u_cmd_cdc.read_gray", "u_cpl_cdc.write_gray", "u_cpl_cdc.read_gray"]
reason = "Gray-coded pointers of the command and completion FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.entry", "u_cpl_cdc.entry"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cfg_cdc.ask"]
reason = "apply request and acknowledge toggles, and the mem side's request for a fresh apply after its reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_mem_cfg"]
reason = "configuration held still from the apply request until its acknowledge, loaded on the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sdram_ctrl.sdram_ready", "u_resets.cross_mem_q"]
reason = "levels that change once per reset: the end of the SDRAM power-up sequence and the mem side's release of the crossing reset"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in scan shift, and in func it is budgeted against core_clk whatever domain ends its chain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches at each hop of a scan chain from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "byte offset within the 32-bit registers, which are word aligned"
