include = ["signoff/pcs_lane.limits.toml", "signoff/pcs_lane.flow.toml", "signoff/coverage.toml"]
design = "designs/pcs_lane.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
