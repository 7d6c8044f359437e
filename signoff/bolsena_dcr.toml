# ------------------------------------------------------------------
# bolsena_dcr.toml : sign-off configuration of bolsena_dcr
# ------------------------------------------------------------------

include = "signoff/bolsena_dcr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# Run-time LEF copies with antenna gate area on every input pin
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "The SRAM views limit these pins to 0.04 ns, the end of their tables, which no cell meets. The SDC holds them to 1.5 ns, and the flow to 0.5 ns."

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops at the floorplan, and the chains are stitched by location after global placement."

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_ring_n"]
modes  = ["shift"]
reason = "In shift every flop runs on clk_scan, and scan_mode holds the synchronized resets inactive."

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_ring_n"]
modes  = ["func"]
reason = "Each reset asserts asynchronously and is released through a two-flop reset synchronizer in each domain."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_frame.request_toggle", "u_ring.u_regs.response_toggle"]
reason = "Toggle handshake of the ring bridge: two flops synchronize each toggle, and two more follow before it is used."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_frame.request_head[7]", "u_ring.u_frame.request_address", "u_ring.u_frame.request_data"]
reason = "Held request word. It stays unchanged from its toggle until the acknowledge, and clk_smp takes it only after the synchronized request toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.response_data", "u_ring.u_regs.response_status"]
reason = "Held response word. It stays unchanged until the next request, and the frame encoder reads it only after the synchronized response toggle."
