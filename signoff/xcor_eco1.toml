# Piave-XCOR release 1.1 sign-off configuration: the functional ECO on the release 1.0 layout
include = "signoff/xcor.limits.toml"
name = "xcor-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/xcor.v"
def = "build/eco1/xcor_final.def"
gds = "build/eco1/xcor_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
