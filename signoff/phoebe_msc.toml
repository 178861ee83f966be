include = "signoff/phoebe_msc.limits.toml"
design = "design.json"

# the top with four slices runs far longer than a block of its own cell count, so every tool
# gets three times its usual time
patience = 3

# the build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/phoebe_msc/synth.v"
def = "$build/phoebe_msc/final.def"
gds = "$build/phoebe_msc/final.gds"

# Static drop at the power of the sustained workload, with the specification's estimate
# added to each predictor macro's Liberty power and each slice at its own run's power. The
# processor feeds each rail from bumps at a 50 um pitch, an assumption that integration must
# confirm. Each rail has 15 columns of 5 bumps on its own M9 straps, the VSS array offset from
# the VDD array by 6.25 um west and 25 um north. A bump is a 16 um pad, which feeds the M9
# strap under it at three points 5.6 um apart.
[power]
macro_mw.fakeram_256x128 = 4.0
# the workload run ends with a phase at a longer DRAM round trip, which is left out
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 32.63, 12.98], ["M9", 32.63, 18.58], ["M9", 32.63, 24.18], ["M9", 82.63, 12.98], ["M9", 82.63, 18.58], ["M9", 82.63, 24.18], ["M9", 132.63, 12.98], ["M9", 132.63, 18.58], ["M9", 132.63, 24.18], ["M9", 182.63, 12.98], ["M9", 182.63, 18.58], ["M9", 182.63, 24.18], ["M9", 232.63, 12.98], ["M9", 232.63, 18.58], ["M9", 232.63, 24.18], ["M9", 282.63, 12.98], ["M9", 282.63, 18.58], ["M9", 282.63, 24.18], ["M9", 332.63, 12.98], ["M9", 332.63, 18.58], ["M9", 332.63, 24.18], ["M9", 382.63, 12.98], ["M9", 382.63, 18.58], ["M9", 382.63, 24.18],
    ["M9", 432.63, 12.98], ["M9", 432.63, 18.58], ["M9", 432.63, 24.18], ["M9", 482.63, 12.98], ["M9", 482.63, 18.58], ["M9", 482.63, 24.18], ["M9", 532.63, 12.98], ["M9", 532.63, 18.58], ["M9", 532.63, 24.18], ["M9", 582.63, 12.98], ["M9", 582.63, 18.58], ["M9", 582.63, 24.18], ["M9", 632.63, 12.98], ["M9", 632.63, 18.58], ["M9", 632.63, 24.18], ["M9", 682.63, 12.98], ["M9", 682.63, 18.58], ["M9", 682.63, 24.18], ["M9", 732.63, 12.98], ["M9", 732.63, 18.58], ["M9", 732.63, 24.18],
    ["M9", 32.63, 62.98], ["M9", 32.63, 68.58], ["M9", 32.63, 74.18], ["M9", 82.63, 62.98], ["M9", 82.63, 68.58], ["M9", 82.63, 74.18], ["M9", 132.63, 62.98], ["M9", 132.63, 68.58], ["M9", 132.63, 74.18], ["M9", 182.63, 62.98], ["M9", 182.63, 68.58], ["M9", 182.63, 74.18], ["M9", 232.63, 62.98], ["M9", 232.63, 68.58], ["M9", 232.63, 74.18], ["M9", 282.63, 62.98], ["M9", 282.63, 68.58], ["M9", 282.63, 74.18], ["M9", 332.63, 62.98], ["M9", 332.63, 68.58], ["M9", 332.63, 74.18], ["M9", 382.63, 62.98], ["M9", 382.63, 68.58], ["M9", 382.63, 74.18],
    ["M9", 432.63, 62.98], ["M9", 432.63, 68.58], ["M9", 432.63, 74.18], ["M9", 482.63, 62.98], ["M9", 482.63, 68.58], ["M9", 482.63, 74.18], ["M9", 532.63, 62.98], ["M9", 532.63, 68.58], ["M9", 532.63, 74.18], ["M9", 582.63, 62.98], ["M9", 582.63, 68.58], ["M9", 582.63, 74.18], ["M9", 632.63, 62.98], ["M9", 632.63, 68.58], ["M9", 632.63, 74.18], ["M9", 682.63, 62.98], ["M9", 682.63, 68.58], ["M9", 682.63, 74.18], ["M9", 732.63, 62.98], ["M9", 732.63, 68.58], ["M9", 732.63, 74.18],
    ["M9", 32.63, 112.98], ["M9", 32.63, 118.58], ["M9", 32.63, 124.18], ["M9", 82.63, 112.98], ["M9", 82.63, 118.58], ["M9", 82.63, 124.18], ["M9", 132.63, 112.98], ["M9", 132.63, 118.58], ["M9", 132.63, 124.18], ["M9", 182.63, 112.98], ["M9", 182.63, 118.58], ["M9", 182.63, 124.18], ["M9", 232.63, 112.98], ["M9", 232.63, 118.58], ["M9", 232.63, 124.18], ["M9", 282.63, 112.98], ["M9", 282.63, 118.58], ["M9", 282.63, 124.18], ["M9", 332.63, 112.98], ["M9", 332.63, 118.58], ["M9", 332.63, 124.18], ["M9", 382.63, 112.98], ["M9", 382.63, 118.58], ["M9", 382.63, 124.18],
    ["M9", 432.63, 112.98], ["M9", 432.63, 118.58], ["M9", 432.63, 124.18], ["M9", 482.63, 112.98], ["M9", 482.63, 118.58], ["M9", 482.63, 124.18], ["M9", 532.63, 112.98], ["M9", 532.63, 118.58], ["M9", 532.63, 124.18], ["M9", 582.63, 112.98], ["M9", 582.63, 118.58], ["M9", 582.63, 124.18], ["M9", 632.63, 112.98], ["M9", 632.63, 118.58], ["M9", 632.63, 124.18], ["M9", 682.63, 112.98], ["M9", 682.63, 118.58], ["M9", 682.63, 124.18], ["M9", 732.63, 112.98], ["M9", 732.63, 118.58], ["M9", 732.63, 124.18],
    ["M9", 32.63, 162.98], ["M9", 32.63, 168.58], ["M9", 32.63, 174.18], ["M9", 82.63, 162.98], ["M9", 82.63, 168.58], ["M9", 82.63, 174.18], ["M9", 132.63, 162.98], ["M9", 132.63, 168.58], ["M9", 132.63, 174.18], ["M9", 182.63, 162.98], ["M9", 182.63, 168.58], ["M9", 182.63, 174.18], ["M9", 232.63, 162.98], ["M9", 232.63, 168.58], ["M9", 232.63, 174.18], ["M9", 282.63, 162.98], ["M9", 282.63, 168.58], ["M9", 282.63, 174.18], ["M9", 332.63, 162.98], ["M9", 332.63, 168.58], ["M9", 332.63, 174.18], ["M9", 382.63, 162.98], ["M9", 382.63, 168.58], ["M9", 382.63, 174.18],
    ["M9", 432.63, 162.98], ["M9", 432.63, 168.58], ["M9", 432.63, 174.18], ["M9", 482.63, 162.98], ["M9", 482.63, 168.58], ["M9", 482.63, 174.18], ["M9", 532.63, 162.98], ["M9", 532.63, 168.58], ["M9", 532.63, 174.18], ["M9", 582.63, 162.98], ["M9", 582.63, 168.58], ["M9", 582.63, 174.18], ["M9", 632.63, 162.98], ["M9", 632.63, 168.58], ["M9", 632.63, 174.18], ["M9", 682.63, 162.98], ["M9", 682.63, 168.58], ["M9", 682.63, 174.18], ["M9", 732.63, 162.98], ["M9", 732.63, 168.58], ["M9", 732.63, 174.18],
    ["M9", 32.63, 212.98], ["M9", 32.63, 218.58], ["M9", 32.63, 224.18], ["M9", 82.63, 212.98], ["M9", 82.63, 218.58], ["M9", 82.63, 224.18], ["M9", 132.63, 212.98], ["M9", 132.63, 218.58], ["M9", 132.63, 224.18], ["M9", 182.63, 212.98], ["M9", 182.63, 218.58], ["M9", 182.63, 224.18], ["M9", 232.63, 212.98], ["M9", 232.63, 218.58], ["M9", 232.63, 224.18], ["M9", 282.63, 212.98], ["M9", 282.63, 218.58], ["M9", 282.63, 224.18], ["M9", 332.63, 212.98], ["M9", 332.63, 218.58], ["M9", 332.63, 224.18], ["M9", 382.63, 212.98], ["M9", 382.63, 218.58], ["M9", 382.63, 224.18],
    ["M9", 432.63, 212.98], ["M9", 432.63, 218.58], ["M9", 432.63, 224.18], ["M9", 482.63, 212.98], ["M9", 482.63, 218.58], ["M9", 482.63, 224.18], ["M9", 532.63, 212.98], ["M9", 532.63, 218.58], ["M9", 532.63, 224.18], ["M9", 582.63, 212.98], ["M9", 582.63, 218.58], ["M9", 582.63, 224.18], ["M9", 632.63, 212.98], ["M9", 632.63, 218.58], ["M9", 632.63, 224.18], ["M9", 682.63, 212.98], ["M9", 682.63, 218.58], ["M9", 682.63, 224.18], ["M9", 732.63, 212.98], ["M9", 732.63, 218.58], ["M9", 732.63, 224.18],
]
sources.VSS = [
    ["M9", 26.38, 37.98], ["M9", 26.38, 43.58], ["M9", 26.38, 49.18], ["M9", 76.38, 37.98], ["M9", 76.38, 43.58], ["M9", 76.38, 49.18], ["M9", 126.38, 37.98], ["M9", 126.38, 43.58], ["M9", 126.38, 49.18], ["M9", 176.38, 37.98], ["M9", 176.38, 43.58], ["M9", 176.38, 49.18], ["M9", 226.38, 37.98], ["M9", 226.38, 43.58], ["M9", 226.38, 49.18], ["M9", 276.38, 37.98], ["M9", 276.38, 43.58], ["M9", 276.38, 49.18], ["M9", 326.38, 37.98], ["M9", 326.38, 43.58], ["M9", 326.38, 49.18], ["M9", 376.38, 37.98], ["M9", 376.38, 43.58], ["M9", 376.38, 49.18],
    ["M9", 426.38, 37.98], ["M9", 426.38, 43.58], ["M9", 426.38, 49.18], ["M9", 476.38, 37.98], ["M9", 476.38, 43.58], ["M9", 476.38, 49.18], ["M9", 526.38, 37.98], ["M9", 526.38, 43.58], ["M9", 526.38, 49.18], ["M9", 576.38, 37.98], ["M9", 576.38, 43.58], ["M9", 576.38, 49.18], ["M9", 626.38, 37.98], ["M9", 626.38, 43.58], ["M9", 626.38, 49.18], ["M9", 676.38, 37.98], ["M9", 676.38, 43.58], ["M9", 676.38, 49.18], ["M9", 726.38, 37.98], ["M9", 726.38, 43.58], ["M9", 726.38, 49.18],
    ["M9", 26.38, 87.98], ["M9", 26.38, 93.58], ["M9", 26.38, 99.18], ["M9", 76.38, 87.98], ["M9", 76.38, 93.58], ["M9", 76.38, 99.18], ["M9", 126.38, 87.98], ["M9", 126.38, 93.58], ["M9", 126.38, 99.18], ["M9", 176.38, 87.98], ["M9", 176.38, 93.58], ["M9", 176.38, 99.18], ["M9", 226.38, 87.98], ["M9", 226.38, 93.58], ["M9", 226.38, 99.18], ["M9", 276.38, 87.98], ["M9", 276.38, 93.58], ["M9", 276.38, 99.18], ["M9", 326.38, 87.98], ["M9", 326.38, 93.58], ["M9", 326.38, 99.18], ["M9", 376.38, 87.98], ["M9", 376.38, 93.58], ["M9", 376.38, 99.18],
    ["M9", 426.38, 87.98], ["M9", 426.38, 93.58], ["M9", 426.38, 99.18], ["M9", 476.38, 87.98], ["M9", 476.38, 93.58], ["M9", 476.38, 99.18], ["M9", 526.38, 87.98], ["M9", 526.38, 93.58], ["M9", 526.38, 99.18], ["M9", 576.38, 87.98], ["M9", 576.38, 93.58], ["M9", 576.38, 99.18], ["M9", 626.38, 87.98], ["M9", 626.38, 93.58], ["M9", 626.38, 99.18], ["M9", 676.38, 87.98], ["M9", 676.38, 93.58], ["M9", 676.38, 99.18], ["M9", 726.38, 87.98], ["M9", 726.38, 93.58], ["M9", 726.38, 99.18],
    ["M9", 26.38, 137.98], ["M9", 26.38, 143.58], ["M9", 26.38, 149.18], ["M9", 76.38, 137.98], ["M9", 76.38, 143.58], ["M9", 76.38, 149.18], ["M9", 126.38, 137.98], ["M9", 126.38, 143.58], ["M9", 126.38, 149.18], ["M9", 176.38, 137.98], ["M9", 176.38, 143.58], ["M9", 176.38, 149.18], ["M9", 226.38, 137.98], ["M9", 226.38, 143.58], ["M9", 226.38, 149.18], ["M9", 276.38, 137.98], ["M9", 276.38, 143.58], ["M9", 276.38, 149.18], ["M9", 326.38, 137.98], ["M9", 326.38, 143.58], ["M9", 326.38, 149.18], ["M9", 376.38, 137.98], ["M9", 376.38, 143.58], ["M9", 376.38, 149.18],
    ["M9", 426.38, 137.98], ["M9", 426.38, 143.58], ["M9", 426.38, 149.18], ["M9", 476.38, 137.98], ["M9", 476.38, 143.58], ["M9", 476.38, 149.18], ["M9", 526.38, 137.98], ["M9", 526.38, 143.58], ["M9", 526.38, 149.18], ["M9", 576.38, 137.98], ["M9", 576.38, 143.58], ["M9", 576.38, 149.18], ["M9", 626.38, 137.98], ["M9", 626.38, 143.58], ["M9", 626.38, 149.18], ["M9", 676.38, 137.98], ["M9", 676.38, 143.58], ["M9", 676.38, 149.18], ["M9", 726.38, 137.98], ["M9", 726.38, 143.58], ["M9", 726.38, 149.18],
    ["M9", 26.38, 187.98], ["M9", 26.38, 193.58], ["M9", 26.38, 199.18], ["M9", 76.38, 187.98], ["M9", 76.38, 193.58], ["M9", 76.38, 199.18], ["M9", 126.38, 187.98], ["M9", 126.38, 193.58], ["M9", 126.38, 199.18], ["M9", 176.38, 187.98], ["M9", 176.38, 193.58], ["M9", 176.38, 199.18], ["M9", 226.38, 187.98], ["M9", 226.38, 193.58], ["M9", 226.38, 199.18], ["M9", 276.38, 187.98], ["M9", 276.38, 193.58], ["M9", 276.38, 199.18], ["M9", 326.38, 187.98], ["M9", 326.38, 193.58], ["M9", 326.38, 199.18], ["M9", 376.38, 187.98], ["M9", 376.38, 193.58], ["M9", 376.38, 199.18],
    ["M9", 426.38, 187.98], ["M9", 426.38, 193.58], ["M9", 426.38, 199.18], ["M9", 476.38, 187.98], ["M9", 476.38, 193.58], ["M9", 476.38, 199.18], ["M9", 526.38, 187.98], ["M9", 526.38, 193.58], ["M9", 526.38, 199.18], ["M9", 576.38, 187.98], ["M9", 576.38, 193.58], ["M9", 576.38, 199.18], ["M9", 626.38, 187.98], ["M9", 626.38, 193.58], ["M9", 626.38, 199.18], ["M9", 676.38, 187.98], ["M9", 676.38, 193.58], ["M9", 676.38, 199.18], ["M9", 726.38, 187.98], ["M9", 726.38, 193.58], ["M9", 726.38, 199.18],
    ["M9", 26.38, 237.98], ["M9", 26.38, 243.58], ["M9", 26.38, 249.18], ["M9", 76.38, 237.98], ["M9", 76.38, 243.58], ["M9", 76.38, 249.18], ["M9", 126.38, 237.98], ["M9", 126.38, 243.58], ["M9", 126.38, 249.18], ["M9", 176.38, 237.98], ["M9", 176.38, 243.58], ["M9", 176.38, 249.18], ["M9", 226.38, 237.98], ["M9", 226.38, 243.58], ["M9", 226.38, 249.18], ["M9", 276.38, 237.98], ["M9", 276.38, 243.58], ["M9", 276.38, 249.18], ["M9", 326.38, 237.98], ["M9", 326.38, 243.58], ["M9", 326.38, 249.18], ["M9", 376.38, 237.98], ["M9", 376.38, 243.58], ["M9", 376.38, 249.18],
    ["M9", 426.38, 237.98], ["M9", 426.38, 243.58], ["M9", 426.38, 249.18], ["M9", 476.38, 237.98], ["M9", 476.38, 243.58], ["M9", 476.38, 249.18], ["M9", 526.38, 237.98], ["M9", 526.38, 243.58], ["M9", 526.38, 249.18], ["M9", 576.38, 237.98], ["M9", 576.38, 243.58], ["M9", 576.38, 249.18], ["M9", 626.38, 237.98], ["M9", 626.38, 243.58], ["M9", 626.38, 249.18], ["M9", 676.38, 237.98], ["M9", 676.38, 243.58], ["M9", 676.38, 249.18], ["M9", 726.38, 237.98], ["M9", 726.38, 243.58], ["M9", 726.38, 249.18],
]

[[mode]]
name = "func"
sdc = ["flow/sdc/phoebe_msc.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/phoebe_msc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/phoebe_msc.sdc"]

# budgets that the locked limits leave to the project: the test ports in every mode, and
# the fabric and DRAM ports in the shift mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "fab*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "dram*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

# the design file holds the twelve bench runs that the sign-off command takes, so the run that holds
# the DRAM controller's readies low under installs stands here, where it counts for coverage and mutants
[[extra_bench]]
top = "msc_tb"
files = [
    "tb/sram_fault_pkg.sv",
    "tb/msc_tb_pkg.sv",
    "tb/msc_tb_board.sv",
    "tb/dram_model.sv",
    "tb/msc_tb.sv",
]
plusargs = ["+test=write_backpressure"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "msc_slice"
lef = "$build/msc_slice/views/msc_slice.lef"
gds = "$build/msc_slice/final.gds"
lib = { slow = "$build/msc_slice/views/msc_slice_slow.lib", typical = "$build/msc_slice/views/msc_slice_typical.lib", fast = "$build/msc_slice/views/msc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL ties the top's scan outputs low"

# the raw chip reset reaches only the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release synchronized by two flops"

# in test mode the synchronizer is bypassed, so that the tester drives the reset directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode passes rst_n around the synchronizer for the tester"
