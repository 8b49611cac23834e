include = "signoff/rsm_slice.limits.toml"
design = "designs/rsm_slice.json"

[files]
synth = "build/orfs/results/asap7/rsm_slice/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rsm_slice/base/6_final.odb"
gds = "build/orfs/results/asap7/rsm_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_slice/shift.sdc"]
