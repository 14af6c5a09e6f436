include = "signoff/vaduz_prs.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "vaduz_prs"
partition_run = "prs_antenna"

[files]
synth = "build/$layout/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vaduz_prs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaduz_prs/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vaduz_prs/bist.sdc"]

# The SRAMs' views are the copies from make sram-libs, with the power page's
# power and the shipped timing, which serves every corner as before.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }

# The partition's own run must pass on the same RTL as the top's, so the ECO'd
# top reads the partition's run from the patched copy (partition_run).
[[macro]]
name = "prs_antenna"
lef = "build/prs_antenna/abstract/prs_antenna.lef"
gds = "build/prs_antenna/final.gds"
report = "build/signoff/$partition_run/report.json"
lib = { slow = "build/prs_antenna/abstract/prs_antenna_ss.lib", typical = "build/prs_antenna/abstract/prs_antenna_tt.lib", fast = "build/prs_antenna/abstract/prs_antenna_ff.lib" }

# Ports that the locked limits leave out: clocks, resets and mode pins in
# every mode, scan ports outside shift, and the functional ports in shift,
# where they keep their functional budgets.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mbist_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tone*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "est*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings of the register port
# The register side holds address, write data and direction from the request
# until the acknowledge returns, and the core takes them only after the
# synchronized request. The core holds the read data until the request drops,
# and the register side takes it after the synchronized acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq", "u_reg_port.xack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_addr", "u_reg_port.host_wdata", "u_reg_port.host_we"]
reason = "held by the register side while the request is up; the core samples them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.rdata_q"]
reason = "held by the core while the acknowledge is up; the register side samples it after the synchronized acknowledge"

# Resets
# Each reset pin reaches only its synchronizers' asynchronous flops outside
# scan test. rst_reg_n also resets the core side of the handshake through its
# own synchronizer in clk_core.
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_reg_n"]
to = ["u_rst_handshake.meta_n", "u_rst_handshake.sync_n", "u_rst_reg.meta_n", "u_rst_reg.sync_n"]
reason = "register port reset, released through two-flop synchronizers in clk_reg and in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_core_n"]
to = ["u_rst_core.meta_n", "u_rst_core.sync_n"]
reason = "core reset, released through a two-flop synchronizer in clk_core"

# Scan path into the partitions
# The chain of scan_in[24] passes its clk_reg flops and lockup latch into
# u_ant3's chain. The path carries data only in shift, where both clocks come
# from the tester in phase and the latch holds the bit for half a cycle.
[[crossing]]
scheme = "static"
from = ["scan_lockup_24_0"]
to = ["u_ant3.scan_in"]
reason = "scan chain from the clk_reg flops into a partition chain; scan_en deselects it outside shift"

# Cells the structure check would flag
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains: between clk_reg and clk_core flops, and behind the early root-gate register when a chain passes it"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words on 4-byte addresses, so the two lowest address bits select nothing"

# Power and IR on the full-load workload
# Each bump is a 16 um pad at 50 um pitch, VDD and VSS alternating. Its
# current enters at points on the M9 straps under the pad, which the power
# grid stage writes and make checks against this list.
[power]
# begin bump sources (written by scripts/power_sources.py)
sources.VDD = [
    ["M9", 37.629, 23.735],
    ["M9", 37.629, 29.735],
    ["M9", 37.629, 35.735],
    ["M9", 29.629, 23.735],
    ["M9", 29.629, 29.735],
    ["M9", 29.629, 35.735],
    ["M9", 37.629, 123.735],
    ["M9", 37.629, 129.735],
    ["M9", 37.629, 135.735],
    ["M9", 29.629, 123.735],
    ["M9", 29.629, 129.735],
    ["M9", 29.629, 135.735],
    ["M9", 37.629, 223.735],
    ["M9", 37.629, 229.735],
    ["M9", 37.629, 235.735],
    ["M9", 29.629, 223.735],
    ["M9", 29.629, 229.735],
    ["M9", 29.629, 235.735],
    ["M9", 85.629, 73.735],
    ["M9", 85.629, 79.735],
    ["M9", 85.629, 85.735],
    ["M9", 77.629, 73.735],
    ["M9", 77.629, 79.735],
    ["M9", 77.629, 85.735],
    ["M9", 85.629, 173.735],
    ["M9", 85.629, 179.735],
    ["M9", 85.629, 185.735],
    ["M9", 77.629, 173.735],
    ["M9", 77.629, 179.735],
    ["M9", 77.629, 185.735],
    ["M9", 133.629, 23.735],
    ["M9", 133.629, 29.735],
    ["M9", 133.629, 35.735],
    ["M9", 125.629, 23.735],
    ["M9", 125.629, 29.735],
    ["M9", 125.629, 35.735],
    ["M9", 133.629, 123.735],
    ["M9", 133.629, 129.735],
    ["M9", 133.629, 135.735],
    ["M9", 125.629, 123.735],
    ["M9", 125.629, 129.735],
    ["M9", 125.629, 135.735],
    ["M9", 133.629, 223.735],
    ["M9", 133.629, 229.735],
    ["M9", 133.629, 235.735],
    ["M9", 125.629, 223.735],
    ["M9", 125.629, 229.735],
    ["M9", 125.629, 235.735],
    ["M9", 189.629, 73.735],
    ["M9", 189.629, 79.735],
    ["M9", 189.629, 85.735],
    ["M9", 181.629, 73.735],
    ["M9", 181.629, 79.735],
    ["M9", 181.629, 85.735],
    ["M9", 173.629, 73.735],
    ["M9", 173.629, 79.735],
    ["M9", 173.629, 85.735],
    ["M9", 189.629, 173.735],
    ["M9", 189.629, 179.735],
    ["M9", 189.629, 185.735],
    ["M9", 181.629, 173.735],
    ["M9", 181.629, 179.735],
    ["M9", 181.629, 185.735],
    ["M9", 173.629, 173.735],
    ["M9", 173.629, 179.735],
    ["M9", 173.629, 185.735],
    ["M9", 237.629, 23.735],
    ["M9", 237.629, 29.735],
    ["M9", 237.629, 35.735],
    ["M9", 229.629, 23.735],
    ["M9", 229.629, 29.735],
    ["M9", 229.629, 35.735],
    ["M9", 237.629, 123.735],
    ["M9", 237.629, 129.735],
    ["M9", 237.629, 135.735],
    ["M9", 229.629, 123.735],
    ["M9", 229.629, 129.735],
    ["M9", 229.629, 135.735],
    ["M9", 237.629, 223.735],
    ["M9", 237.629, 229.735],
    ["M9", 237.629, 235.735],
    ["M9", 229.629, 223.735],
    ["M9", 229.629, 229.735],
    ["M9", 229.629, 235.735],
    ["M9", 285.629, 73.735],
    ["M9", 285.629, 79.735],
    ["M9", 285.629, 85.735],
    ["M9", 277.629, 73.735],
    ["M9", 277.629, 79.735],
    ["M9", 277.629, 85.735],
    ["M9", 285.629, 173.735],
    ["M9", 285.629, 179.735],
    ["M9", 285.629, 185.735],
    ["M9", 277.629, 173.735],
    ["M9", 277.629, 179.735],
    ["M9", 277.629, 185.735],
    ["M9", 333.629, 23.735],
    ["M9", 333.629, 29.735],
    ["M9", 333.629, 35.735],
    ["M9", 325.629, 23.735],
    ["M9", 325.629, 29.735],
    ["M9", 325.629, 35.735],
    ["M9", 333.629, 123.735],
    ["M9", 333.629, 129.735],
    ["M9", 333.629, 135.735],
    ["M9", 325.629, 123.735],
    ["M9", 325.629, 129.735],
    ["M9", 325.629, 135.735],
    ["M9", 333.629, 223.735],
    ["M9", 333.629, 229.735],
    ["M9", 333.629, 235.735],
    ["M9", 325.629, 223.735],
    ["M9", 325.629, 229.735],
    ["M9", 325.629, 235.735]
]
sources.VSS = [
    ["M9", 33.629, 73.735],
    ["M9", 33.629, 79.735],
    ["M9", 33.629, 85.735],
    ["M9", 25.629, 73.735],
    ["M9", 25.629, 79.735],
    ["M9", 25.629, 85.735],
    ["M9", 33.629, 173.735],
    ["M9", 33.629, 179.735],
    ["M9", 33.629, 185.735],
    ["M9", 25.629, 173.735],
    ["M9", 25.629, 179.735],
    ["M9", 25.629, 185.735],
    ["M9", 81.629, 23.735],
    ["M9", 81.629, 29.735],
    ["M9", 81.629, 35.735],
    ["M9", 73.629, 23.735],
    ["M9", 73.629, 29.735],
    ["M9", 73.629, 35.735],
    ["M9", 81.629, 123.735],
    ["M9", 81.629, 129.735],
    ["M9", 81.629, 135.735],
    ["M9", 73.629, 123.735],
    ["M9", 73.629, 129.735],
    ["M9", 73.629, 135.735],
    ["M9", 81.629, 223.735],
    ["M9", 81.629, 229.735],
    ["M9", 81.629, 235.735],
    ["M9", 73.629, 223.735],
    ["M9", 73.629, 229.735],
    ["M9", 73.629, 235.735],
    ["M9", 137.629, 73.735],
    ["M9", 137.629, 79.735],
    ["M9", 137.629, 85.735],
    ["M9", 129.629, 73.735],
    ["M9", 129.629, 79.735],
    ["M9", 129.629, 85.735],
    ["M9", 137.629, 173.735],
    ["M9", 137.629, 179.735],
    ["M9", 137.629, 185.735],
    ["M9", 129.629, 173.735],
    ["M9", 129.629, 179.735],
    ["M9", 129.629, 185.735],
    ["M9", 185.629, 23.735],
    ["M9", 185.629, 29.735],
    ["M9", 185.629, 35.735],
    ["M9", 177.629, 23.735],
    ["M9", 177.629, 29.735],
    ["M9", 177.629, 35.735],
    ["M9", 185.629, 123.735],
    ["M9", 185.629, 129.735],
    ["M9", 185.629, 135.735],
    ["M9", 177.629, 123.735],
    ["M9", 177.629, 129.735],
    ["M9", 177.629, 135.735],
    ["M9", 185.629, 223.735],
    ["M9", 185.629, 229.735],
    ["M9", 185.629, 235.735],
    ["M9", 177.629, 223.735],
    ["M9", 177.629, 229.735],
    ["M9", 177.629, 235.735],
    ["M9", 233.629, 73.735],
    ["M9", 233.629, 79.735],
    ["M9", 233.629, 85.735],
    ["M9", 225.629, 73.735],
    ["M9", 225.629, 79.735],
    ["M9", 225.629, 85.735],
    ["M9", 233.629, 173.735],
    ["M9", 233.629, 179.735],
    ["M9", 233.629, 185.735],
    ["M9", 225.629, 173.735],
    ["M9", 225.629, 179.735],
    ["M9", 225.629, 185.735],
    ["M9", 289.629, 23.735],
    ["M9", 289.629, 29.735],
    ["M9", 289.629, 35.735],
    ["M9", 281.629, 23.735],
    ["M9", 281.629, 29.735],
    ["M9", 281.629, 35.735],
    ["M9", 273.629, 23.735],
    ["M9", 273.629, 29.735],
    ["M9", 273.629, 35.735],
    ["M9", 289.629, 123.735],
    ["M9", 289.629, 129.735],
    ["M9", 289.629, 135.735],
    ["M9", 281.629, 123.735],
    ["M9", 281.629, 129.735],
    ["M9", 281.629, 135.735],
    ["M9", 273.629, 123.735],
    ["M9", 273.629, 129.735],
    ["M9", 273.629, 135.735],
    ["M9", 289.629, 223.735],
    ["M9", 289.629, 229.735],
    ["M9", 289.629, 235.735],
    ["M9", 281.629, 223.735],
    ["M9", 281.629, 229.735],
    ["M9", 281.629, 235.735],
    ["M9", 273.629, 223.735],
    ["M9", 273.629, 229.735],
    ["M9", 273.629, 235.735],
    ["M9", 337.629, 73.735],
    ["M9", 337.629, 79.735],
    ["M9", 337.629, 85.735],
    ["M9", 329.629, 73.735],
    ["M9", 329.629, 79.735],
    ["M9", 329.629, 85.735],
    ["M9", 337.629, 173.735],
    ["M9", 337.629, 179.735],
    ["M9", 337.629, 185.735],
    ["M9", 329.629, 173.735],
    ["M9", 329.629, 179.735],
    ["M9", 329.629, 185.735]
]
# end bump sources

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[inserted]]
hold = { "u_ant*/scan_in" = 0 }
stage = "layout"
reason = "a segment of the top's flops is stitched in front of each partition chain after placement, so the partitions' scan_in pins are driven by top flops instead of ports and carry no data while scan_en is 0"
