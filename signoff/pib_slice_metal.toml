include = "signoff/pib_slice.limits.toml"
design = "build/metal/designs/pib_slice.json"

# The patched copy of the RTL and bench is written by make (metal-src).
# The kit update's copies of the technology LEF and the extraction rules.
# layout names the metal ECO; -D layout=build/pib_slice_eco runs the patched bench
# on release 1.1's ECO netlist instead.
[vars]
kit = "build/kit"
layout = "build/pib_slice_metal"

[files]
synth = "build/pib_slice_metal/synth/pib_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# KIT UPDATE
# The technology LEF comes first, and the cells' LEFs stay the kit's.
[platform]
lef = [
  "$kit/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# FROZEN LAYOUT
# Release 1.2 is made by metal alone on release 1.1's ECO: every cell, fill
# included, stays as it was (base_layers), and the new function is built
# from placed spares. Logic is left out, since the function changes; the
# edit rests on the equivalence checks against the patched synthesis.
[frozen]
start = "build/pib_slice_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# METAL ECO GOALS
# No standard cell is added, removed, resized or moved. The spares that the
# edit uses are counted by the metal stage, since sign-off reads a used
# spare as an unchanged cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pib_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pib_slice.shift.sdc"]

# PORT BUDGETS
# The slice's own budgets, derived from the top's timing in the timing notes.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ins_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["sl_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["pst_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset bypass or test mux, so scan_en is its only test control and test_mode is a port for the top's wiring"

# CROSSINGS
# The ring node is the only place where clk and ring_clk meet. Its request,
# acknowledge, need_all and pending levels enter pib_sync first stages, and
# everything else it passes across is a held word.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_ring.*stage1*"]
reason = "request, acknowledge and status levels between the ring node and the core, each through a two-flop pib_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*"]
reason = "configuration staging word and counter snapshots, held while their request is open and taken only after the synchronized request"

# POWER
[power]
mode = "func"
