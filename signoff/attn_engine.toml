# Attention engine top level
include = ["signoff/attn_engine.limits.toml", "signoff/attn_engine.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/attn_engine/1_synth.v"
odb = "build/attn_engine/6_final.odb"
gds = "build/attn_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine.shift.sdc"]

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The shipped register-file model has other ports than its views
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; mission mode holds scan_en and scan_mode low"

# The hardened bank tile, placed four times
[[macro]]
name = "bank_tile"
lef = "build/bank_tile/abstract/bank_tile.lef"
gds = "build/bank_tile/6_final.gds"
lib = { slow = "build/bank_tile/abstract/bank_tile_SS.lib", typical = "build/bank_tile/abstract/bank_tile_TT.lib", fast = "build/bank_tile/abstract/bank_tile_FF.lib" }

# Crossings between the register clock and the core clock
# The register port and the core exchange a four-phase request and acknowledge, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_reg", "u_reg_port.request_reg"]
reason = "four-phase handshake between reg_clk and clk: request and acknowledge are levels that each enter the other domain through sync_2ff"

# Both resets assert at once and release through their own domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reset_sync.stage1_reg"]
reason = "the register interface's reset, released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_port.u_core_reset_sync.stage1_reg", "u_reset_sync.stage1_reg"]
reason = "the core reset, released through a synchronizer in each clock domain"

# Address, write data and direction stay still from the request until the acknowledge, and read data from the acknowledge until the request falls.
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
reason = "read data is held by the core while acknowledge is high, and the port loads it only once the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_data[*]_reg", "u_reg_port.address[*]_reg", "u_reg_port.write_enable_reg"]
to = ["u_reg_core.clear_command_reg", "u_reg_core.flush_command_reg", "u_reg_core.read_data[*]_reg", "u_reg_core.scale[*]_reg"]
reason = "address, data and direction are held by the port while request is high, and the core samples them only on the synchronized request"

# Static IR with every macro active, at the specification's estimates
# The tiles count with their own run's power; the feed points are the bumps, in signoff/attn_engine.bumps.toml.
[power]
macro_mw.fakeram_256x64 = 2.0
