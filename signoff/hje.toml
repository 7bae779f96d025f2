# Salinas-HJE revision A
include = ["signoff/hje.limits.toml", "signoff/hje_common.toml", "signoff/hje_power.toml"]
design = "design.json"

[files]
synth = "build/orfs/results/asap7/hje_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/hje_top/base/6_final.odb"
gds = "build/orfs/results/asap7/hje_top/base/6_final.gds"
