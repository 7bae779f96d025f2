# Salinas-HJE revision B: revision A's netlist in 0.9 of the height
include = ["signoff/hje.limits.toml", "signoff/hje_common.toml", "signoff/hje_b_power.toml"]
name = "hje_b"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/hje_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/hje_top/b/6_final.odb"
gds = "build/orfs/results/asap7/hje_top/b/6_final.gds"
