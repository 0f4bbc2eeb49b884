include = ["signoff/pcs_top.limits.toml", "signoff/pcs_top.flow.toml", "signoff/pcs_top.power.toml", "signoff/coverage.toml"]
design = "designs/pcs_top.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lef = "build/pcs_top/views/fakeregfile_64x64.lef"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lef = "build/pcs_top/views/fakeregfile_128x64.lef"
