# The top's checks, shared by both revisions' configurations, which set $build, $slice_build,
# $slice_signoff and $variant.
design = "designs/snoop_filter.json"
# The top holds four partitions' layouts, about 150,000 cells flat.
patience = 4

[files]
synth = "$build/results/asap7/snoop_filter/base/1_2_yosys.v"
odb = "$build/results/asap7/snoop_filter/$variant/6_final.odb"
gds = "$build/results/asap7/snoop_filter/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "filter_slice"
lef = "$slice_build/abstract/filter_slice.lef"
gds = "$slice_build/results/asap7/filter_slice/base/6_final.gds"
lib = { slow = "$slice_build/abstract/filter_slice_slow.lib", typical = "$slice_build/abstract/filter_slice_typical.lib", fast = "$slice_build/abstract/filter_slice_fast.lib" }
report = "$slice_signoff/report.json"

# Scan ports, drivers and loads, which the specification's port budgets leave out
[[timing.port]]
name = "*"
input_ns = [0, 0.222]
output_ns = [0, 0.222]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = 'registers are word aligned, so the bridge ignores the two lowest address bits (Snoop filter interface, section "Registers")'

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = 'no register has a field above bit 23, and bits outside the fields ignore writes (Snoop filter interface, section "Registers")'

[[allow]]
what = "unread_input"
names = ["upd*_data[35]", "upd*_data[36]", "upd*_data[37]", "upd*_data[38]", "upd*_data[39]"]
reason = 'bits 39:35 of an update are reserved and ignored (Snoop filter interface, section "Updates")'

# CLOCK CROSSINGS
# Each reset pin is sampled by two plain flops, and assertion and release both take two edges of
# its own clock, because the kit's scan flops have no asynchronous reset.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage"]
modes = ["func"]
reason = "core_rst_n is sampled by the two-flop reset synchronizer of core_clk, whose output feeds only the registered distribution stages"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_control.u_apb_reset_sync.stage"]
modes = ["func"]
reason = "apb_rst_n is sampled by the two-flop reset synchronizer of apb_clk, whose output resets the APB half of the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.link", "u_apb_bridge.toggle", "u_apb_bridge.u_core_sync.q[1]"]
to = ["u_registers.u_apb_sync.first_stage"]
reason = "the link, the request toggle and the APB half's copy of core_up are register outputs, and the toggle never changes on the same apb_clk edge as the link"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_up", "u_registers.core_ack"]
to = ["u_apb_bridge.u_core_sync.first_stage"]
reason = "core_up and the acknowledge toggle are register outputs, and the acknowledge clears one core_clk cycle after core_up falls, which the one-period bound on the crossing in the constraints keeps in order at the APB half"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.word", "u_apb_bridge.write", "u_apb_bridge.write_data"]
to = ["u_registers.cfg_enable", "u_registers.epoch_interval", "u_registers.read_data"]
reason = "the register number, direction and write data are loaded with the request toggle and held until the acknowledge returns, and the core takes them only in the cycle in which the synchronized toggle differs from core_ack"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_apb_bridge.apb_prdata"]
reason = "the read data is loaded on the edge that flips core_ack and held until the next request, and the APB half takes it only once the synchronized acknowledge matches its toggle"

# POWER SOURCES
# Assumed flip-chip bumps (integration notes, section "Power delivery"). Written by
# scripts/bump_sources.tcl from the floorplan's M9 straps, which no later stage changes
# (make top-bumps writes them again from the routed top for comparison).
[power]
sources.VDD = [
  ["M9", 14.320, 12.000],
  ["M9", 14.320, 16.000],
  ["M9", 14.320, 20.000],
  ["M9", 14.320, 24.000],
  ["M9", 14.320, 28.000],
  ["M9", 26.608, 12.000],
  ["M9", 26.608, 16.000],
  ["M9", 26.608, 20.000],
  ["M9", 26.608, 24.000],
  ["M9", 26.608, 28.000],
  ["M9", 20.464, 12.000],
  ["M9", 20.464, 16.000],
  ["M9", 20.464, 20.000],
  ["M9", 20.464, 24.000],
  ["M9", 20.464, 28.000],
  ["M9", 14.320, 92.000],
  ["M9", 14.320, 96.000],
  ["M9", 14.320, 100.000],
  ["M9", 14.320, 104.000],
  ["M9", 14.320, 108.000],
  ["M9", 26.608, 92.000],
  ["M9", 26.608, 96.000],
  ["M9", 26.608, 100.000],
  ["M9", 26.608, 104.000],
  ["M9", 26.608, 108.000],
  ["M9", 20.464, 92.000],
  ["M9", 20.464, 96.000],
  ["M9", 20.464, 100.000],
  ["M9", 20.464, 104.000],
  ["M9", 20.464, 108.000],
  ["M9", 14.320, 172.000],
  ["M9", 14.320, 176.000],
  ["M9", 14.320, 180.000],
  ["M9", 14.320, 184.000],
  ["M9", 14.320, 188.000],
  ["M9", 26.608, 172.000],
  ["M9", 26.608, 176.000],
  ["M9", 26.608, 180.000],
  ["M9", 26.608, 184.000],
  ["M9", 26.608, 188.000],
  ["M9", 20.464, 172.000],
  ["M9", 20.464, 176.000],
  ["M9", 20.464, 180.000],
  ["M9", 20.464, 184.000],
  ["M9", 20.464, 188.000],
  ["M9", 14.320, 252.000],
  ["M9", 14.320, 256.000],
  ["M9", 14.320, 260.000],
  ["M9", 14.320, 264.000],
  ["M9", 14.320, 268.000],
  ["M9", 26.608, 252.000],
  ["M9", 26.608, 256.000],
  ["M9", 26.608, 260.000],
  ["M9", 26.608, 264.000],
  ["M9", 26.608, 268.000],
  ["M9", 20.464, 252.000],
  ["M9", 20.464, 256.000],
  ["M9", 20.464, 260.000],
  ["M9", 20.464, 264.000],
  ["M9", 20.464, 268.000],
  ["M9", 14.320, 332.000],
  ["M9", 14.320, 336.000],
  ["M9", 14.320, 340.000],
  ["M9", 14.320, 344.000],
  ["M9", 14.320, 348.000],
  ["M9", 26.608, 332.000],
  ["M9", 26.608, 336.000],
  ["M9", 26.608, 340.000],
  ["M9", 26.608, 344.000],
  ["M9", 26.608, 348.000],
  ["M9", 20.464, 332.000],
  ["M9", 20.464, 336.000],
  ["M9", 20.464, 340.000],
  ["M9", 20.464, 344.000],
  ["M9", 20.464, 348.000],
  ["M9", 63.472, 52.000],
  ["M9", 63.472, 56.000],
  ["M9", 63.472, 60.000],
  ["M9", 63.472, 64.000],
  ["M9", 63.472, 68.000],
  ["M9", 57.328, 52.000],
  ["M9", 57.328, 56.000],
  ["M9", 57.328, 60.000],
  ["M9", 57.328, 64.000],
  ["M9", 57.328, 68.000],
  ["M9", 63.472, 132.000],
  ["M9", 63.472, 136.000],
  ["M9", 63.472, 140.000],
  ["M9", 63.472, 144.000],
  ["M9", 63.472, 148.000],
  ["M9", 57.328, 132.000],
  ["M9", 57.328, 136.000],
  ["M9", 57.328, 140.000],
  ["M9", 57.328, 144.000],
  ["M9", 57.328, 148.000],
  ["M9", 63.472, 212.000],
  ["M9", 63.472, 216.000],
  ["M9", 63.472, 220.000],
  ["M9", 63.472, 224.000],
  ["M9", 63.472, 228.000],
  ["M9", 57.328, 212.000],
  ["M9", 57.328, 216.000],
  ["M9", 57.328, 220.000],
  ["M9", 57.328, 224.000],
  ["M9", 57.328, 228.000],
  ["M9", 63.472, 292.000],
  ["M9", 63.472, 296.000],
  ["M9", 63.472, 300.000],
  ["M9", 63.472, 304.000],
  ["M9", 63.472, 308.000],
  ["M9", 57.328, 292.000],
  ["M9", 57.328, 296.000],
  ["M9", 57.328, 300.000],
  ["M9", 57.328, 304.000],
  ["M9", 57.328, 308.000],
  ["M9", 100.336, 12.000],
  ["M9", 100.336, 16.000],
  ["M9", 100.336, 20.000],
  ["M9", 100.336, 24.000],
  ["M9", 100.336, 28.000],
  ["M9", 94.192, 12.000],
  ["M9", 94.192, 16.000],
  ["M9", 94.192, 20.000],
  ["M9", 94.192, 24.000],
  ["M9", 94.192, 28.000],
  ["M9", 106.480, 12.000],
  ["M9", 106.480, 16.000],
  ["M9", 106.480, 20.000],
  ["M9", 106.480, 24.000],
  ["M9", 106.480, 28.000],
  ["M9", 100.336, 92.000],
  ["M9", 100.336, 96.000],
  ["M9", 100.336, 100.000],
  ["M9", 100.336, 104.000],
  ["M9", 100.336, 108.000],
  ["M9", 94.192, 92.000],
  ["M9", 94.192, 96.000],
  ["M9", 94.192, 100.000],
  ["M9", 94.192, 104.000],
  ["M9", 94.192, 108.000],
  ["M9", 106.480, 92.000],
  ["M9", 106.480, 96.000],
  ["M9", 106.480, 100.000],
  ["M9", 106.480, 104.000],
  ["M9", 106.480, 108.000],
  ["M9", 100.336, 172.000],
  ["M9", 100.336, 176.000],
  ["M9", 100.336, 180.000],
  ["M9", 100.336, 184.000],
  ["M9", 100.336, 188.000],
  ["M9", 94.192, 172.000],
  ["M9", 94.192, 176.000],
  ["M9", 94.192, 180.000],
  ["M9", 94.192, 184.000],
  ["M9", 94.192, 188.000],
  ["M9", 106.480, 172.000],
  ["M9", 106.480, 176.000],
  ["M9", 106.480, 180.000],
  ["M9", 106.480, 184.000],
  ["M9", 106.480, 188.000],
  ["M9", 100.336, 252.000],
  ["M9", 100.336, 256.000],
  ["M9", 100.336, 260.000],
  ["M9", 100.336, 264.000],
  ["M9", 100.336, 268.000],
  ["M9", 94.192, 252.000],
  ["M9", 94.192, 256.000],
  ["M9", 94.192, 260.000],
  ["M9", 94.192, 264.000],
  ["M9", 94.192, 268.000],
  ["M9", 106.480, 252.000],
  ["M9", 106.480, 256.000],
  ["M9", 106.480, 260.000],
  ["M9", 106.480, 264.000],
  ["M9", 106.480, 268.000],
  ["M9", 100.336, 332.000],
  ["M9", 100.336, 336.000],
  ["M9", 100.336, 340.000],
  ["M9", 100.336, 344.000],
  ["M9", 100.336, 348.000],
  ["M9", 94.192, 332.000],
  ["M9", 94.192, 336.000],
  ["M9", 94.192, 340.000],
  ["M9", 94.192, 344.000],
  ["M9", 94.192, 348.000],
  ["M9", 106.480, 332.000],
  ["M9", 106.480, 336.000],
  ["M9", 106.480, 340.000],
  ["M9", 106.480, 344.000],
  ["M9", 106.480, 348.000],
  ["M9", 137.200, 52.000],
  ["M9", 137.200, 56.000],
  ["M9", 137.200, 60.000],
  ["M9", 137.200, 64.000],
  ["M9", 137.200, 68.000],
  ["M9", 143.344, 52.000],
  ["M9", 143.344, 56.000],
  ["M9", 143.344, 60.000],
  ["M9", 143.344, 64.000],
  ["M9", 143.344, 68.000],
  ["M9", 137.200, 132.000],
  ["M9", 137.200, 136.000],
  ["M9", 137.200, 140.000],
  ["M9", 137.200, 144.000],
  ["M9", 137.200, 148.000],
  ["M9", 143.344, 132.000],
  ["M9", 143.344, 136.000],
  ["M9", 143.344, 140.000],
  ["M9", 143.344, 144.000],
  ["M9", 143.344, 148.000],
  ["M9", 137.200, 212.000],
  ["M9", 137.200, 216.000],
  ["M9", 137.200, 220.000],
  ["M9", 137.200, 224.000],
  ["M9", 137.200, 228.000],
  ["M9", 143.344, 212.000],
  ["M9", 143.344, 216.000],
  ["M9", 143.344, 220.000],
  ["M9", 143.344, 224.000],
  ["M9", 143.344, 228.000],
  ["M9", 137.200, 292.000],
  ["M9", 137.200, 296.000],
  ["M9", 137.200, 300.000],
  ["M9", 137.200, 304.000],
  ["M9", 137.200, 308.000],
  ["M9", 143.344, 292.000],
  ["M9", 143.344, 296.000],
  ["M9", 143.344, 300.000],
  ["M9", 143.344, 304.000],
  ["M9", 143.344, 308.000],
  ["M9", 174.064, 12.000],
  ["M9", 174.064, 16.000],
  ["M9", 174.064, 20.000],
  ["M9", 174.064, 24.000],
  ["M9", 174.064, 28.000],
  ["M9", 186.352, 12.000],
  ["M9", 186.352, 16.000],
  ["M9", 186.352, 20.000],
  ["M9", 186.352, 24.000],
  ["M9", 186.352, 28.000],
  ["M9", 180.208, 12.000],
  ["M9", 180.208, 16.000],
  ["M9", 180.208, 20.000],
  ["M9", 180.208, 24.000],
  ["M9", 180.208, 28.000],
  ["M9", 174.064, 92.000],
  ["M9", 174.064, 96.000],
  ["M9", 174.064, 100.000],
  ["M9", 174.064, 104.000],
  ["M9", 174.064, 108.000],
  ["M9", 186.352, 92.000],
  ["M9", 186.352, 96.000],
  ["M9", 186.352, 100.000],
  ["M9", 186.352, 104.000],
  ["M9", 186.352, 108.000],
  ["M9", 180.208, 92.000],
  ["M9", 180.208, 96.000],
  ["M9", 180.208, 100.000],
  ["M9", 180.208, 104.000],
  ["M9", 180.208, 108.000],
  ["M9", 174.064, 172.000],
  ["M9", 174.064, 176.000],
  ["M9", 174.064, 180.000],
  ["M9", 174.064, 184.000],
  ["M9", 174.064, 188.000],
  ["M9", 186.352, 172.000],
  ["M9", 186.352, 176.000],
  ["M9", 186.352, 180.000],
  ["M9", 186.352, 184.000],
  ["M9", 186.352, 188.000],
  ["M9", 180.208, 172.000],
  ["M9", 180.208, 176.000],
  ["M9", 180.208, 180.000],
  ["M9", 180.208, 184.000],
  ["M9", 180.208, 188.000],
  ["M9", 174.064, 252.000],
  ["M9", 174.064, 256.000],
  ["M9", 174.064, 260.000],
  ["M9", 174.064, 264.000],
  ["M9", 174.064, 268.000],
  ["M9", 186.352, 252.000],
  ["M9", 186.352, 256.000],
  ["M9", 186.352, 260.000],
  ["M9", 186.352, 264.000],
  ["M9", 186.352, 268.000],
  ["M9", 180.208, 252.000],
  ["M9", 180.208, 256.000],
  ["M9", 180.208, 260.000],
  ["M9", 180.208, 264.000],
  ["M9", 180.208, 268.000],
  ["M9", 174.064, 332.000],
  ["M9", 174.064, 336.000],
  ["M9", 174.064, 340.000],
  ["M9", 174.064, 344.000],
  ["M9", 174.064, 348.000],
  ["M9", 186.352, 332.000],
  ["M9", 186.352, 336.000],
  ["M9", 186.352, 340.000],
  ["M9", 186.352, 344.000],
  ["M9", 186.352, 348.000],
  ["M9", 180.208, 332.000],
  ["M9", 180.208, 336.000],
  ["M9", 180.208, 340.000],
  ["M9", 180.208, 344.000],
  ["M9", 180.208, 348.000],
  ["M9", 223.216, 52.000],
  ["M9", 223.216, 56.000],
  ["M9", 223.216, 60.000],
  ["M9", 223.216, 64.000],
  ["M9", 223.216, 68.000],
  ["M9", 217.072, 52.000],
  ["M9", 217.072, 56.000],
  ["M9", 217.072, 60.000],
  ["M9", 217.072, 64.000],
  ["M9", 217.072, 68.000],
  ["M9", 223.216, 132.000],
  ["M9", 223.216, 136.000],
  ["M9", 223.216, 140.000],
  ["M9", 223.216, 144.000],
  ["M9", 223.216, 148.000],
  ["M9", 217.072, 132.000],
  ["M9", 217.072, 136.000],
  ["M9", 217.072, 140.000],
  ["M9", 217.072, 144.000],
  ["M9", 217.072, 148.000],
  ["M9", 223.216, 212.000],
  ["M9", 223.216, 216.000],
  ["M9", 223.216, 220.000],
  ["M9", 223.216, 224.000],
  ["M9", 223.216, 228.000],
  ["M9", 217.072, 212.000],
  ["M9", 217.072, 216.000],
  ["M9", 217.072, 220.000],
  ["M9", 217.072, 224.000],
  ["M9", 217.072, 228.000],
  ["M9", 223.216, 292.000],
  ["M9", 223.216, 296.000],
  ["M9", 223.216, 300.000],
  ["M9", 223.216, 304.000],
  ["M9", 223.216, 308.000],
  ["M9", 217.072, 292.000],
  ["M9", 217.072, 296.000],
  ["M9", 217.072, 300.000],
  ["M9", 217.072, 304.000],
  ["M9", 217.072, 308.000],
  ["M9", 260.080, 12.000],
  ["M9", 260.080, 16.000],
  ["M9", 260.080, 20.000],
  ["M9", 260.080, 24.000],
  ["M9", 260.080, 28.000],
  ["M9", 253.936, 12.000],
  ["M9", 253.936, 16.000],
  ["M9", 253.936, 20.000],
  ["M9", 253.936, 24.000],
  ["M9", 253.936, 28.000],
  ["M9", 266.224, 12.000],
  ["M9", 266.224, 16.000],
  ["M9", 266.224, 20.000],
  ["M9", 266.224, 24.000],
  ["M9", 266.224, 28.000],
  ["M9", 260.080, 92.000],
  ["M9", 260.080, 96.000],
  ["M9", 260.080, 100.000],
  ["M9", 260.080, 104.000],
  ["M9", 260.080, 108.000],
  ["M9", 253.936, 92.000],
  ["M9", 253.936, 96.000],
  ["M9", 253.936, 100.000],
  ["M9", 253.936, 104.000],
  ["M9", 253.936, 108.000],
  ["M9", 266.224, 92.000],
  ["M9", 266.224, 96.000],
  ["M9", 266.224, 100.000],
  ["M9", 266.224, 104.000],
  ["M9", 266.224, 108.000],
  ["M9", 260.080, 172.000],
  ["M9", 260.080, 176.000],
  ["M9", 260.080, 180.000],
  ["M9", 260.080, 184.000],
  ["M9", 260.080, 188.000],
  ["M9", 253.936, 172.000],
  ["M9", 253.936, 176.000],
  ["M9", 253.936, 180.000],
  ["M9", 253.936, 184.000],
  ["M9", 253.936, 188.000],
  ["M9", 266.224, 172.000],
  ["M9", 266.224, 176.000],
  ["M9", 266.224, 180.000],
  ["M9", 266.224, 184.000],
  ["M9", 266.224, 188.000],
  ["M9", 260.080, 252.000],
  ["M9", 260.080, 256.000],
  ["M9", 260.080, 260.000],
  ["M9", 260.080, 264.000],
  ["M9", 260.080, 268.000],
  ["M9", 253.936, 252.000],
  ["M9", 253.936, 256.000],
  ["M9", 253.936, 260.000],
  ["M9", 253.936, 264.000],
  ["M9", 253.936, 268.000],
  ["M9", 266.224, 252.000],
  ["M9", 266.224, 256.000],
  ["M9", 266.224, 260.000],
  ["M9", 266.224, 264.000],
  ["M9", 266.224, 268.000],
  ["M9", 260.080, 332.000],
  ["M9", 260.080, 336.000],
  ["M9", 260.080, 340.000],
  ["M9", 260.080, 344.000],
  ["M9", 260.080, 348.000],
  ["M9", 253.936, 332.000],
  ["M9", 253.936, 336.000],
  ["M9", 253.936, 340.000],
  ["M9", 253.936, 344.000],
  ["M9", 253.936, 348.000],
  ["M9", 266.224, 332.000],
  ["M9", 266.224, 336.000],
  ["M9", 266.224, 340.000],
  ["M9", 266.224, 344.000],
  ["M9", 266.224, 348.000],
]
sources.VSS = [
  ["M9", 23.536, 52.000],
  ["M9", 23.536, 56.000],
  ["M9", 23.536, 60.000],
  ["M9", 23.536, 64.000],
  ["M9", 23.536, 68.000],
  ["M9", 17.392, 52.000],
  ["M9", 17.392, 56.000],
  ["M9", 17.392, 60.000],
  ["M9", 17.392, 64.000],
  ["M9", 17.392, 68.000],
  ["M9", 23.536, 132.000],
  ["M9", 23.536, 136.000],
  ["M9", 23.536, 140.000],
  ["M9", 23.536, 144.000],
  ["M9", 23.536, 148.000],
  ["M9", 17.392, 132.000],
  ["M9", 17.392, 136.000],
  ["M9", 17.392, 140.000],
  ["M9", 17.392, 144.000],
  ["M9", 17.392, 148.000],
  ["M9", 23.536, 212.000],
  ["M9", 23.536, 216.000],
  ["M9", 23.536, 220.000],
  ["M9", 23.536, 224.000],
  ["M9", 23.536, 228.000],
  ["M9", 17.392, 212.000],
  ["M9", 17.392, 216.000],
  ["M9", 17.392, 220.000],
  ["M9", 17.392, 224.000],
  ["M9", 17.392, 228.000],
  ["M9", 23.536, 292.000],
  ["M9", 23.536, 296.000],
  ["M9", 23.536, 300.000],
  ["M9", 23.536, 304.000],
  ["M9", 23.536, 308.000],
  ["M9", 17.392, 292.000],
  ["M9", 17.392, 296.000],
  ["M9", 17.392, 300.000],
  ["M9", 17.392, 304.000],
  ["M9", 17.392, 308.000],
  ["M9", 60.400, 12.000],
  ["M9", 60.400, 16.000],
  ["M9", 60.400, 20.000],
  ["M9", 60.400, 24.000],
  ["M9", 60.400, 28.000],
  ["M9", 54.256, 12.000],
  ["M9", 54.256, 16.000],
  ["M9", 54.256, 20.000],
  ["M9", 54.256, 24.000],
  ["M9", 54.256, 28.000],
  ["M9", 66.544, 12.000],
  ["M9", 66.544, 16.000],
  ["M9", 66.544, 20.000],
  ["M9", 66.544, 24.000],
  ["M9", 66.544, 28.000],
  ["M9", 60.400, 92.000],
  ["M9", 60.400, 96.000],
  ["M9", 60.400, 100.000],
  ["M9", 60.400, 104.000],
  ["M9", 60.400, 108.000],
  ["M9", 54.256, 92.000],
  ["M9", 54.256, 96.000],
  ["M9", 54.256, 100.000],
  ["M9", 54.256, 104.000],
  ["M9", 54.256, 108.000],
  ["M9", 66.544, 92.000],
  ["M9", 66.544, 96.000],
  ["M9", 66.544, 100.000],
  ["M9", 66.544, 104.000],
  ["M9", 66.544, 108.000],
  ["M9", 60.400, 172.000],
  ["M9", 60.400, 176.000],
  ["M9", 60.400, 180.000],
  ["M9", 60.400, 184.000],
  ["M9", 60.400, 188.000],
  ["M9", 54.256, 172.000],
  ["M9", 54.256, 176.000],
  ["M9", 54.256, 180.000],
  ["M9", 54.256, 184.000],
  ["M9", 54.256, 188.000],
  ["M9", 66.544, 172.000],
  ["M9", 66.544, 176.000],
  ["M9", 66.544, 180.000],
  ["M9", 66.544, 184.000],
  ["M9", 66.544, 188.000],
  ["M9", 60.400, 252.000],
  ["M9", 60.400, 256.000],
  ["M9", 60.400, 260.000],
  ["M9", 60.400, 264.000],
  ["M9", 60.400, 268.000],
  ["M9", 54.256, 252.000],
  ["M9", 54.256, 256.000],
  ["M9", 54.256, 260.000],
  ["M9", 54.256, 264.000],
  ["M9", 54.256, 268.000],
  ["M9", 66.544, 252.000],
  ["M9", 66.544, 256.000],
  ["M9", 66.544, 260.000],
  ["M9", 66.544, 264.000],
  ["M9", 66.544, 268.000],
  ["M9", 60.400, 332.000],
  ["M9", 60.400, 336.000],
  ["M9", 60.400, 340.000],
  ["M9", 60.400, 344.000],
  ["M9", 60.400, 348.000],
  ["M9", 54.256, 332.000],
  ["M9", 54.256, 336.000],
  ["M9", 54.256, 340.000],
  ["M9", 54.256, 344.000],
  ["M9", 54.256, 348.000],
  ["M9", 66.544, 332.000],
  ["M9", 66.544, 336.000],
  ["M9", 66.544, 340.000],
  ["M9", 66.544, 344.000],
  ["M9", 66.544, 348.000],
  ["M9", 97.264, 52.000],
  ["M9", 97.264, 56.000],
  ["M9", 97.264, 60.000],
  ["M9", 97.264, 64.000],
  ["M9", 97.264, 68.000],
  ["M9", 103.408, 52.000],
  ["M9", 103.408, 56.000],
  ["M9", 103.408, 60.000],
  ["M9", 103.408, 64.000],
  ["M9", 103.408, 68.000],
  ["M9", 97.264, 132.000],
  ["M9", 97.264, 136.000],
  ["M9", 97.264, 140.000],
  ["M9", 97.264, 144.000],
  ["M9", 97.264, 148.000],
  ["M9", 103.408, 132.000],
  ["M9", 103.408, 136.000],
  ["M9", 103.408, 140.000],
  ["M9", 103.408, 144.000],
  ["M9", 103.408, 148.000],
  ["M9", 97.264, 212.000],
  ["M9", 97.264, 216.000],
  ["M9", 97.264, 220.000],
  ["M9", 97.264, 224.000],
  ["M9", 97.264, 228.000],
  ["M9", 103.408, 212.000],
  ["M9", 103.408, 216.000],
  ["M9", 103.408, 220.000],
  ["M9", 103.408, 224.000],
  ["M9", 103.408, 228.000],
  ["M9", 97.264, 292.000],
  ["M9", 97.264, 296.000],
  ["M9", 97.264, 300.000],
  ["M9", 97.264, 304.000],
  ["M9", 97.264, 308.000],
  ["M9", 103.408, 292.000],
  ["M9", 103.408, 296.000],
  ["M9", 103.408, 300.000],
  ["M9", 103.408, 304.000],
  ["M9", 103.408, 308.000],
  ["M9", 134.128, 12.000],
  ["M9", 134.128, 16.000],
  ["M9", 134.128, 20.000],
  ["M9", 134.128, 24.000],
  ["M9", 134.128, 28.000],
  ["M9", 146.416, 12.000],
  ["M9", 146.416, 16.000],
  ["M9", 146.416, 20.000],
  ["M9", 146.416, 24.000],
  ["M9", 146.416, 28.000],
  ["M9", 140.272, 12.000],
  ["M9", 140.272, 16.000],
  ["M9", 140.272, 20.000],
  ["M9", 140.272, 24.000],
  ["M9", 140.272, 28.000],
  ["M9", 134.128, 92.000],
  ["M9", 134.128, 96.000],
  ["M9", 134.128, 100.000],
  ["M9", 134.128, 104.000],
  ["M9", 134.128, 108.000],
  ["M9", 146.416, 92.000],
  ["M9", 146.416, 96.000],
  ["M9", 146.416, 100.000],
  ["M9", 146.416, 104.000],
  ["M9", 146.416, 108.000],
  ["M9", 140.272, 92.000],
  ["M9", 140.272, 96.000],
  ["M9", 140.272, 100.000],
  ["M9", 140.272, 104.000],
  ["M9", 140.272, 108.000],
  ["M9", 134.128, 172.000],
  ["M9", 134.128, 176.000],
  ["M9", 134.128, 180.000],
  ["M9", 134.128, 184.000],
  ["M9", 134.128, 188.000],
  ["M9", 146.416, 172.000],
  ["M9", 146.416, 176.000],
  ["M9", 146.416, 180.000],
  ["M9", 146.416, 184.000],
  ["M9", 146.416, 188.000],
  ["M9", 140.272, 172.000],
  ["M9", 140.272, 176.000],
  ["M9", 140.272, 180.000],
  ["M9", 140.272, 184.000],
  ["M9", 140.272, 188.000],
  ["M9", 134.128, 252.000],
  ["M9", 134.128, 256.000],
  ["M9", 134.128, 260.000],
  ["M9", 134.128, 264.000],
  ["M9", 134.128, 268.000],
  ["M9", 146.416, 252.000],
  ["M9", 146.416, 256.000],
  ["M9", 146.416, 260.000],
  ["M9", 146.416, 264.000],
  ["M9", 146.416, 268.000],
  ["M9", 140.272, 252.000],
  ["M9", 140.272, 256.000],
  ["M9", 140.272, 260.000],
  ["M9", 140.272, 264.000],
  ["M9", 140.272, 268.000],
  ["M9", 134.128, 332.000],
  ["M9", 134.128, 336.000],
  ["M9", 134.128, 340.000],
  ["M9", 134.128, 344.000],
  ["M9", 134.128, 348.000],
  ["M9", 146.416, 332.000],
  ["M9", 146.416, 336.000],
  ["M9", 146.416, 340.000],
  ["M9", 146.416, 344.000],
  ["M9", 146.416, 348.000],
  ["M9", 140.272, 332.000],
  ["M9", 140.272, 336.000],
  ["M9", 140.272, 340.000],
  ["M9", 140.272, 344.000],
  ["M9", 140.272, 348.000],
  ["M9", 183.280, 52.000],
  ["M9", 183.280, 56.000],
  ["M9", 183.280, 60.000],
  ["M9", 183.280, 64.000],
  ["M9", 183.280, 68.000],
  ["M9", 177.136, 52.000],
  ["M9", 177.136, 56.000],
  ["M9", 177.136, 60.000],
  ["M9", 177.136, 64.000],
  ["M9", 177.136, 68.000],
  ["M9", 183.280, 132.000],
  ["M9", 183.280, 136.000],
  ["M9", 183.280, 140.000],
  ["M9", 183.280, 144.000],
  ["M9", 183.280, 148.000],
  ["M9", 177.136, 132.000],
  ["M9", 177.136, 136.000],
  ["M9", 177.136, 140.000],
  ["M9", 177.136, 144.000],
  ["M9", 177.136, 148.000],
  ["M9", 183.280, 212.000],
  ["M9", 183.280, 216.000],
  ["M9", 183.280, 220.000],
  ["M9", 183.280, 224.000],
  ["M9", 183.280, 228.000],
  ["M9", 177.136, 212.000],
  ["M9", 177.136, 216.000],
  ["M9", 177.136, 220.000],
  ["M9", 177.136, 224.000],
  ["M9", 177.136, 228.000],
  ["M9", 183.280, 292.000],
  ["M9", 183.280, 296.000],
  ["M9", 183.280, 300.000],
  ["M9", 183.280, 304.000],
  ["M9", 183.280, 308.000],
  ["M9", 177.136, 292.000],
  ["M9", 177.136, 296.000],
  ["M9", 177.136, 300.000],
  ["M9", 177.136, 304.000],
  ["M9", 177.136, 308.000],
  ["M9", 220.144, 12.000],
  ["M9", 220.144, 16.000],
  ["M9", 220.144, 20.000],
  ["M9", 220.144, 24.000],
  ["M9", 220.144, 28.000],
  ["M9", 214.000, 12.000],
  ["M9", 214.000, 16.000],
  ["M9", 214.000, 20.000],
  ["M9", 214.000, 24.000],
  ["M9", 214.000, 28.000],
  ["M9", 226.288, 12.000],
  ["M9", 226.288, 16.000],
  ["M9", 226.288, 20.000],
  ["M9", 226.288, 24.000],
  ["M9", 226.288, 28.000],
  ["M9", 220.144, 92.000],
  ["M9", 220.144, 96.000],
  ["M9", 220.144, 100.000],
  ["M9", 220.144, 104.000],
  ["M9", 220.144, 108.000],
  ["M9", 214.000, 92.000],
  ["M9", 214.000, 96.000],
  ["M9", 214.000, 100.000],
  ["M9", 214.000, 104.000],
  ["M9", 214.000, 108.000],
  ["M9", 226.288, 92.000],
  ["M9", 226.288, 96.000],
  ["M9", 226.288, 100.000],
  ["M9", 226.288, 104.000],
  ["M9", 226.288, 108.000],
  ["M9", 220.144, 172.000],
  ["M9", 220.144, 176.000],
  ["M9", 220.144, 180.000],
  ["M9", 220.144, 184.000],
  ["M9", 220.144, 188.000],
  ["M9", 214.000, 172.000],
  ["M9", 214.000, 176.000],
  ["M9", 214.000, 180.000],
  ["M9", 214.000, 184.000],
  ["M9", 214.000, 188.000],
  ["M9", 226.288, 172.000],
  ["M9", 226.288, 176.000],
  ["M9", 226.288, 180.000],
  ["M9", 226.288, 184.000],
  ["M9", 226.288, 188.000],
  ["M9", 220.144, 252.000],
  ["M9", 220.144, 256.000],
  ["M9", 220.144, 260.000],
  ["M9", 220.144, 264.000],
  ["M9", 220.144, 268.000],
  ["M9", 214.000, 252.000],
  ["M9", 214.000, 256.000],
  ["M9", 214.000, 260.000],
  ["M9", 214.000, 264.000],
  ["M9", 214.000, 268.000],
  ["M9", 226.288, 252.000],
  ["M9", 226.288, 256.000],
  ["M9", 226.288, 260.000],
  ["M9", 226.288, 264.000],
  ["M9", 226.288, 268.000],
  ["M9", 220.144, 332.000],
  ["M9", 220.144, 336.000],
  ["M9", 220.144, 340.000],
  ["M9", 220.144, 344.000],
  ["M9", 220.144, 348.000],
  ["M9", 214.000, 332.000],
  ["M9", 214.000, 336.000],
  ["M9", 214.000, 340.000],
  ["M9", 214.000, 344.000],
  ["M9", 214.000, 348.000],
  ["M9", 226.288, 332.000],
  ["M9", 226.288, 336.000],
  ["M9", 226.288, 340.000],
  ["M9", 226.288, 344.000],
  ["M9", 226.288, 348.000],
  ["M9", 257.008, 52.000],
  ["M9", 257.008, 56.000],
  ["M9", 257.008, 60.000],
  ["M9", 257.008, 64.000],
  ["M9", 257.008, 68.000],
  ["M9", 263.152, 52.000],
  ["M9", 263.152, 56.000],
  ["M9", 263.152, 60.000],
  ["M9", 263.152, 64.000],
  ["M9", 263.152, 68.000],
  ["M9", 257.008, 132.000],
  ["M9", 257.008, 136.000],
  ["M9", 257.008, 140.000],
  ["M9", 257.008, 144.000],
  ["M9", 257.008, 148.000],
  ["M9", 263.152, 132.000],
  ["M9", 263.152, 136.000],
  ["M9", 263.152, 140.000],
  ["M9", 263.152, 144.000],
  ["M9", 263.152, 148.000],
  ["M9", 257.008, 212.000],
  ["M9", 257.008, 216.000],
  ["M9", 257.008, 220.000],
  ["M9", 257.008, 224.000],
  ["M9", 257.008, 228.000],
  ["M9", 263.152, 212.000],
  ["M9", 263.152, 216.000],
  ["M9", 263.152, 220.000],
  ["M9", 263.152, 224.000],
  ["M9", 263.152, 228.000],
  ["M9", 257.008, 292.000],
  ["M9", 257.008, 296.000],
  ["M9", 257.008, 300.000],
  ["M9", 257.008, 304.000],
  ["M9", 257.008, 308.000],
  ["M9", 263.152, 292.000],
  ["M9", 263.152, 296.000],
  ["M9", 263.152, 300.000],
  ["M9", 263.152, 304.000],
  ["M9", 263.152, 308.000],
]
