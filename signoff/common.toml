# the checks' settings that every outline and grade of the design has in common

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "reset pins, each into a two-flop synchronizer in the domain it resets (u_core_reset, u_reg_reset, u_link_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.link_request*"]
reason = "register request into u_reg_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.link_done*"]
reason = "request done into u_reg_front.u_done_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.stage2*"]
reason = "core reset state into u_reg_front.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.link_write*", "u_reg_front.link_addr*", "u_reg_front.link_wdata*"]
reason = "request fields, held from take until done returns; u_reg_cdc loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.link_rdata*"]
reason = "read data, held from access_done until the request falls; u_reg_front loads it only on the synchronized done"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/sram_fault.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["reg_wdata*"]
reason = "no register has writable bits above bit 15, so reg_wdata[31:16] is not read"

[[allow]]
what = "unread_input"
names = ["reg_addr*"]
reason = "registers are 32-bit words, so bits 1:0 of the byte address select nothing and are not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
