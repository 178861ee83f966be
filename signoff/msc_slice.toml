include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"

[files]
synth = "build/msc_slice/synth.v"
def = "build/msc_slice/final.def"
gds = "build/msc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/msc_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/msc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/msc_slice.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL ties the scan outputs low"
