include = ["signoff/pdec.toml"]

[power]
workload = "test=virus"
