include = ["signoff/pdec_eco.limits.toml", "signoff/pdec.bumps.toml", "signoff/pdec.common.toml"]

[files]
synth = "build/pdec/synth/pdec.v"
odb = "build/pdec_eco/final/pdec.odb"
gds = "build/pdec_eco/final/pdec.gds"

# The ECO starts from the frozen design's final database and adds supply
# straps with their via arrays at the virus hot spots: on M8 and M9 where the
# deck leaves room, otherwise on free M7 tracks joined to M8 by V7 arrays. It
# adds, moves and removes no cell and changes no shape below M7.
[frozen]
start = "build/pdec/final/pdec.odb"
keep = ["logic", "netlist", "ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6"]
