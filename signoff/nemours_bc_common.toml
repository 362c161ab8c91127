# ===========================================================================
# nemours_bc_common.toml: modes, macros, scan, power, structure and crossings,
# shared by the block's configurations
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nemours_bc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nemours_bc_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit ships no model for the 64x256, and its 256x256 model ORs writes.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[27]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "reserved bits of the base-call beat, 0 by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte offset inside a 32-bit register, ignored by the interface specification"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["presetn", "rst_n"]
reason = "scan_mode bypasses both reset synchronizers, and both resets are held inactive while shifting"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.u_stage0", "u_core_reset.u_stage1"]
reason = "core reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_reset.u_stage0", "u_apb_reset.u_stage1"]
reason = "APB reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.ack", "u_apb_regs.core_reset_flag", "u_apb_regs.ctrl_enable", "u_apb_regs.request", "u_apb_regs.reset_request", "u_apb_regs.reset_seen", "u_apb_regs.stopped"]
reason = "window request and acknowledge levels, core reset flag, its reset request and acknowledge, CTRL.ENABLE and STOPPED"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.hold_bank", "u_apb_regs.hold_row", "u_apb_regs.hold_word", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "window address, direction and data held by the APB side while the request level is up, taken by the core only with the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_error", "u_apb_regs.response_rdata"]
reason = "read data and error held by the core while the acknowledge level is up, taken by the APB side only with the synchronized acknowledge"
