# Tables of the core that every level shares. Each level's configuration includes this file and sets [vars]
# core to the core's instance path with its separator, so that the names below stand under it.

# Kit macros with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between hclk and clk flops"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize*", "htrans[0]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a whole word at haddr[11:2] whatever hsize says, htrans[1] alone tells an active transfer, and no writable register is wider than 17 bits"

# Synthesis recodes the product registers of the butterfly lanes, which the register-by-register comparison
# cannot pair. A four-lane level adds its upper lanes in its own file. The routed netlist of inc was proved equal
# to the RTL with registers free (make equivalence).
[[retimed]]
registers = ["${core}u_transform.u_lane0.*", "${core}u_transform.u_lane1.*"]
reason = "synthesis recodes the lanes' pipelined complex products; the equivalence check with registers free proved inc's routed netlist equal to the RTL"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["${core}u_cdc.config_loaded", "${core}u_cdc.core_ack", "${core}u_cdc.status_held", "${core}u_regs.request_held", "${core}u_regs.status_ack"]
gated_by = ["${core}u_fabric_reset.u_gate_last"]
reason = "the request, acknowledge and configuration-needed levels of the two four-phase handshakes, each through a two-flop inc_sync; the fabric port gate drops the configuration request as soon as hresetn falls"

[[crossing]]
scheme = "qualified"
from = ["${core}u_regs.config_bus"]
to = ["${core}u_cdc.staging"]
reason = "the configuration bus is held stable while its request is high, staged when the synchronized request rises, and committed only if the request is still high three clk edges later"

[[crossing]]
scheme = "qualified"
from = ["${core}u_cdc.status_bus"]
to = ["${core}u_regs.discards", "${core}u_regs.last_status", "${core}u_regs.symbols"]
reason = "the status bus is held stable while its request is high and taken when the synchronized request rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["${core}u_core_reset.u_gate_first", "${core}u_core_reset.u_gate_last"]
reason = "asynchronous core reset into its port-gate flops, which release on the second clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["${core}u_fabric_reset.u_gate_first", "${core}u_fabric_reset.u_gate_last"]
reason = "asynchronous fabric reset into its port-gate flops, which release on the second hclk edge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "hresetn", "${core}u_fabric_reset.u_gate_last"]
reason = "the port gates assert as soon as a reset input falls and stop the stream and AHB handshakes at the next edge; a flop that this disturbs on that edge is cleared by the timed logic reset, which asserts two edges later on every flop of the domain"
