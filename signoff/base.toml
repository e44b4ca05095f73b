design = "design.json"

[files]
synth = "build/flow/base/1_synth.v"
def = "build/flow/base/6_final.def"
gds = "build/flow/base/6_final.gds"

[[rebuilt]]
committed = "doc/loris_mbr_pin_order.csv"
built = "build/flow/base/views/loris_mbr_pin_order.csv"
