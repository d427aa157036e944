include = ["signoff/l3_quadrant.limits.toml", "signoff/l3_quadrant.bumps.toml", "signoff/l3_quadrant.common.toml"]

# The top as its own flow builds it
[files]
synth = "build/l3_quadrant/1_synth.v"
odb = "build/l3_quadrant/6_final.odb"
gds = "build/l3_quadrant/6_final.gds"
