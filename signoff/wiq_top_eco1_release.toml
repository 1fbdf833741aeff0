include = "signoff/wiq_top.limits.toml"
name = "wiq_top-eco1-release"
design = "designs/wiq_top_eco1_release.json"

# The testbench of ECO 1 on the RTL of release 1.0, for design and bench alone. Its groups run and
# the directed cases of its rst run must fail there, at the first cred_hold that release 1.0
# raises while one group is still free.
