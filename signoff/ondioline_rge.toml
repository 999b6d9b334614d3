# Ondioline-RGE sign-off configuration
include = "signoff/ondioline_rge.limits.toml"
design = "design.json"
patience = 4                # 90,000 cells and ten macros: every tool gets four times its time-out

[files]
synth = "build/ondioline_rge/synth.v"
odb = "build/ondioline_rge/final.odb"
gds = "build/ondioline_rge/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ondioline_rge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ondioline_rge/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ondioline_rge/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # the run-time copy that the layout is made with (flow/grade/sram_views.py)

[[timing.port]]
name = "scan_en"            # free in mission mode, so that repair sees the shift paths
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "clk"                # driver only
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_in*"           # tester, 20 MHz shift
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hit_valid"          # held by the tester during shift
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit_channel*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit_tick*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit_charge*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit_last"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rec_ready"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "psel"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "penable"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pwrite"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "paddr*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "pwdata*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "hit_ready"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rec_valid"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rec_data*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "prdata*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pready"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pslverr"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The SRAM's Liberty limits the transition at addr and wmask to 0.04 ns, which no cell of the kit drives at the slow corner. Each pin is driven by a strong cell beside it and held to the SDC's 0.75 ns."

[[allow]]
what = "constant_output"
names = ["rec_data[82]", "rec_data[83]", "rec_data[84]", "rec_data[85]", "rec_data[86]", "rec_data[87]", "rec_data[88]", "rec_data[89]", "rec_data[90]", "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]", "rec_data[95]"]
reason = "Bits 95:82 of the region record are reserved and always 0 (Ports and registers, section Region records)."

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB byte-address bits 1:0 are ignored, and no register has a bit above 23, so those write bits are reserved and ignored (Ports and registers, section Registers)."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flip-flops after the floorplan and the chains are stitched by placement, so the RTL has the scan ports but no chains."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each outside reset passes a reset_sync of its own clock domain, which synchronizes assertion and release."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "Test mode bypasses both reset synchronizers, and the tester changes the resets only while the shift clock is stopped."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.config_request", "u_apb_registers.config_acknowledge", "u_apb_registers.status_request", "u_apb_registers.status_acknowledge"]
reason = "Request and acknowledge of the four-phase configuration and status handshakes, each into a sync_cell of the far clock."

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.config_held", "u_apb_registers.status_held"]
reason = "Held copies, taken by the far side on its synchronized request. Each is loaded only while its handshake is idle, never while the reset of its own side is low, and not for a hold-off after that reset (16 clk cycles for the status copy, 4 pclk cycles for the configuration copy), which outlasts the far side's synchronized request."
