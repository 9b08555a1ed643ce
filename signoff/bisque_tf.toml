# bisque_tf sign-off

include = ["signoff/bisque_tf.limits.toml", "signoff/bisque_tf.bumps.toml"]
design = "designs/bisque_tf.json"

# Eight hardened tiles and twelve macros around 25,000 cells of its own
patience = 4

[files]
synth = "build/bisque_tf/synth.v"
odb = "build/bisque_tf/final.odb"
gds = "build/bisque_tf/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bisque_tf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bisque_tf/shift.sdc"]

# Memories
# Each reads a copy of the kit's Liberty without power, made by flow/signoff/strip_liberty_power.tcl,
# because [power] gives the whole macro power.
[[macro]]
name = "fakeram_256x128"
lib = "build/macros/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/macros/fakeram7_256x32.lib"
model = ["tb/models/fakeram7_256x32.sv"]

# Tiles
[[macro]]
name = "tau_tile"
lef = "build/tau_tile/views/tau_tile.lef"
gds = "build/tau_tile/final.gds"
lib = { slow = "build/tau_tile/views/tau_tile_slow.lib", fast = "build/tau_tile/views/tau_tile_fast.lib", typical = "build/tau_tile/views/tau_tile_typical.lib" }

# Macro power, estimates of the requirements
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.8 }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched in layout, and scan_out is tied low in the RTL until then"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word-addressed (address bits 1:0 ignored, Bisque-TF interface, ports), and the slave starts each transfer on PSEL in the setup phase and holds PREADY low until the core half answers across the clock crossing, so it never needs PENABLE"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronised into clk by two flops ahead of the reset pipeline"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asynchronous APB reset, synchronised by two flops into apb_pclk for the slave and into clk for the core half of the bridge"

# APB bridge handshake
# Flattening may name a bridge register after its instance (u_apb_slave.request) or after the top's wire (request).
[[crossing]]
scheme = "synchroniser"
from = ["*request"]
reason = "the request level crosses into clk through two flops in the core half"

[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge"]
reason = "the acknowledge level crosses into apb_pclk through two flops in the slave"

[[crossing]]
scheme = "qualified"
from = ["*request_write", "*request_address", "*request_data"]
reason = "the transfer is held while the request is high and captured once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["*response_data", "*response_error"]
reason = "the answer is held while the acknowledge is high and taken only in the cycle that the synchronised acknowledge selects"
