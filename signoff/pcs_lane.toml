include = ["signoff/pcs_lane.limits.toml", "signoff/pcs_lane.flow.toml", "signoff/coverage.toml"]
design = "designs/pcs_lane.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "pcs_lane_tb"
files = ["tb/model/rs_model_pkg.sv", "tb/model/pcs_model_pkg.sv", "tb/pcs_lane_tb.sv"]
timescale = "1ns/100fs"
plusargs = [
  "+test=traffic +seed=1",
  "+test=rate128 +seed=2",
  "+test=lock +seed=3",
  "+test=registers +seed=4",
  "+test=resets +seed=5",
  "+test=shift +seed=6",
]
