include = "signoff/msc_slice.limits.toml"
design = "designs/msc_slice.json"

# the build folder, which a run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/msc_slice/synth.v"
def = "$build/msc_slice/final.def"
gds = "$build/msc_slice/final.gds"

# Static drop at the power of the sustained workload. The specification's estimate for a
# buffer macro is added to the power that its Liberty view already states, because a
# macro's power can only be raised here. The top's M7 straps feed the M6 supply pins, so
# the pins are the feed points.
[power]
macro_mw.fakeregfile_64x64 = 2.0
# the workload run ends with a phase at a longer DRAM round trip, which is left out
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/msc_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/msc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/msc_slice.sdc"]

# port budgets, as derived in the plan's budgets between the levels
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xreq_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "xrsp_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "pupd_*"
output_pct = [0, 60]

[[timing.port]]
name = "bist_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "cfg_instance*"
input_pct = [0, 60]

[[timing.port]]
name = "sweep_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "slice_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "stray_beat"
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "dram_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# read beats held 50 ps early, for the slices' registers clocked up to 50 ps after the top's
[[timing.port]]
name = "dram_rd_*"
modes = ["func", "mbist"]
input_ns = [-0.05, 0.36]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

# the design file holds the twelve bench runs that the sign-off command takes, so the run that holds
# the DRAM controller's readies low under installs stands here, where it counts for coverage and mutants
[[extra_bench]]
top = "msc_tb"
files = [
    "rtl/msc_pkg.sv",
    "rtl/msc_reset_sync.sv",
    "rtl/msc_sram_256x128.sv",
    "rtl/msc_top_arbiter.sv",
    "rtl/msc_predictor_bank.sv",
    "rtl/msc_predictor.sv",
    "rtl/msc_ingress.sv",
    "rtl/msc_egress.sv",
    "rtl/msc_xbar_buffer.sv",
    "rtl/msc_xbar_hub.sv",
    "rtl/msc_cfg.sv",
    "rtl/msc_bist_seq.sv",
    "rtl/phoebe_msc.sv",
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

# the predictor macro stands in the top's RTL, which the slice's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL ties the scan outputs low"
