# -----------------------------------------------------------------------------
# quendar_spe_logic.toml  Clock-domain crossings of the flat block
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# The SDC times each reset pin against its own clock and keeps its hold check,
# so the pins count as asynchronous only because they are named here.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mesh_rst_n", "reg_rst_n"]
reason = "Each reset pin is asynchronous and enters only the two-flop spe_sync chain of spe_reset_sync in its own domain. The registered bit after that chain is the synchronous reset of the domain."

# -----------------------------------------------------------------------------
# Register port handshake
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "The level request passes from reg_clk to core_clk and the level acknowledge passes back, each through a two-flop spe_sync."

# -----------------------------------------------------------------------------
# Register port command and read data
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to     = ["u_reg_port.cmd_we", "u_reg_port.cmd_addr", "u_reg_port.cmd_wdata"]
reason = "The holding registers are loaded only while request is low and stay stable while it is high. The core copies them at the start of an access, which needs the synchronised request."

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_hold"]
to     = ["u_reg_port.reg_rdata"]
reason = "The core registers the read data before it raises the acknowledge and keeps it until the next access. The front end loads it only on the synchronised acknowledge while request is still high."
