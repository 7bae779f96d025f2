# Salinas-HJE settings shared by both revisions

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interface.sdc"]

# Scan ports, south, timed against their chain's clock in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Functional ports in the shift mode keep their functional delays, so that every output stays constrained
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The kit's model of the register file has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains are made on the placed database, so the RTL leaves scan_in unread and scan_out at 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each raw reset pin reaches only its two-flop reset synchronizer"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.regs_ack", "u_core_reset_sync.sync_rst_n", "u_regs.irq_level"]
to = ["u_apb.u_ack_sync.meta_q", "u_apb.u_core_running_sync.meta_q", "u_apb.u_irq_sync.meta_q"]
reason = "acknowledge, core reset state and interrupt level are levels that two pclk flops sample"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req"]
to = ["u_regs.u_request_sync.meta_q"]
reason = "the request is a level that two clk flops sample"

# Held request and read data
[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_write", "u_apb.apb_wdata", "u_apb.apb_strb", "u_regs.regs_rdata", "u_regs.regs_error"]
reason = "address, data and strobes are held while the request is up, and read data and error while the acknowledge is up"

# Core reset races around APB accesses, beyond the twelve runs that design.json lists
[[extra_bench]]
top = "hje_tb"
files = ["tb/hje_tb.sv"]
plusargs = ["+test=reset_window", "+test=reset_pulses +seed=2"]
