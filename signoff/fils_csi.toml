# fils_csi sign-off

include = "signoff/fils_csi.limits.toml"
design = "design.json"

# Flow outputs, written to these paths by the top's layout flow
[files]
synth = "build/fils_csi/synth/fils_csi.v"
def = "build/fils_csi/final/fils_csi.def"
gds = "build/fils_csi/final/fils_csi.gds"

[[mode]]
name = "func"
sdc = ["constraints/fils_csi.func.sdc", "constraints/fils_csi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fils_csi.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["views/core_pll.sv"]

# Hardened partition, its views written by the partition's layout flow
[[macro]]
name = "csi_partition"
lef = "build/csi_partition/views/csi_partition.lef"
gds = "build/csi_partition/final/csi_partition.gds"
lib = { slow = "build/csi_partition/views/csi_partition_slow.lib", typical = "build/csi_partition/views/csi_partition_typical.lib", fast = "build/csi_partition/views/csi_partition_fast.lib" }

# Budgets of the ports that the specification leaves open: 20% of the
# port's clock period on the far side, but for the functional scan outputs,
# which carry no data outside shift and take the whole cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "pll_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.010]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.*"]
modes = ["func"]
reason = "asserted at the pin without a clock, released by the core reset synchronizer in clock_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_partition*", "u_chest_ingress.*", "u_clock_reset.core_rst_n_logic"]
modes = ["func"]
reason = "the synchronizer output forces the link handshakes and chest_ready low without a clock, as the specification asks; a beat that the ingress takes in that cycle is dropped by the reset, and core_rst_n_logic retimes the output on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_link*", "u_beam_broadcast.u_beam_station*"]
modes = ["func"]
reason = "the partitions' rst_n pins force their output handshakes low without a clock (their views carry arcs from rst_n to those outputs), so a link or beam station register can take a beat in the cycle of assertion; core_rst_n_logic clears the valid bits on the next edge, and the data registers are read only behind them"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_clock_reset.u_ref_reset_sync.*"]
modes = ["func"]
reason = "asserted at the pin without a clock, released by the reference reset synchronizer"

[[crossing]]
scheme = "other"
from = ["ref_rst_n"]
to = ["u_pll_control.*"]
modes = ["func"]
reason = "pll_control takes the synchronized reference reset as a synchronous reset, so its assertion reaches the settings registers between ref_clk edges; they are reset again on the next edge while the reset is held"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_ref_reset_sync.*"]
to = ["u_clock_reset.u_core_reset_sync.*"]
reason = "the synchronized reference reset clears the core reset synchronizer without a core_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_ref_reset_sync.*"]
to = ["u_clock_reset.u_gate_sync.*"]
gated_by = ["*lock_stable*", "u_clock_reset.ref_delay"]
reason = "the synchronized reference reset drops the clock gate request at once, and the two-stage gate synchronizer takes it on the selected clock, so the gate closes on a clock edge before the PLL pins change"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.ref_delay[5]"]
to = ["u_clock_reset.u_gate_sync.*"]
reason = "the last stage of the reference reset delay clears the clock gate synchronizer on the 6th ref_clk edge of a reference reset, a cycle after the PLL reset pin has stopped the PLL clock, so the clear acts while no clock runs and changes the enable only at power-up"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.ref_delay"]
to = ["u_clock_reset.u_gate_sync.*"]
gated_by = ["*lock_stable*", "u_clock_reset.u_ref_reset_sync.*", "u_clock_reset.ref_delay"]
reason = "the reference reset delay holds the clock gate request low until pll_control has dropped lock_stable, through the same two stages"

[[crossing]]
scheme = "reset"
from = ["*lock_stable*"]
to = ["u_clock_reset.u_core_reset_sync.*"]
reason = "lock supervision holds the core in reset through the core reset synchronizer until lock has been stable"

[[crossing]]
scheme = "synchroniser"
from = ["*lock_stable*"]
to = ["u_clock_reset.u_gate_sync.*"]
gated_by = ["u_clock_reset.u_ref_reset_sync.*", "u_clock_reset.ref_delay"]
reason = "lock_stable opens and closes the core clock gate through a two-stage synchronizer on the ungated core clock; a reference reset gates the same request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and ties the test enables of the clock gates that synthesis infers to test_mode after the floorplan, and stitches the chains after global placement"
