# The partition's checks, shared by both revisions' configurations, which set $build.
design = "designs/filter_slice.json"

[files]
synth = "$build/results/asap7/filter_slice/base/1_2_yosys.v"
odb = "$build/results/asap7/filter_slice/base/6_final.odb"
gds = "$build/results/asap7/filter_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/filter_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_slice/shift.sdc"]

# Partition budgets, derived in the specification (section "Partition port budgets")
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The two lowest bits of a line address take part only in the slice hash, which the top has
# applied, so the slice reads neither. Its set index and tag use bits 2 to 33.
[[allow]]
what = "unread_input"
names = ["req_line[0]", "req_line[1]", "upd_line[0]", "upd_line[1]", "upd_line[34]", "upd_line[35]", "upd_line[68]", "upd_line[69]", "upd_line[102]", "upd_line[103]", "upd_line[136]", "upd_line[137]", "upd_line[170]", "upd_line[171]", "upd_line[204]", "upd_line[205]", "upd_line[238]", "upd_line[239]"]
reason = "line-address bits 1:0 only choose the slice, which the top has done before the request arrives"

# The top's epoch controller never advances the epoch while a sweep runs, so the slice's own
# handling of such an advance is tested by a bench of the slice alone.
[[extra_bench]]
top = "slice_sweep_tb"
files = ["tb/slice_sweep_tb.sv"]
plusargs = ["+restart_percent=50", "+restart_percent=90"]
