# ==============================================================================
# injector.toml    Sign-off configuration of the top level
# ==============================================================================

include = "signoff/injector.limits.toml"
design  = "designs/injector.json"

# The filled top holds about 900,000 instances, so every tool gets three
# times its usual time
patience = 3

# Folder of the lane's hand-off views: LEF, GDS and Liberty of the routed lane
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/injector/synth.v"
def   = "build/injector/final.def"
gds   = "build/injector/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/injector_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/injector_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "lane"
lef  = "$lane_views/lane.lef"
gds  = "$lane_views/lane.gds"
lib  = { slow = "$lane_views/lane_SS.lib", typical = "$lane_views/lane_TT.lib", fast = "$lane_views/lane_FF.lib" }

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------
# A second bench of the top writes the core configuration while every
# crossing boundary is a BX reset, so that each new copy is applied at a
# restart.

[[extra_bench]]
top       = "offset_apply_tb"
files     = ["tb/injector_tb_pkg.sv", "tb/tb_clock.sv", "tb/apb_master.sv", "tb/load_driver.sv",
             "tb/ttc_driver.sv", "tb/phy_monitor.sv", "tests/offset_apply/offset_apply_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=offset_apply"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The scan ports carry no functional data, but every port keeps a delay in
# every mode, so in the functional mode they take the load port's budget.

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_config_send.req", "u_apb_regs.u_status_receive.ack"]
stages = 3
reason = "configuration request and status acknowledge from pclk into core_clk through three stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_cfg.u_config_receive.ack", "u_core_cfg.u_status_send.req", "u_core_cfg.loaded"]
reason = "configuration acknowledge, status request and the loaded flag from core_clk into pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*/cfg_ack", "u_lane*/cfg_loaded", "u_lane*/sts_req"]
reason = "each lane's acknowledge, loaded flag and status request from its tx_clk into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_config_send.held", "u_core_cfg.u_status_send.held"]
reason = "configuration and status words held still while their request is up"

[[crossing]]
scheme = "other"
from   = ["u_apb_regs.lane_config[*].u_send.req", "u_apb_regs.lane_status_copy[*].u_receive.ack",
          "u_apb_regs.lane_config[*].u_send.held"]
reason = "into each lane, whose own synchronisers on tx_clk take the request and acknowledge, and whose held-word capture takes the word delay while the request is up; the lane's sign-off checks them"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*/sts_data"]
reason = "each lane's status snapshot, held still while its request is up"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "raw reset pins into the core and APB reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode holds both reset synchronizers released in shift mode"

[[crossing]]
scheme = "other"
from   = ["tx_rst*_n"]
reason = "raw transmit reset pins, each wired to its lane's own reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan data into each lane's chains, which its scan flops take only while scan_en is high; the functional mode holds scan_en low, and the lane's model carries these arcs for shift mode"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers are word aligned and at most 12 bits wide: byte address bits 1:0 and write data outside a field are ignored (sunlight-inj Interface, sections 2 and 10)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# ------------------------------------------------------------------------------
# Committed abstracts
# ------------------------------------------------------------------------------
# make abstracts copies these from the views that make injector-views writes.

[[rebuilt]]
committed = "views/injector/injector.lef"
built     = "build/injector/views/injector.lef"

[[rebuilt]]
committed = "views/injector/injector_*.lib"
built     = "build/injector/views/injector_*.lib"
