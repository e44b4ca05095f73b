design = "build/flow/revb/design.json"

[files]
synth = "build/flow/revb/1_synth.v"
def = "build/flow/revb/6_final.def"
gds = "build/flow/revb/6_final.gds"

[frozen]
start = "build/flow/base/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.counter_value[3]*", "g_lane*.u_lane.early_close_event*"]
reason = "revision B is a functional ECO on the routed base: ports, pins, outline and the clock tree stay, and the 20 new counter and event flops join existing leaves of the tree"

[[rebuilt]]
committed = "doc/loris_mbr_pin_order.csv"
built = "build/flow/revb/views/loris_mbr_pin_order.csv"
