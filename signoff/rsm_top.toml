include = "signoff/rsm_top.limits.toml"
design = "designs/rsm_top.json"

[files]
synth = "build/orfs/results/asap7/rsm_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/rsm_top/base/6_final.odb"
gds = "build/orfs/results/asap7/rsm_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsm_top/func.sdc"]

[[mode]]
name = "iso"
sdc = ["constraints/rsm_top/iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top/shift.sdc"]
