# ----------------------------------------------------------------------
# genk_tds.common.toml         Top sign-off shared by the revisions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------

# Scan, test and any port in shift: the top's own budgets, at least 20% of
# the period outside the block
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The partitions' scan_in pins are tied low in the RTL and driven by the
# top's chains in the layout. The partition's own sign-off proves that its
# outputs and registers do not depend on scan_in while scan_en is 0.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "genk_strip/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan, and the chains reach the partitions' scan_in pins"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The reset pins reach the clear pins of the two-stage synchronizers alone.
# Logic reads each reset through its synchronizer's last stage or through
# a registered view of it, both clocked by the domain that reads them.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_reset_ctrl.u_core_sync.stage*", "u_reset_ctrl.u_port_sync.stage*", "u_reset_ctrl.u_port_core_sync.stage*"]
modes  = ["func"]
reason = "asynchronous resets into the clear pins of their two-stage synchronizers, asserted at once and released on the synchronizers' clocks"

# In test mode the synchronizers are bypassed and the tester drives rst_n
# with both clocks from one source in phase. The shift constraints time
# rst_n on clk into both domains, with setup and hold.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode: rst_n, clk and reg_clk come from the tester's one source in phase, and rst_n is timed into the reg_clk flip-flops like any clk input"

# Register port: a four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_block.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to     = ["u_reg_block.command_write", "u_reg_block.command_addr", "u_reg_block.command_wdata"]
reason = "held request, stable while the request level is high; captured through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held while the acknowledge level is high; captured through the clock gate that the synchronized acknowledge opens"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that end each partition chain and follow the reg_clk head of chain 0"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field takes write data above bit 26, and writes to bits outside the fields have no effect"
