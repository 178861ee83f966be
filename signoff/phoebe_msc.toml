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
# added to each predictor macro's Liberty power and each slice at its own run's power. The processor feeds each
# rail from bumps at a 50 um pitch, an assumption that integration must confirm. Each rail
# has 15 columns of 5 bumps on its own M9 straps, where its own M8 straps cross them. The
# VSS rows lie 21.8 um above the VDD rows, and both arrays reach the predictor macros at the
# strip's ends.
[power]
macro_mw.fakeram_256x128 = 4.0
# the workload run ends with a phase at a longer DRAM round trip, which is left out
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 33.28, 33.28], ["M9", 83.28, 33.28], ["M9", 133.28, 33.28], ["M9", 183.28, 33.28], ["M9", 233.28, 33.28], ["M9", 283.28, 33.28], ["M9", 333.28, 33.28], ["M9", 383.28, 33.28], ["M9", 433.28, 33.28], ["M9", 483.28, 33.28], ["M9", 533.28, 33.28], ["M9", 583.28, 33.28], ["M9", 633.28, 33.28], ["M9", 683.28, 33.28], ["M9", 733.28, 33.28],
    ["M9", 33.28, 83.28], ["M9", 83.28, 83.28], ["M9", 133.28, 83.28], ["M9", 183.28, 83.28], ["M9", 233.28, 83.28], ["M9", 283.28, 83.28], ["M9", 333.28, 83.28], ["M9", 383.28, 83.28], ["M9", 433.28, 83.28], ["M9", 483.28, 83.28], ["M9", 533.28, 83.28], ["M9", 583.28, 83.28], ["M9", 633.28, 83.28], ["M9", 683.28, 83.28], ["M9", 733.28, 83.28],
    ["M9", 33.28, 133.28], ["M9", 83.28, 133.28], ["M9", 133.28, 133.28], ["M9", 183.28, 133.28], ["M9", 233.28, 133.28], ["M9", 283.28, 133.28], ["M9", 333.28, 133.28], ["M9", 383.28, 133.28], ["M9", 433.28, 133.28], ["M9", 483.28, 133.28], ["M9", 533.28, 133.28], ["M9", 583.28, 133.28], ["M9", 633.28, 133.28], ["M9", 683.28, 133.28], ["M9", 733.28, 133.28],
    ["M9", 33.28, 183.28], ["M9", 83.28, 183.28], ["M9", 133.28, 183.28], ["M9", 183.28, 183.28], ["M9", 233.28, 183.28], ["M9", 283.28, 183.28], ["M9", 333.28, 183.28], ["M9", 383.28, 183.28], ["M9", 433.28, 183.28], ["M9", 483.28, 183.28], ["M9", 533.28, 183.28], ["M9", 583.28, 183.28], ["M9", 633.28, 183.28], ["M9", 683.28, 183.28], ["M9", 733.28, 183.28],
    ["M9", 33.28, 233.28], ["M9", 83.28, 233.28], ["M9", 133.28, 233.28], ["M9", 183.28, 233.28], ["M9", 233.28, 233.28], ["M9", 283.28, 233.28], ["M9", 333.28, 233.28], ["M9", 383.28, 233.28], ["M9", 433.28, 233.28], ["M9", 483.28, 233.28], ["M9", 533.28, 233.28], ["M9", 583.28, 233.28], ["M9", 633.28, 233.28], ["M9", 683.28, 233.28], ["M9", 733.28, 233.28],
]
sources.VSS = [
    ["M9", 30.08, 55.08], ["M9", 80.08, 55.08], ["M9", 130.08, 55.08], ["M9", 180.08, 55.08], ["M9", 230.08, 55.08], ["M9", 280.08, 55.08], ["M9", 330.08, 55.08], ["M9", 380.08, 55.08], ["M9", 430.08, 55.08], ["M9", 480.08, 55.08], ["M9", 530.08, 55.08], ["M9", 580.08, 55.08], ["M9", 630.08, 55.08], ["M9", 680.08, 55.08], ["M9", 730.08, 55.08],
    ["M9", 30.08, 105.08], ["M9", 80.08, 105.08], ["M9", 130.08, 105.08], ["M9", 180.08, 105.08], ["M9", 230.08, 105.08], ["M9", 280.08, 105.08], ["M9", 330.08, 105.08], ["M9", 380.08, 105.08], ["M9", 430.08, 105.08], ["M9", 480.08, 105.08], ["M9", 530.08, 105.08], ["M9", 580.08, 105.08], ["M9", 630.08, 105.08], ["M9", 680.08, 105.08], ["M9", 730.08, 105.08],
    ["M9", 30.08, 155.08], ["M9", 80.08, 155.08], ["M9", 130.08, 155.08], ["M9", 180.08, 155.08], ["M9", 230.08, 155.08], ["M9", 280.08, 155.08], ["M9", 330.08, 155.08], ["M9", 380.08, 155.08], ["M9", 430.08, 155.08], ["M9", 480.08, 155.08], ["M9", 530.08, 155.08], ["M9", 580.08, 155.08], ["M9", 630.08, 155.08], ["M9", 680.08, 155.08], ["M9", 730.08, 155.08],
    ["M9", 30.08, 205.08], ["M9", 80.08, 205.08], ["M9", 130.08, 205.08], ["M9", 180.08, 205.08], ["M9", 230.08, 205.08], ["M9", 280.08, 205.08], ["M9", 330.08, 205.08], ["M9", 380.08, 205.08], ["M9", 430.08, 205.08], ["M9", 480.08, 205.08], ["M9", 530.08, 205.08], ["M9", 580.08, 205.08], ["M9", 630.08, 205.08], ["M9", 680.08, 205.08], ["M9", 730.08, 205.08],
    ["M9", 30.08, 255.08], ["M9", 80.08, 255.08], ["M9", 130.08, 255.08], ["M9", 180.08, 255.08], ["M9", 230.08, 255.08], ["M9", 280.08, 255.08], ["M9", 330.08, 255.08], ["M9", 380.08, 255.08], ["M9", 430.08, 255.08], ["M9", 480.08, 255.08], ["M9", 530.08, 255.08], ["M9", 580.08, 255.08], ["M9", 630.08, 255.08], ["M9", 680.08, 255.08], ["M9", 730.08, 255.08],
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
