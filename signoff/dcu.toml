include = "signoff/dcu_design.toml"
name = "dcu"

# The layout that make builds from this checkout. A copy of the build can be judged with -D layout=FOLDER, and a
# changed design with -D design=FILE.
[vars]
layout = "build/dcu"
design = "design.json"
