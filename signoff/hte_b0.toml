include = ["signoff/hte.limits.toml", "signoff/hte_b0_power.toml"]
design = "design.json"
name = "hte_b0"
patience = 4

# the lane views of the routed lane; CI gives the early ones of the placed lane
[vars]
lane_views = "build/hte_lane/abstract"

[files]
synth = "build/hte_b0/1_synth.v"
odb = "build/hte_b0/6_final.odb"
gds = "build/hte_b0/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "hte_lane"
lef = "$lane_views/hte_lane.lef"
gds = "build/hte_lane/6_final.gds"
lib = { slow = "$lane_views/hte_lane_SS.lib", typical = "$lane_views/hte_lane_TT.lib", fast = "$lane_views/hte_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# each lane takes rst_n at its pin into a reset synchroniser of its own,
# which the lane's sign-off judges; this entry comes first, since the first
# entry that matches a crossing takes it
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_lane4.rst_n", "u_lane5.rst_n", "u_lane6.rst_n", "u_lane7.rst_n"]
modes = ["func", "shift"]
reason = "each lane synchronises rst_n inside, with the synchroniser that its own sign-off judges"

# One entry serves both modes, since an entry of the shift mode alone would
# come first there and take the lanes' pins ahead of the entry above.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin is asynchronous and enters through its domain's reset synchroniser, in scan shift too, whose flops stay off the chains"

# the register port: the request, busy and done flags cross through two-flop
# synchronisers, and the words they qualify are held while they cross
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.busy", "u_bridge_core.done", "u_bridge_front.request"]
reason = "the register port's handshake flags, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_front.request_write", "u_bridge_front.request_address", "u_bridge_front.request_data"]
to = ["u_bridge_core.lane_write", "u_bridge_core.lane_address", "u_bridge_core.lane_data", "u_bridge_core.command_address", "u_bridge_core.to_top"]
reason = "the command words are held by the reg_clk side from before the request until the access completes; in a reg_clk reset they reload at every reg_clk edge, but they stay for the one reg_clk period in which the request is high, and the clk side has copied them within 3.25 ns of the request's launch; the bridge loads them through its command gate, whose enable follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_data", "u_bridge_core.response_error"]
to = ["u_bridge_front.read_data", "u_bridge_front.error"]
reason = "the response words are loaded a clk cycle before done and held until the next access; the register side takes them with the synchronised done"
