patience = 4

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[timing]
max_fanout = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flip-flops and stitches the chains; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers; the tester holds them inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.core_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_wr", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.core_rdata"]
reason = "held request and read data, sampled only once the synchronized request or acknowledge shows them stable; a core reset clears the acknowledge synchronizer, which then shows only the acknowledge of an access performed after the reset"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the register clock's and the core clock's parts of scan chain 0"
