# ------------------------------------------------------------------
# bolsena_dcr.toml : sign-off configuration of bolsena_dcr
# ------------------------------------------------------------------

include = ["signoff/bolsena_dcr.limits.toml", "signoff/bolsena_dcr.power.toml"]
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
# Clock offsets
# ------------------------------------------------------------------

[[timing.offset]]
name   = ["u_chirp_port/chirp_wdata*", "u_chirp_port/chirp_addr*", "u_chirp_port/chirp_strobe*"]
reason = "Chirp port output registers on the early tap. The 7.8 ns output budget counts from the clk_smp pin, which leaves 3.66 ns for insertion, clock-to-out and wire, so their insertion is held to 2.1 ns at ss."

[[timing.offset]]
name   = ["u_chirp_port/start_pin*", "u_chirp_port/ramp_profile*"]
reason = "Ramp start and profile capture registers on the early tap, so that ramp start leaves early for its fan-out to the NCO and every decimator counter."

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The feed points in bolsena_dcr.power.toml follow the floorplan, and
# the flow writes them afresh from the final database.
[[rebuilt]]
committed = "signoff/bolsena_dcr.power.toml"
built     = "build/flow/power_sources.toml"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "Lockup latches (sky130_fd_sc_hd__dlxtn) at each chain step from an earlier-clocked register to a later-clocked one, clocked from the launching register's leaf."

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops at the floorplan, and the chains are stitched by location after global placement."

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Shift mode only moves the chains and is not searched for crossings, so
# the resets need no entry for it.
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

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "dcr_coef_store"
text   = ["if (commit && writer_busy) begin"]
reason = "No commit meets a busy chirp writer. The ring is served only while the writer is idle, because the writer outranks it on the port, and the estimator commits only at the end of a fit that needs CORR_EN set throughout, which refuses ring writes to COEF."

[[coverage.exclude]]
module = "dcr_history"
text   = ["if (pending_count != 2'd2) begin", "if (pending_count == 2'd1) begin"]
reason = "Accepted ramp starts are at least 64 cycles apart and a chirp's first block reaches the history 98 to 113 cycles after the edge that samples its ramp start, so no ramp start finds two chirps still waiting for their first block."

[[coverage.exclude]]
module = "dcr_history"
text   = ["if (state[0] == BUF_CLOSED && state[1] == BUF_CLOSED) begin", "if (state[!close_buffer] != BUF_CLOSED) begin"]
reason = "The two buffers are never closed at once. A closed buffer waits only while the estimator fits the other one, which stays FITTING until its fit is released or aborted and cannot close meanwhile."

[[coverage.exclude]]
module = "dcr_irls"
text   = ["if (fit_start) begin"]
reason = "The estimator clock is enabled by fit_start or busy, so with scan_en low ST_IDLE sees a clock edge only in the cycle of fit_start."
