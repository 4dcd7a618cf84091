# ==============================================================================
# joliet_cix.toml    Joliet-CIX sign-off configuration
# ==============================================================================

include  = "signoff/joliet_cix.limits.toml"
design   = "designs/joliet_cix.json"
patience = 4

[files]
synth = "build/joliet_cix/1_synth/joliet_cix.v"
odb   = "build/joliet_cix/final/joliet_cix.odb"
gds   = "build/joliet_cix/final/joliet_cix.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/joliet_cix_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/joliet_cix_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/joliet_cix_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros: own simulation models with whole-word writes
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "cix_counters"
text   = ["default: counter_selected = 32'd0;"]
reason = "read_select takes only the six counter codes 0 to 5, which the AHB decode gives"

[[coverage.exclude]]
module = "cix_segment_control"
text   = ["default: next_state = WAIT_TABLE;"]
reason = "the state register holds only the eleven defined codes, because no input leads to an unused one"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The OCCs, the hclk root mux and the test-mode reset bypass act only with
# test_mode high, which no run of the main bench sets because every run must
# also pass on the scan-inserted netlist. This bench runs the top in shift and
# capture on RTL only.
[[extra_bench]]
top      = "joliet_cix_test_mode_tb"
files    = ["tb/joliet_cix_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]
