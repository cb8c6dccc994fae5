include = "signoff/usb4_decode.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/usb4_decode/results/asap7/usb4_decode/base/1_2_yosys.v"
def = "build/usb4_decode/results/asap7/usb4_decode/base/6_final.def"
gds = "build/usb4_decode/results/asap7/usb4_decode/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# BENCHES
[[extra_bench]]
top = "occ_tb"
files = ["tb/occ_tb.sv"]
plusargs = [
  "+test=capture +func_ns=0.7112 +seed=1",
  "+test=capture +func_ns=1.6 +seed=2",
  "+test=powerup +func_ns=0.7112 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=powerup +func_ns=1.6 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=powerup +func_ns=0.7112 +verilator+rand+reset+1",
  "+test=powerup +func_ns=1.6 +verilator+rand+reset+1",
]

# FAULTS
[[fault]]
patch = "tests/faults/occ_scan_enable_unqualified.patch"
fails = "bench"
