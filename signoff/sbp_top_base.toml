include = ["signoff/sbp_top.limits.toml", "signoff/sbp_top.common.toml"]
design = "designs/sbp_top.json"
patience = 6

# the frozen design's top, release 1.0's RTL and bench, as routed before the
# functional ECOs; signoff/sbp_top.toml signs off the delivered top
[files]
synth = "build/flow/sbp_top/1_synth.v"
odb = "build/flow/sbp_top/9_eco.odb"
gds = "build/flow/sbp_top/9_eco.gds"
