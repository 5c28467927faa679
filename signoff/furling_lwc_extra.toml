# The extra bench of furling_lwc.toml in sign-off's own bench check. Sign-off takes twelve runs at most
# in a design description, so make bench_extra writes one that holds the extra bench's runs in place of
# the design's, into build/bench_extra/. Only design and bench are run on it.
include = ["signoff/furling_lwc.limits.toml"]
name = "furling_lwc-extra"
design = "build/bench_extra/design.json"
patience = 3

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
