# ==============================================================================
# rxl_top.toml: sign-off configuration of the receive buffer
# ==============================================================================

include = "signoff/rxl_top.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/rxl_top/synth.v"
def   = "build/rxl_top/final.def"
gds   = "build/rxl_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rxl_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxl_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Figures of the pair-contention run
# ------------------------------------------------------------------------------
# Latency into an empty queue and link rate while same-class header pairs
# keep both banks of a class busy with writes; the requirements' limits of
# 8 cycles and one flit half a cycle apply to them as to the workload.
[[goal]]
figure = "bench_pair_latency_cycles"
max    = 8

[[goal]]
figure = "bench_pair_link_halves_per_kcycle"
min    = 1000

# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
# Feed points under the planned bumps, written by scripts/bump_sources.py.
[power]
sources.VDD = [["M9", 35.280, 17.000], ["M9", 35.280, 19.000], ["M9", 35.280, 21.000], ["M9", 35.280, 23.000], ["M9", 35.280, 25.000], ["M9", 35.280, 27.000], ["M9", 35.280, 29.000], ["M9", 35.280, 31.000], ["M9", 35.280, 33.000], ["M9", 35.280, 67.000], ["M9", 35.280, 69.000], ["M9", 35.280, 71.000], ["M9", 35.280, 73.000], ["M9", 35.280, 75.000], ["M9", 35.280, 77.000], ["M9", 35.280, 79.000], ["M9", 35.280, 81.000], ["M9", 35.280, 83.000], ["M9", 35.280, 117.000], ["M9", 35.280, 119.000], ["M9", 35.280, 121.000], ["M9", 35.280, 123.000], ["M9", 35.280, 125.000], ["M9", 35.280, 127.000], ["M9", 35.280, 129.000], ["M9", 35.280, 131.000], ["M9", 35.280, 133.000], ["M9", 85.280, 17.000], ["M9", 85.280, 19.000], ["M9", 85.280, 21.000], ["M9", 85.280, 23.000], ["M9", 85.280, 25.000], ["M9", 85.280, 27.000], ["M9", 85.280, 29.000], ["M9", 85.280, 31.000], ["M9", 85.280, 33.000], ["M9", 85.280, 67.000], ["M9", 85.280, 69.000], ["M9", 85.280, 71.000], ["M9", 85.280, 73.000], ["M9", 85.280, 75.000], ["M9", 85.280, 77.000], ["M9", 85.280, 79.000], ["M9", 85.280, 81.000], ["M9", 85.280, 83.000], ["M9", 85.280, 117.000], ["M9", 85.280, 119.000], ["M9", 85.280, 121.000], ["M9", 85.280, 123.000], ["M9", 85.280, 125.000], ["M9", 85.280, 127.000], ["M9", 85.280, 129.000], ["M9", 85.280, 131.000], ["M9", 85.280, 133.000], ["M9", 135.280, 17.000], ["M9", 135.280, 19.000], ["M9", 135.280, 21.000], ["M9", 135.280, 23.000], ["M9", 135.280, 25.000], ["M9", 135.280, 27.000], ["M9", 135.280, 29.000], ["M9", 135.280, 31.000], ["M9", 135.280, 33.000], ["M9", 135.280, 67.000], ["M9", 135.280, 69.000], ["M9", 135.280, 71.000], ["M9", 135.280, 73.000], ["M9", 135.280, 75.000], ["M9", 135.280, 77.000], ["M9", 135.280, 79.000], ["M9", 135.280, 81.000], ["M9", 135.280, 83.000], ["M9", 135.280, 117.000], ["M9", 135.280, 119.000], ["M9", 135.280, 121.000], ["M9", 135.280, 123.000], ["M9", 135.280, 125.000], ["M9", 135.280, 127.000], ["M9", 135.280, 129.000], ["M9", 135.280, 131.000], ["M9", 135.280, 133.000], ["M9", 185.280, 17.000], ["M9", 185.280, 19.000], ["M9", 185.280, 21.000], ["M9", 185.280, 23.000], ["M9", 185.280, 25.000], ["M9", 185.280, 27.000], ["M9", 185.280, 29.000], ["M9", 185.280, 31.000], ["M9", 185.280, 33.000], ["M9", 185.280, 67.000], ["M9", 185.280, 69.000], ["M9", 185.280, 71.000], ["M9", 185.280, 73.000], ["M9", 185.280, 75.000], ["M9", 185.280, 77.000], ["M9", 185.280, 79.000], ["M9", 185.280, 81.000], ["M9", 185.280, 83.000], ["M9", 185.280, 117.000], ["M9", 185.280, 119.000], ["M9", 185.280, 121.000], ["M9", 185.280, 123.000], ["M9", 185.280, 125.000], ["M9", 185.280, 127.000], ["M9", 185.280, 129.000], ["M9", 185.280, 131.000], ["M9", 185.280, 133.000], ["M9", 235.280, 17.000], ["M9", 235.280, 19.000], ["M9", 235.280, 21.000], ["M9", 235.280, 23.000], ["M9", 235.280, 25.000], ["M9", 235.280, 27.000], ["M9", 235.280, 29.000], ["M9", 235.280, 31.000], ["M9", 235.280, 33.000], ["M9", 235.280, 67.000], ["M9", 235.280, 69.000], ["M9", 235.280, 71.000], ["M9", 235.280, 73.000], ["M9", 235.280, 75.000], ["M9", 235.280, 77.000], ["M9", 235.280, 79.000], ["M9", 235.280, 81.000], ["M9", 235.280, 83.000], ["M9", 235.280, 117.000], ["M9", 235.280, 119.000], ["M9", 235.280, 121.000], ["M9", 235.280, 123.000], ["M9", 235.280, 125.000], ["M9", 235.280, 127.000], ["M9", 235.280, 129.000], ["M9", 235.280, 131.000], ["M9", 235.280, 133.000], ["M9", 285.280, 17.000], ["M9", 285.280, 19.000], ["M9", 285.280, 21.000], ["M9", 285.280, 23.000], ["M9", 285.280, 25.000], ["M9", 285.280, 27.000], ["M9", 285.280, 29.000], ["M9", 285.280, 31.000], ["M9", 285.280, 33.000], ["M9", 285.280, 67.000], ["M9", 285.280, 69.000], ["M9", 285.280, 71.000], ["M9", 285.280, 73.000], ["M9", 285.280, 75.000], ["M9", 285.280, 77.000], ["M9", 285.280, 79.000], ["M9", 285.280, 81.000], ["M9", 285.280, 83.000], ["M9", 285.280, 117.000], ["M9", 285.280, 119.000], ["M9", 285.280, 121.000], ["M9", 285.280, 123.000], ["M9", 285.280, 125.000], ["M9", 285.280, 127.000], ["M9", 285.280, 129.000], ["M9", 285.280, 131.000], ["M9", 285.280, 133.000]]
sources.VSS = [["M9", 7.080, 42.000], ["M9", 7.080, 44.000], ["M9", 7.080, 46.000], ["M9", 7.080, 48.000], ["M9", 7.080, 50.000], ["M9", 7.080, 52.000], ["M9", 7.080, 54.000], ["M9", 7.080, 56.000], ["M9", 7.080, 58.000], ["M9", 7.080, 92.000], ["M9", 7.080, 94.000], ["M9", 7.080, 96.000], ["M9", 7.080, 98.000], ["M9", 7.080, 100.000], ["M9", 7.080, 102.000], ["M9", 7.080, 104.000], ["M9", 7.080, 106.000], ["M9", 7.080, 108.000], ["M9", 7.080, 142.000], ["M9", 7.080, 144.000], ["M9", 7.080, 146.000], ["M9", 7.080, 148.000], ["M9", 7.080, 150.000], ["M9", 7.080, 152.000], ["M9", 7.080, 154.000], ["M9", 57.080, 42.000], ["M9", 57.080, 44.000], ["M9", 57.080, 46.000], ["M9", 57.080, 48.000], ["M9", 57.080, 50.000], ["M9", 57.080, 52.000], ["M9", 57.080, 54.000], ["M9", 57.080, 56.000], ["M9", 57.080, 58.000], ["M9", 57.080, 92.000], ["M9", 57.080, 94.000], ["M9", 57.080, 96.000], ["M9", 57.080, 98.000], ["M9", 57.080, 100.000], ["M9", 57.080, 102.000], ["M9", 57.080, 104.000], ["M9", 57.080, 106.000], ["M9", 57.080, 108.000], ["M9", 57.080, 142.000], ["M9", 57.080, 144.000], ["M9", 57.080, 146.000], ["M9", 57.080, 148.000], ["M9", 57.080, 150.000], ["M9", 57.080, 152.000], ["M9", 57.080, 154.000], ["M9", 107.080, 42.000], ["M9", 107.080, 44.000], ["M9", 107.080, 46.000], ["M9", 107.080, 48.000], ["M9", 107.080, 50.000], ["M9", 107.080, 52.000], ["M9", 107.080, 54.000], ["M9", 107.080, 56.000], ["M9", 107.080, 58.000], ["M9", 107.080, 92.000], ["M9", 107.080, 94.000], ["M9", 107.080, 96.000], ["M9", 107.080, 98.000], ["M9", 107.080, 100.000], ["M9", 107.080, 102.000], ["M9", 107.080, 104.000], ["M9", 107.080, 106.000], ["M9", 107.080, 108.000], ["M9", 107.080, 142.000], ["M9", 107.080, 144.000], ["M9", 107.080, 146.000], ["M9", 107.080, 148.000], ["M9", 107.080, 150.000], ["M9", 107.080, 152.000], ["M9", 107.080, 154.000], ["M9", 157.080, 42.000], ["M9", 157.080, 44.000], ["M9", 157.080, 46.000], ["M9", 157.080, 48.000], ["M9", 157.080, 50.000], ["M9", 157.080, 52.000], ["M9", 157.080, 54.000], ["M9", 157.080, 56.000], ["M9", 157.080, 58.000], ["M9", 157.080, 92.000], ["M9", 157.080, 94.000], ["M9", 157.080, 96.000], ["M9", 157.080, 98.000], ["M9", 157.080, 100.000], ["M9", 157.080, 102.000], ["M9", 157.080, 104.000], ["M9", 157.080, 106.000], ["M9", 157.080, 108.000], ["M9", 157.080, 142.000], ["M9", 157.080, 144.000], ["M9", 157.080, 146.000], ["M9", 157.080, 148.000], ["M9", 157.080, 150.000], ["M9", 157.080, 152.000], ["M9", 157.080, 154.000], ["M9", 207.080, 42.000], ["M9", 207.080, 44.000], ["M9", 207.080, 46.000], ["M9", 207.080, 48.000], ["M9", 207.080, 50.000], ["M9", 207.080, 52.000], ["M9", 207.080, 54.000], ["M9", 207.080, 56.000], ["M9", 207.080, 58.000], ["M9", 207.080, 92.000], ["M9", 207.080, 94.000], ["M9", 207.080, 96.000], ["M9", 207.080, 98.000], ["M9", 207.080, 100.000], ["M9", 207.080, 102.000], ["M9", 207.080, 104.000], ["M9", 207.080, 106.000], ["M9", 207.080, 108.000], ["M9", 207.080, 142.000], ["M9", 207.080, 144.000], ["M9", 207.080, 146.000], ["M9", 207.080, 148.000], ["M9", 207.080, 150.000], ["M9", 207.080, 152.000], ["M9", 207.080, 154.000], ["M9", 257.080, 42.000], ["M9", 257.080, 44.000], ["M9", 257.080, 46.000], ["M9", 257.080, 48.000], ["M9", 257.080, 50.000], ["M9", 257.080, 52.000], ["M9", 257.080, 54.000], ["M9", 257.080, 56.000], ["M9", 257.080, 58.000], ["M9", 257.080, 92.000], ["M9", 257.080, 94.000], ["M9", 257.080, 96.000], ["M9", 257.080, 98.000], ["M9", 257.080, 100.000], ["M9", 257.080, 102.000], ["M9", 257.080, 104.000], ["M9", 257.080, 106.000], ["M9", 257.080, 108.000], ["M9", 257.080, 142.000], ["M9", 257.080, 144.000], ["M9", 257.080, 146.000], ["M9", 257.080, 148.000], ["M9", 257.080, 150.000], ["M9", 257.080, 152.000], ["M9", 257.080, 154.000]]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["lrst_n"]
to     = ["u_lrst_sync.held", "u_lrst_sync.meta"]
modes  = ["func"]
reason = "the link reset asserts asynchronously and is released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_hrst_sync.held", "u_hrst_sync.meta"]
modes  = ["func"]
reason = "the bus reset asserts asynchronously and is released through its two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cmd_req", "u_cdc.snap_req", "u_cdc.cmd_ack", "u_cdc.snap_ack", "u_cdc.reload",
          "u_cdc.sticky", "u_lrst_sync.held"]
reason = "four-phase request and acknowledge levels, the reload request, sticky error bits and the lclk reset status, each a level that stays until seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.load_qmap", "u_cdc.load_credits", "u_cdc.load_mask_req", "u_cdc.load_mask_snp",
          "u_cdc.load_enable", "u_cdc.load_kind_clear", "u_cdc.load_clear"]
reason = "load data held stable from before the request rises until its acknowledge is seen; lclk takes it under the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snap_sel_held"]
reason = "counter number held stable for the whole snapshot handshake; lclk takes it under the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snap_value"]
reason = "snapshot held stable while the acknowledge is high; hclk takes it under the synchronised acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so htrans[1] alone marks an active transfer"
