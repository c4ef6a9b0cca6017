# bcfe, one flat block in IHP SG13G2: the released build
include = ["signoff/bcfe.common.toml", "signoff/bcfe.modes.toml"]
design = "design.json"

[files]
synth = "build/bcfe/1_synth.v"
odb = "build/bcfe/9_final.odb"
gds = "build/bcfe/9_final.gds"

# Hand-off text views: the committed copies equal the ones that this run's build wrote
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/bcfe/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/scan_codec.txt"
built = "build/bcfe/handoff/scan_codec.txt"
