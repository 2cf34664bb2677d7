# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no cell of the kit can drive, so the SDC's design limit holds them instead"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.u_input.wr_gray_q"]
reason = "Gray write pointer of each camera FIFO into clk_core through u_wr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.u_input.rd_gray_q"]
reason = "Gray read pointer of each camera FIFO back into clk_cam through u_rd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_chan*.u_input.g_row*.value_q"]
reason = "FIFO rows are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the host's request enters clk_core through u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "the host holds them still while reg_req is high, and they are sampled only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cam_n"]
to = ["u_cam_reset_sync.*"]
reason = "the camera reset is synchronized into clk_core in both assertion and release, and clears the read sides synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cam_n"]
modes = ["func"]
reason = "asynchronous assertion, release through u_rst_core_sync on clk_core and the shared u_rst_cam_sync on clk_cam"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cam_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the test controller drives both resets as inputs timed against scan_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains by the layout; the RTL has the ports with the outputs tied low"
