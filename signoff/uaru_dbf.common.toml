# ============================================================================
# uaru_dbf.common.toml
# Sign-off settings shared by the uaru_dbf configurations
# ============================================================================

patience = 4

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/uaru_dbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/uaru_dbf_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement, scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports carry no data in functional mode but stay timed through the
# scan multiplexers
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name     = ["elem_in", "sync_in", "psel", "penable", "pwrite", "paddr", "pwdata"]
modes    = ["shift"]
input_ns = [0.0, 0.335]

[[timing.port]]
name      = ["beam_out", "beam_valid", "prdata", "pready", "pslverr"]
modes     = ["shift"]
output_ns = [0.0, 1.65]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB byte address bits below the 32-bit word are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clkgen.u_sync_div.stage1", "u_clkgen.u_sync_rst.stage1"]
modes  = ["func"]
reason = "rst_n enters the balanced clk_bs tree and the divider's early tap through a two-stage synchronizer each"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_sync_preset.stage1", "u_bs_regs.u_sync_preset.stage1", "u_capctl.u_sync_preset.stage1"]
modes  = ["func"]
reason = "presetn is synchronized into pclk, and its state into clk_bs and clk_d4, by two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_clkgen.u_sync_rst.q"]
modes  = ["func"]
reason = "the synchronized rst_n state crosses into pclk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bs_regs.err_flags", "u_capctl.armed", "u_capctl.done", "u_capctl.running",
          "u_hs_bs.ack_toggle", "u_hs_bs.req_toggle", "u_hs_d4.ack_toggle", "u_hs_d4.req_toggle"]
reason = "sticky code-error flags, capture state bits and handshake toggles are single bits through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.command", "u_apb.pending_next", "u_apb.table_addr", "u_apb.stage", "u_apb.cap_addr"]
reason = "APB request data is held in pclk from the request toggle until the acknowledge, and the far side uses it only on a synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bs_regs.count_hold", "u_wt*.read_word", "u_capctl.read_word", "u_capctl.reply_error"]
reason = "reply data is held on the far side from before its acknowledge toggle until the next request, and pclk loads it only after the synchronized acknowledge"
