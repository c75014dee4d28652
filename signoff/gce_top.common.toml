# Ports, the tile, scan, allowances and crossings of the top, shared by
# release 1.0's configuration and the ECO's

# Drivers and loads of the top's pins: the buffer partition's registers on the
# wide buses, the control processor's long wire on the register port
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_clk", "cfg_rst_n", "reg_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 40

[[timing.port]]
name = ["rst_n", "act_*", "wgt_*", "res_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan ports of the tester, timed in the shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "gce_tile"
lef = "build/gce_tile/views/gce_tile.lef"
gds = "build/gce_tile/final.gds"
lib = { slow = "build/gce_tile/views/gce_tile_SS.lib", typical = "build/gce_tile/views/gce_tile_TT.lib", fast = "build/gce_tile/views/gce_tile_FF.lib" }
report = "build/signoff/gce_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# Register write data: the widest field of the register map is 20 bits
# (IN_BASE, OUT_BASE, BIAS), and bits that the map does not name ignore
# writes (interface, section "Register map")
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31 to 20 of a register write name no field of the register map and are ignored"

# Crossings of the functional mode (interface, sections "Register port" and
# "Resets")
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin; a two-flop synchronizer in the core domain asserts and releases the core's reset at the clock edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.meta_q"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous at the pin; a two-flop synchronizer in the configuration domain asserts and releases its reset at the clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_cfg.xfer_req", "u_reg_port_core.xfer_ack"]
modes = ["func"]
reason = "the register port's request and acknowledge, each a level of a four-phase handshake, cross in two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_cfg.xfer_write", "u_reg_port_cfg.xfer_addr", "u_reg_port_cfg.xfer_wdata"]
to = ["u_reg_port_core.access_write", "u_reg_port_core.access_addr", "u_reg_port_core.access_wdata"]
modes = ["func"]
reason = "the access held in the configuration domain stays still while the request is high; the core takes it once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_core.xfer_rdata"]
to = ["u_reg_port_cfg.reg_rdata"]
modes = ["func"]
reason = "read data held in the core domain stays still while the acknowledge is high; the configuration domain takes it once the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["tile[*].u_tile.scan_in*"]
modes = ["func"]
reason = "in the functional mode scan_en is 0, so no scan flop of a tile takes its scan input; the tester's scan inputs are timed against the clocks in the shift mode"
