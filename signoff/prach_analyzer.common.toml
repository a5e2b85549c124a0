# Sign-off settings that the block's two speed grades share with the configuration of a metal-only change
# on it: SRAM models, port budgets in the other mode, crossings, inserted scan and the power workload.

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The specification budgets the stream, record and APB ports in function and
# the scan ports in shift. The same ports keep the same budgets in the other
# mode, where they carry nothing, so that every port is constrained in both.
# Clocks, resets and test_mode have the same outside driver as the rest.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
to = ["u_core_reset.sync_q", "u_core_reset.pipe_q", "u_apb_reset.sync_q", "u_apb_reset.pipe_q"]
modes = ["shift"]
reason = "test_mode takes each reset pin past its synchronizer, so that the tester drives the reset straight"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.ack_q"]
reason = "levels of the four-phase APB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_q[1]"]
reason = "the core reset's first synchronizer pair, asserted with the pin and released on clk_core, seen by the APB half through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_q", "u_apb_bridge.wdata_q", "u_apb_bridge.strb_q", "u_apb_bridge.write_q"]
to = ["u_apb_bridge.core_addr_q", "u_apb_bridge.core_wdata_q", "u_apb_bridge.core_strb_q", "u_apb_bridge.core_write_q"]
reason = "the request is held until the acknowledge returns, and the core takes it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_rdata_q", "u_apb_bridge.answer_error_q"]
to = ["u_apb_bridge.prdata_q", "u_apb_bridge.error_q"]
reason = "the answer is held while the acknowledge is high, and the APB half takes it when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable"]
reason = "the interface ignores the byte address bits and the protection type, and every answer comes at least one cycle after the setup phase, so the access starts on apb_psel alone"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
