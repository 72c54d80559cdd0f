include = "signoff/jde_top.limits.toml"
design = "designs/jde_top.json"
patience = 4

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
