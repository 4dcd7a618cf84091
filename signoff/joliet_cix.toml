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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and treats BUSY as IDLE, so only htrans[1] is read"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# scan_out is strobed only in shift, when the last flop of each chain and the
# port both run on tclk. This entry comes first, because a chain may end on
# the source of a synchronizer.
[[crossing]]
scheme = "other"
from   = ["*_reg"]
to     = ["scan_out*"]
modes  = ["func", "capture"]
reason = "scan outputs are observed only in shift mode, on tclk"

# Two-stage synchronizers: the FIFO Gray pointers, the configuration and read
# request and acknowledge toggles, the seed and table-ready flags, and the OCC
# programming inputs. Synthesis merges the top bit of each Gray pointer with
# its binary twin, so read_pointer[6] and read_pointer[4] are sources too.
[[crossing]]
scheme = "synchroniser"
from   = ["u_desc_fifo.u_write_pointer_sync.d[*]_reg", "u_desc_fifo.read_pointer_gray[*]_reg", "u_desc_fifo.read_pointer[6]_reg",
          "u_response_fifo.u_write_pointer_sync.d[*]_reg", "u_response_fifo.read_pointer_gray[*]_reg", "u_response_fifo.read_pointer[4]_reg",
          "config_request_reg", "config_acknowledge_reg", "read_request_reg", "read_acknowledge_reg",
          "seed_pending_reg", "table_ready_reg"]
reason = "Gray-coded FIFO pointers and single-bit toggles or levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["test_occ_core", "test_occ_line", "test_occ_double"]
reason = "OCC programming inputs from the tester, synchronized into each OCC's fast clock"

# Held data, taken only once the synchronized toggle of the same transfer
# arrives
[[crossing]]
scheme = "qualified"
from   = ["config_segment_pages[*]_reg", "config_pages_write_reg", "config_rollover_reg", "config_seed[*]_reg", "config_seed_write_reg"]
reason = "AHB configuration, held from the request toggle until its acknowledge, loaded in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["read_select[*]_reg"]
reason = "counter select, held from the read request toggle until its acknowledge, used in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["read_data[*]_reg"]
reason = "counter read data, held in clk_core until the next request, loaded in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_response_fifo.entries[*][*]_reg"]
reason = "response FIFO words, read in clk_line only once the synchronized Gray write pointer covers them"

# Resets: asserted asynchronously, released through each domain's own chain.
# hresetn is synchronous to hclk, and only its copy into clk_core passes a
# reset synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_line_n"]
modes  = ["func"]
reason = "each reset reaches only the reset synchronizers of the domains that it clears"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_reset_ahb_core.chain[*]_reg"]
modes  = ["func"]
reason = "the AHB reset enters clk_core through its own reset synchronizer"

# test_mode bypasses the reset synchronizers, so in shift and capture the
# raw resets reach the registers. The tester holds every reset inactive
# while it pulses clocks.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_line_n", "hresetn"]
modes  = ["shift", "capture"]
reason = "reset synchronizers bypassed in test mode; resets are static during shift and capture"

# ------------------------------------------------------------------------------
# Hand-off views, committed from the final database
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/joliet_cix.lef"
built     = "build/joliet_cix/views/joliet_cix.lef"

[[rebuilt]]
committed = "views/joliet_cix_slow.lib"
built     = "build/joliet_cix/views/joliet_cix_slow.lib"

[[rebuilt]]
committed = "views/joliet_cix_typical.lib"
built     = "build/joliet_cix/views/joliet_cix_typical.lib"

[[rebuilt]]
committed = "views/joliet_cix_fast.lib"
built     = "build/joliet_cix/views/joliet_cix_fast.lib"

[[rebuilt]]
committed = "views/joliet_cix_func.sdc"
built     = "build/joliet_cix/views/joliet_cix_func.sdc"

[[rebuilt]]
committed = "views/joliet_cix_shift.sdc"
built     = "build/joliet_cix/views/joliet_cix_shift.sdc"

[[rebuilt]]
committed = "views/joliet_cix_capture.sdc"
built     = "build/joliet_cix/views/joliet_cix_capture.sdc"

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
