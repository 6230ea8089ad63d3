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
# Release 2.0 bars
# ------------------------------------------------------------------------------
# Power at the workload may rise above release 1.2's 102.82 mW (r14) only by
# what the fixes and the spare cells cost, and by at most 1%. Cell area stays
# within release 1.0's 12,412.3 um2 (r11), spare cells included.
[[goal]]
figure = "power_mw"
max    = 103.85

[[goal]]
figure = "cell_area_um2"
max    = 12412.3

# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
# Feed points under the planned bumps, written by scripts/bump_sources.py.
[power]
sources.VDD = [["M9", 42.280, 17.000], ["M9", 42.280, 19.000], ["M9", 42.280, 21.000], ["M9", 42.280, 23.000], ["M9", 42.280, 25.000], ["M9", 42.280, 27.000], ["M9", 42.280, 29.000], ["M9", 42.280, 31.000], ["M9", 42.280, 33.000], ["M9", 34.280, 17.000], ["M9", 34.280, 19.000], ["M9", 34.280, 21.000], ["M9", 34.280, 23.000], ["M9", 34.280, 25.000], ["M9", 34.280, 27.000], ["M9", 34.280, 29.000], ["M9", 34.280, 31.000], ["M9", 34.280, 33.000], ["M9", 42.280, 67.000], ["M9", 42.280, 69.000], ["M9", 42.280, 71.000], ["M9", 42.280, 73.000], ["M9", 42.280, 75.000], ["M9", 42.280, 77.000], ["M9", 42.280, 79.000], ["M9", 42.280, 81.000], ["M9", 42.280, 83.000], ["M9", 34.280, 67.000], ["M9", 34.280, 69.000], ["M9", 34.280, 71.000], ["M9", 34.280, 73.000], ["M9", 34.280, 75.000], ["M9", 34.280, 77.000], ["M9", 34.280, 79.000], ["M9", 34.280, 81.000], ["M9", 34.280, 83.000], ["M9", 42.280, 117.000], ["M9", 42.280, 119.000], ["M9", 42.280, 121.000], ["M9", 42.280, 123.000], ["M9", 42.280, 125.000], ["M9", 42.280, 127.000], ["M9", 42.280, 129.000], ["M9", 42.280, 131.000], ["M9", 42.280, 133.000], ["M9", 34.280, 117.000], ["M9", 34.280, 119.000], ["M9", 34.280, 121.000], ["M9", 34.280, 123.000], ["M9", 34.280, 125.000], ["M9", 34.280, 127.000], ["M9", 34.280, 129.000], ["M9", 34.280, 131.000], ["M9", 34.280, 133.000], ["M9", 90.280, 17.000], ["M9", 90.280, 19.000], ["M9", 90.280, 21.000], ["M9", 90.280, 23.000], ["M9", 90.280, 25.000], ["M9", 90.280, 27.000], ["M9", 90.280, 29.000], ["M9", 90.280, 31.000], ["M9", 90.280, 33.000], ["M9", 82.280, 17.000], ["M9", 82.280, 19.000], ["M9", 82.280, 21.000], ["M9", 82.280, 23.000], ["M9", 82.280, 25.000], ["M9", 82.280, 27.000], ["M9", 82.280, 29.000], ["M9", 82.280, 31.000], ["M9", 82.280, 33.000], ["M9", 90.280, 67.000], ["M9", 90.280, 69.000], ["M9", 90.280, 71.000], ["M9", 90.280, 73.000], ["M9", 90.280, 75.000], ["M9", 90.280, 77.000], ["M9", 90.280, 79.000], ["M9", 90.280, 81.000], ["M9", 90.280, 83.000], ["M9", 82.280, 67.000], ["M9", 82.280, 69.000], ["M9", 82.280, 71.000], ["M9", 82.280, 73.000], ["M9", 82.280, 75.000], ["M9", 82.280, 77.000], ["M9", 82.280, 79.000], ["M9", 82.280, 81.000], ["M9", 82.280, 83.000], ["M9", 90.280, 117.000], ["M9", 90.280, 119.000], ["M9", 90.280, 121.000], ["M9", 90.280, 123.000], ["M9", 90.280, 125.000], ["M9", 90.280, 127.000], ["M9", 90.280, 129.000], ["M9", 90.280, 131.000], ["M9", 90.280, 133.000], ["M9", 82.280, 117.000], ["M9", 82.280, 119.000], ["M9", 82.280, 121.000], ["M9", 82.280, 123.000], ["M9", 82.280, 125.000], ["M9", 82.280, 127.000], ["M9", 82.280, 129.000], ["M9", 82.280, 131.000], ["M9", 82.280, 133.000], ["M9", 138.280, 17.000], ["M9", 138.280, 19.000], ["M9", 138.280, 21.000], ["M9", 138.280, 23.000], ["M9", 138.280, 25.000], ["M9", 138.280, 27.000], ["M9", 138.280, 29.000], ["M9", 138.280, 31.000], ["M9", 138.280, 33.000], ["M9", 130.280, 17.000], ["M9", 130.280, 19.000], ["M9", 130.280, 21.000], ["M9", 130.280, 23.000], ["M9", 130.280, 25.000], ["M9", 130.280, 27.000], ["M9", 130.280, 29.000], ["M9", 130.280, 31.000], ["M9", 130.280, 33.000], ["M9", 138.280, 67.000], ["M9", 138.280, 69.000], ["M9", 138.280, 71.000], ["M9", 138.280, 73.000], ["M9", 138.280, 75.000], ["M9", 138.280, 77.000], ["M9", 138.280, 79.000], ["M9", 138.280, 81.000], ["M9", 138.280, 83.000], ["M9", 130.280, 67.000], ["M9", 130.280, 69.000], ["M9", 130.280, 71.000], ["M9", 130.280, 73.000], ["M9", 130.280, 75.000], ["M9", 130.280, 77.000], ["M9", 130.280, 79.000], ["M9", 130.280, 81.000], ["M9", 130.280, 83.000], ["M9", 138.280, 117.000], ["M9", 138.280, 119.000], ["M9", 138.280, 121.000], ["M9", 138.280, 123.000], ["M9", 138.280, 125.000], ["M9", 138.280, 127.000], ["M9", 138.280, 129.000], ["M9", 138.280, 131.000], ["M9", 138.280, 133.000], ["M9", 130.280, 117.000], ["M9", 130.280, 119.000], ["M9", 130.280, 121.000], ["M9", 130.280, 123.000], ["M9", 130.280, 125.000], ["M9", 130.280, 127.000], ["M9", 130.280, 129.000], ["M9", 130.280, 131.000], ["M9", 130.280, 133.000], ["M9", 186.280, 17.000], ["M9", 186.280, 19.000], ["M9", 186.280, 21.000], ["M9", 186.280, 23.000], ["M9", 186.280, 25.000], ["M9", 186.280, 27.000], ["M9", 186.280, 29.000], ["M9", 186.280, 31.000], ["M9", 186.280, 33.000], ["M9", 178.280, 17.000], ["M9", 178.280, 19.000], ["M9", 178.280, 21.000], ["M9", 178.280, 23.000], ["M9", 178.280, 25.000], ["M9", 178.280, 27.000], ["M9", 178.280, 29.000], ["M9", 178.280, 31.000], ["M9", 178.280, 33.000], ["M9", 186.280, 67.000], ["M9", 186.280, 69.000], ["M9", 186.280, 71.000], ["M9", 186.280, 73.000], ["M9", 186.280, 75.000], ["M9", 186.280, 77.000], ["M9", 186.280, 79.000], ["M9", 186.280, 81.000], ["M9", 186.280, 83.000], ["M9", 178.280, 67.000], ["M9", 178.280, 69.000], ["M9", 178.280, 71.000], ["M9", 178.280, 73.000], ["M9", 178.280, 75.000], ["M9", 178.280, 77.000], ["M9", 178.280, 79.000], ["M9", 178.280, 81.000], ["M9", 178.280, 83.000], ["M9", 186.280, 117.000], ["M9", 186.280, 119.000], ["M9", 186.280, 121.000], ["M9", 186.280, 123.000], ["M9", 186.280, 125.000], ["M9", 186.280, 127.000], ["M9", 186.280, 129.000], ["M9", 186.280, 131.000], ["M9", 186.280, 133.000], ["M9", 178.280, 117.000], ["M9", 178.280, 119.000], ["M9", 178.280, 121.000], ["M9", 178.280, 123.000], ["M9", 178.280, 125.000], ["M9", 178.280, 127.000], ["M9", 178.280, 129.000], ["M9", 178.280, 131.000], ["M9", 178.280, 133.000], ["M9", 242.280, 17.000], ["M9", 242.280, 19.000], ["M9", 242.280, 21.000], ["M9", 242.280, 23.000], ["M9", 242.280, 25.000], ["M9", 242.280, 27.000], ["M9", 242.280, 29.000], ["M9", 242.280, 31.000], ["M9", 242.280, 33.000], ["M9", 234.280, 17.000], ["M9", 234.280, 19.000], ["M9", 234.280, 21.000], ["M9", 234.280, 23.000], ["M9", 234.280, 25.000], ["M9", 234.280, 27.000], ["M9", 234.280, 29.000], ["M9", 234.280, 31.000], ["M9", 234.280, 33.000], ["M9", 242.280, 67.000], ["M9", 242.280, 69.000], ["M9", 242.280, 71.000], ["M9", 242.280, 73.000], ["M9", 242.280, 75.000], ["M9", 242.280, 77.000], ["M9", 242.280, 79.000], ["M9", 242.280, 81.000], ["M9", 242.280, 83.000], ["M9", 234.280, 67.000], ["M9", 234.280, 69.000], ["M9", 234.280, 71.000], ["M9", 234.280, 73.000], ["M9", 234.280, 75.000], ["M9", 234.280, 77.000], ["M9", 234.280, 79.000], ["M9", 234.280, 81.000], ["M9", 234.280, 83.000], ["M9", 242.280, 117.000], ["M9", 242.280, 119.000], ["M9", 242.280, 121.000], ["M9", 242.280, 123.000], ["M9", 242.280, 125.000], ["M9", 242.280, 127.000], ["M9", 242.280, 129.000], ["M9", 242.280, 131.000], ["M9", 242.280, 133.000], ["M9", 234.280, 117.000], ["M9", 234.280, 119.000], ["M9", 234.280, 121.000], ["M9", 234.280, 123.000], ["M9", 234.280, 125.000], ["M9", 234.280, 127.000], ["M9", 234.280, 129.000], ["M9", 234.280, 131.000], ["M9", 234.280, 133.000], ["M9", 290.280, 17.000], ["M9", 290.280, 19.000], ["M9", 290.280, 21.000], ["M9", 290.280, 23.000], ["M9", 290.280, 25.000], ["M9", 290.280, 27.000], ["M9", 290.280, 29.000], ["M9", 290.280, 31.000], ["M9", 290.280, 33.000], ["M9", 282.280, 17.000], ["M9", 282.280, 19.000], ["M9", 282.280, 21.000], ["M9", 282.280, 23.000], ["M9", 282.280, 25.000], ["M9", 282.280, 27.000], ["M9", 282.280, 29.000], ["M9", 282.280, 31.000], ["M9", 282.280, 33.000], ["M9", 290.280, 67.000], ["M9", 290.280, 69.000], ["M9", 290.280, 71.000], ["M9", 290.280, 73.000], ["M9", 290.280, 75.000], ["M9", 290.280, 77.000], ["M9", 290.280, 79.000], ["M9", 290.280, 81.000], ["M9", 290.280, 83.000], ["M9", 282.280, 67.000], ["M9", 282.280, 69.000], ["M9", 282.280, 71.000], ["M9", 282.280, 73.000], ["M9", 282.280, 75.000], ["M9", 282.280, 77.000], ["M9", 282.280, 79.000], ["M9", 282.280, 81.000], ["M9", 282.280, 83.000], ["M9", 290.280, 117.000], ["M9", 290.280, 119.000], ["M9", 290.280, 121.000], ["M9", 290.280, 123.000], ["M9", 290.280, 125.000], ["M9", 290.280, 127.000], ["M9", 290.280, 129.000], ["M9", 290.280, 131.000], ["M9", 290.280, 133.000], ["M9", 282.280, 117.000], ["M9", 282.280, 119.000], ["M9", 282.280, 121.000], ["M9", 282.280, 123.000], ["M9", 282.280, 125.000], ["M9", 282.280, 127.000], ["M9", 282.280, 129.000], ["M9", 282.280, 131.000], ["M9", 282.280, 133.000]]
sources.VSS = [["M9", 15.080, 42.000], ["M9", 15.080, 44.000], ["M9", 15.080, 46.000], ["M9", 15.080, 48.000], ["M9", 15.080, 50.000], ["M9", 15.080, 52.000], ["M9", 15.080, 54.000], ["M9", 15.080, 56.000], ["M9", 15.080, 58.000], ["M9", 7.080, 42.000], ["M9", 7.080, 44.000], ["M9", 7.080, 46.000], ["M9", 7.080, 48.000], ["M9", 7.080, 50.000], ["M9", 7.080, 52.000], ["M9", 7.080, 54.000], ["M9", 7.080, 56.000], ["M9", 7.080, 58.000], ["M9", 15.080, 92.000], ["M9", 15.080, 94.000], ["M9", 15.080, 96.000], ["M9", 15.080, 98.000], ["M9", 15.080, 100.000], ["M9", 15.080, 102.000], ["M9", 15.080, 104.000], ["M9", 15.080, 106.000], ["M9", 15.080, 108.000], ["M9", 7.080, 92.000], ["M9", 7.080, 94.000], ["M9", 7.080, 96.000], ["M9", 7.080, 98.000], ["M9", 7.080, 100.000], ["M9", 7.080, 102.000], ["M9", 7.080, 104.000], ["M9", 7.080, 106.000], ["M9", 7.080, 108.000], ["M9", 15.080, 142.000], ["M9", 15.080, 144.000], ["M9", 15.080, 146.000], ["M9", 15.080, 148.000], ["M9", 15.080, 150.000], ["M9", 15.080, 152.000], ["M9", 15.080, 154.000], ["M9", 15.080, 156.000], ["M9", 7.080, 142.000], ["M9", 7.080, 144.000], ["M9", 7.080, 146.000], ["M9", 7.080, 148.000], ["M9", 7.080, 150.000], ["M9", 7.080, 152.000], ["M9", 7.080, 154.000], ["M9", 7.080, 156.000], ["M9", 63.080, 42.000], ["M9", 63.080, 44.000], ["M9", 63.080, 46.000], ["M9", 63.080, 48.000], ["M9", 63.080, 50.000], ["M9", 63.080, 52.000], ["M9", 63.080, 54.000], ["M9", 63.080, 56.000], ["M9", 63.080, 58.000], ["M9", 55.080, 42.000], ["M9", 55.080, 44.000], ["M9", 55.080, 46.000], ["M9", 55.080, 48.000], ["M9", 55.080, 50.000], ["M9", 55.080, 52.000], ["M9", 55.080, 54.000], ["M9", 55.080, 56.000], ["M9", 55.080, 58.000], ["M9", 63.080, 92.000], ["M9", 63.080, 94.000], ["M9", 63.080, 96.000], ["M9", 63.080, 98.000], ["M9", 63.080, 100.000], ["M9", 63.080, 102.000], ["M9", 63.080, 104.000], ["M9", 63.080, 106.000], ["M9", 63.080, 108.000], ["M9", 55.080, 92.000], ["M9", 55.080, 94.000], ["M9", 55.080, 96.000], ["M9", 55.080, 98.000], ["M9", 55.080, 100.000], ["M9", 55.080, 102.000], ["M9", 55.080, 104.000], ["M9", 55.080, 106.000], ["M9", 55.080, 108.000], ["M9", 63.080, 142.000], ["M9", 63.080, 144.000], ["M9", 63.080, 146.000], ["M9", 63.080, 148.000], ["M9", 63.080, 150.000], ["M9", 63.080, 152.000], ["M9", 63.080, 154.000], ["M9", 63.080, 156.000], ["M9", 55.080, 142.000], ["M9", 55.080, 144.000], ["M9", 55.080, 146.000], ["M9", 55.080, 148.000], ["M9", 55.080, 150.000], ["M9", 55.080, 152.000], ["M9", 55.080, 154.000], ["M9", 55.080, 156.000], ["M9", 111.080, 42.000], ["M9", 111.080, 44.000], ["M9", 111.080, 46.000], ["M9", 111.080, 48.000], ["M9", 111.080, 50.000], ["M9", 111.080, 52.000], ["M9", 111.080, 54.000], ["M9", 111.080, 56.000], ["M9", 111.080, 58.000], ["M9", 103.080, 42.000], ["M9", 103.080, 44.000], ["M9", 103.080, 46.000], ["M9", 103.080, 48.000], ["M9", 103.080, 50.000], ["M9", 103.080, 52.000], ["M9", 103.080, 54.000], ["M9", 103.080, 56.000], ["M9", 103.080, 58.000], ["M9", 111.080, 92.000], ["M9", 111.080, 94.000], ["M9", 111.080, 96.000], ["M9", 111.080, 98.000], ["M9", 111.080, 100.000], ["M9", 111.080, 102.000], ["M9", 111.080, 104.000], ["M9", 111.080, 106.000], ["M9", 111.080, 108.000], ["M9", 103.080, 92.000], ["M9", 103.080, 94.000], ["M9", 103.080, 96.000], ["M9", 103.080, 98.000], ["M9", 103.080, 100.000], ["M9", 103.080, 102.000], ["M9", 103.080, 104.000], ["M9", 103.080, 106.000], ["M9", 103.080, 108.000], ["M9", 111.080, 142.000], ["M9", 111.080, 144.000], ["M9", 111.080, 146.000], ["M9", 111.080, 148.000], ["M9", 111.080, 150.000], ["M9", 111.080, 152.000], ["M9", 111.080, 154.000], ["M9", 111.080, 156.000], ["M9", 103.080, 142.000], ["M9", 103.080, 144.000], ["M9", 103.080, 146.000], ["M9", 103.080, 148.000], ["M9", 103.080, 150.000], ["M9", 103.080, 152.000], ["M9", 103.080, 154.000], ["M9", 103.080, 156.000], ["M9", 167.080, 42.000], ["M9", 167.080, 44.000], ["M9", 167.080, 46.000], ["M9", 167.080, 48.000], ["M9", 167.080, 50.000], ["M9", 167.080, 52.000], ["M9", 167.080, 54.000], ["M9", 167.080, 56.000], ["M9", 167.080, 58.000], ["M9", 159.080, 42.000], ["M9", 159.080, 44.000], ["M9", 159.080, 46.000], ["M9", 159.080, 48.000], ["M9", 159.080, 50.000], ["M9", 159.080, 52.000], ["M9", 159.080, 54.000], ["M9", 159.080, 56.000], ["M9", 159.080, 58.000], ["M9", 167.080, 92.000], ["M9", 167.080, 94.000], ["M9", 167.080, 96.000], ["M9", 167.080, 98.000], ["M9", 167.080, 100.000], ["M9", 167.080, 102.000], ["M9", 167.080, 104.000], ["M9", 167.080, 106.000], ["M9", 167.080, 108.000], ["M9", 159.080, 92.000], ["M9", 159.080, 94.000], ["M9", 159.080, 96.000], ["M9", 159.080, 98.000], ["M9", 159.080, 100.000], ["M9", 159.080, 102.000], ["M9", 159.080, 104.000], ["M9", 159.080, 106.000], ["M9", 159.080, 108.000], ["M9", 167.080, 142.000], ["M9", 167.080, 144.000], ["M9", 167.080, 146.000], ["M9", 167.080, 148.000], ["M9", 167.080, 150.000], ["M9", 167.080, 152.000], ["M9", 167.080, 154.000], ["M9", 167.080, 156.000], ["M9", 159.080, 142.000], ["M9", 159.080, 144.000], ["M9", 159.080, 146.000], ["M9", 159.080, 148.000], ["M9", 159.080, 150.000], ["M9", 159.080, 152.000], ["M9", 159.080, 154.000], ["M9", 159.080, 156.000], ["M9", 215.080, 42.000], ["M9", 215.080, 44.000], ["M9", 215.080, 46.000], ["M9", 215.080, 48.000], ["M9", 215.080, 50.000], ["M9", 215.080, 52.000], ["M9", 215.080, 54.000], ["M9", 215.080, 56.000], ["M9", 215.080, 58.000], ["M9", 207.080, 42.000], ["M9", 207.080, 44.000], ["M9", 207.080, 46.000], ["M9", 207.080, 48.000], ["M9", 207.080, 50.000], ["M9", 207.080, 52.000], ["M9", 207.080, 54.000], ["M9", 207.080, 56.000], ["M9", 207.080, 58.000], ["M9", 215.080, 92.000], ["M9", 215.080, 94.000], ["M9", 215.080, 96.000], ["M9", 215.080, 98.000], ["M9", 215.080, 100.000], ["M9", 215.080, 102.000], ["M9", 215.080, 104.000], ["M9", 215.080, 106.000], ["M9", 215.080, 108.000], ["M9", 207.080, 92.000], ["M9", 207.080, 94.000], ["M9", 207.080, 96.000], ["M9", 207.080, 98.000], ["M9", 207.080, 100.000], ["M9", 207.080, 102.000], ["M9", 207.080, 104.000], ["M9", 207.080, 106.000], ["M9", 207.080, 108.000], ["M9", 215.080, 142.000], ["M9", 215.080, 144.000], ["M9", 215.080, 146.000], ["M9", 215.080, 148.000], ["M9", 215.080, 150.000], ["M9", 215.080, 152.000], ["M9", 215.080, 154.000], ["M9", 215.080, 156.000], ["M9", 207.080, 142.000], ["M9", 207.080, 144.000], ["M9", 207.080, 146.000], ["M9", 207.080, 148.000], ["M9", 207.080, 150.000], ["M9", 207.080, 152.000], ["M9", 207.080, 154.000], ["M9", 207.080, 156.000], ["M9", 263.080, 42.000], ["M9", 263.080, 44.000], ["M9", 263.080, 46.000], ["M9", 263.080, 48.000], ["M9", 263.080, 50.000], ["M9", 263.080, 52.000], ["M9", 263.080, 54.000], ["M9", 263.080, 56.000], ["M9", 263.080, 58.000], ["M9", 255.080, 42.000], ["M9", 255.080, 44.000], ["M9", 255.080, 46.000], ["M9", 255.080, 48.000], ["M9", 255.080, 50.000], ["M9", 255.080, 52.000], ["M9", 255.080, 54.000], ["M9", 255.080, 56.000], ["M9", 255.080, 58.000], ["M9", 263.080, 92.000], ["M9", 263.080, 94.000], ["M9", 263.080, 96.000], ["M9", 263.080, 98.000], ["M9", 263.080, 100.000], ["M9", 263.080, 102.000], ["M9", 263.080, 104.000], ["M9", 263.080, 106.000], ["M9", 263.080, 108.000], ["M9", 255.080, 92.000], ["M9", 255.080, 94.000], ["M9", 255.080, 96.000], ["M9", 255.080, 98.000], ["M9", 255.080, 100.000], ["M9", 255.080, 102.000], ["M9", 255.080, 104.000], ["M9", 255.080, 106.000], ["M9", 255.080, 108.000], ["M9", 263.080, 142.000], ["M9", 263.080, 144.000], ["M9", 263.080, 146.000], ["M9", 263.080, 148.000], ["M9", 263.080, 150.000], ["M9", 263.080, 152.000], ["M9", 263.080, 154.000], ["M9", 263.080, 156.000], ["M9", 255.080, 142.000], ["M9", 255.080, 144.000], ["M9", 255.080, 146.000], ["M9", 255.080, 148.000], ["M9", 255.080, 150.000], ["M9", 255.080, 152.000], ["M9", 255.080, 154.000], ["M9", 255.080, 156.000]]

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

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each takes one review fix out of rtl/, and the bench must then fail.
[[fault]]
name  = "case6_load_busy"
patch = "tests/cases/fault_case6_load_busy.patch"
fails = "bench"

[[fault]]
name  = "case7_late_record"
patch = "tests/cases/fault_case7_late_record.patch"
fails = "bench"

[[fault]]
name  = "case8_first_access"
patch = "tests/cases/fault_case8_first_access.patch"
fails = "bench"

[[fault]]
name  = "case22_hresp_reset"
patch = "tests/cases/fault_case22_hresp_reset.patch"
fails = "bench"

[[fault]]
name  = "case23_mark_held"
patch = "tests/cases/fault_case23_mark_held.patch"
fails = "bench"

[[fault]]
name  = "case24_mark_queue"
patch = "tests/cases/fault_case24_mark_queue.patch"
fails = "bench"
