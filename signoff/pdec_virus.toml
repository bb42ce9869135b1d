# Power and static drop of the frozen design under the power virus, whose IR
# map places the ECO's supply straps.
include = ["signoff/pdec.limits.toml", "signoff/pdec.bumps.toml", "signoff/pdec.common.toml"]

[files]
synth = "build/pdec/synth/pdec.v"
odb = "build/pdec/final/pdec.odb"
gds = "build/pdec/final/pdec.gds"

[power]
workload = "test=virus"
