include = "signoff/jde_lane.limits.toml"
design = "designs/jde_lane.json"
patience = 2

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
