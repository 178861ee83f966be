include = "signoff/phoebe_msc.limits.toml"
design = "design.json"

# the build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/phoebe_msc/synth.v"
def = "$build/phoebe_msc/final.def"
gds = "$build/phoebe_msc/final.gds"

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
