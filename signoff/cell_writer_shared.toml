# Rawlins-CW sign-off settings of both revisions
include = "signoff/cell_writer.limits.toml"

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Shift-mode port budgets
[[timing.port]]
name = ["arr_*", "fr_*", "scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["bw_*", "lw_*"]
modes = ["shift"]
output_pct = [0, 40]

# Memories
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Clock-domain crossings
# In test mode the reset synchronizers pass the reset ports straight through,
# so that the tester controls reset without the synchronizers' delay.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_dq_n"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_control.u_core_reset_sync.first_stage"]
reason = "core reset port, synchronized into clk_core with synchronous assertion and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dq_n"]
to = ["u_reset_control.u_dq_reset_sync.first_stage"]
reason = "refill reset port, synchronized into clk_dq with synchronous assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_port_rst", "u_reset_control.u_core_reset_to_dq.data_out"]
reason = "the core reset reaches the refill domain, and its acknowledgement returns, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_prefetch_queue.read_code", "u_prefetch_queue.write_gray"]
reason = "Gray-coded prefetch queue pointers, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_prefetch_queue.request_core", "u_reset_control.core_rst"]
reason = "level signals: the refill request and the core's reset state, both held for many cycles"
