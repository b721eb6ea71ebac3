include = ["signoff/wbo_top_eco.limits.toml", "signoff/wbo_top.impl.toml"]
design = "designs/wbo_top_eco.json"

[files]
synth = "build/wbo_top_eco/synth/synth.v"
def = "build/wbo_top_eco/final/wbo_top.def"
gds = "build/wbo_top_eco/final/wbo_top.gds"

# the released top, routed and filled
[frozen]
start = "build/wbo_top/final/wbo_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rsp_in.go_err_parts_q*"]
reason = "the eight hold registers are new sinks of a clk_link leaf; the check leaves fillers out, which give way to the new cells and are refilled"

# the change's own targets: the script adds 68 gates and 8 flops and changes the pins of 121 nets, and the
# router may move some neighbours
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# the change's own logic, each fault a wrong version of the patch that the bench must catch
[[fault]]
patch = "tests/cases/go_err_no_hold.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/go_err_hold_kept.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/go_err_not_reported.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/go_err_not_passed_on.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/go_err_dropped.patch"
build = "make eco-src"
fails = "bench"
