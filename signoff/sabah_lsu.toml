include = "signoff/sabah_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sabah_lsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sabah_lsu/base/6_final.odb"
gds = "build/flow/results/asap7/sabah_lsu/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sabah_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabah_lsu_shift.sdc"]
