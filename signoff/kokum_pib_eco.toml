include = "signoff/kokum_pib.limits.toml"
design = "designs/kokum_pib.json"

# The kit update's copies of the technology LEF and the extraction rules.
[vars]
kit = "build/kit"

[files]
synth = "build/kokum_pib/synth/kokum_pib.v"
def = "build/kokum_pib_eco/final.def"
gds = "build/kokum_pib_eco/final.gds"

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
# The ECO rebuilds the level's majority cells from other gates, which
# changes the gate structure, so logic is left out. The function rests on
# the equivalence checks of the ECO netlist and on the scan shift through
# every chain of the ECO netlists. Placement is left out, since legalizing a
# rebuilt or resized cell moves it. The table has no key for the macros'
# places or the supply grid, which the ECO stage compares with the frozen
# layout itself.
[frozen]
start = "build/kokum_pib/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO GOALS
# At most 8% of the frozen standard cells may be added, removed, resized or
# moved. The frozen count is the ECO's placed cells less those added and
# plus those removed.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.08

# Sign-off has no key for barred or banned cells. The ECO stage fails on a
# banned cell, and the project's cell check reads the ECO netlist as well.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kokum_pib.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokum_pib.shift.sdc"]

# PORT BUDGETS
# The specification gives the scan ports a budget in shift only. This one is
# our own, from the timing notes, and ring-clock chains keep 3.6 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
# The slice is timed by the Liberty views of its own ECO at every corner,
# each written in a session with that corner alone, and keeps its frozen LEF
# and pins. Its ECO run's verdict stands for the level.
[[macro]]
name = "pib_slice"
lef = "build/pib_slice/views/pib_slice.lef"
gds = "build/pib_slice_eco/final.gds"
lib = { slow = "build/pib_slice_eco/views/pib_slice_ss.lib", typical = "build/pib_slice_eco/views/pib_slice_tt.lib", fast = "build/pib_slice_eco/views/pib_slice_ff.lib" }
report = "build/signoff/pib_slice_eco/report.json"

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
reason = "the top's own chains are stitched after placement, and the RTL ties their scan_out bits low"

# CROSSINGS
# rst_n and ring_rst_n reach only their pib_reset_sync chains. The test
# modes get entries of their own because they hold test_mode high.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer on the clock of each reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are not bypassed in test mode, so the tester's reset releases through the same two stages"

# The top ring node is the only place where clk and ring_clk meet. Its
# request, acknowledge, need_all and pending levels enter pib_sync first
# stages, and everything else it passes across is a held word.
[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.*"]
to = ["u_top_ring.*stage1*"]
reason = "request, acknowledge and status levels between the top ring node and the core, each through a two-flop pib_sync"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.*"]
reason = "configuration and seed staging word and counter snapshots, held while their request is open and taken only after the synchronized request"

# POWER
# Each slice instance draws its own run's power, SRAMs included, at its M6
# supply pins. The top is fed from a bump array on the M9 mesh, whose straps
# of each net are 5.4 um apart (VSS centred at 1.5 um, VDD at 4.2 um). A bump
# sits on every eighth strap of its net, 43.2 um apart, in rows 50 um apart,
# and the two nets alternate. Each bump's 16 um pad covers three straps of its
# net over 15 um, given as four feed points along each.
[power]
mode = "func"
# generated by scripts/plan/bumps.py 1016.334 172.23
sources.VDD = [
  ["M9", 4.2, 22.5], ["M9", 4.2, 27.5], ["M9", 4.2, 32.5], ["M9", 4.2, 37.5],
  ["M9", 9.6, 22.5], ["M9", 9.6, 27.5], ["M9", 9.6, 32.5], ["M9", 9.6, 37.5],
  ["M9", 4.2, 72.5], ["M9", 4.2, 77.5], ["M9", 4.2, 82.5], ["M9", 4.2, 87.5],
  ["M9", 9.6, 72.5], ["M9", 9.6, 77.5], ["M9", 9.6, 82.5], ["M9", 9.6, 87.5],
  ["M9", 4.2, 122.5], ["M9", 4.2, 127.5], ["M9", 4.2, 132.5], ["M9", 4.2, 137.5],
  ["M9", 9.6, 122.5], ["M9", 9.6, 127.5], ["M9", 9.6, 132.5], ["M9", 9.6, 137.5],
  ["M9", 42.0, 22.5], ["M9", 42.0, 27.5], ["M9", 42.0, 32.5], ["M9", 42.0, 37.5],
  ["M9", 47.4, 22.5], ["M9", 47.4, 27.5], ["M9", 47.4, 32.5], ["M9", 47.4, 37.5],
  ["M9", 52.8, 22.5], ["M9", 52.8, 27.5], ["M9", 52.8, 32.5], ["M9", 52.8, 37.5],
  ["M9", 42.0, 72.5], ["M9", 42.0, 77.5], ["M9", 42.0, 82.5], ["M9", 42.0, 87.5],
  ["M9", 47.4, 72.5], ["M9", 47.4, 77.5], ["M9", 47.4, 82.5], ["M9", 47.4, 87.5],
  ["M9", 52.8, 72.5], ["M9", 52.8, 77.5], ["M9", 52.8, 82.5], ["M9", 52.8, 87.5],
  ["M9", 42.0, 122.5], ["M9", 42.0, 127.5], ["M9", 42.0, 132.5], ["M9", 42.0, 137.5],
  ["M9", 47.4, 122.5], ["M9", 47.4, 127.5], ["M9", 47.4, 132.5], ["M9", 47.4, 137.5],
  ["M9", 52.8, 122.5], ["M9", 52.8, 127.5], ["M9", 52.8, 132.5], ["M9", 52.8, 137.5],
  ["M9", 85.2, 22.5], ["M9", 85.2, 27.5], ["M9", 85.2, 32.5], ["M9", 85.2, 37.5],
  ["M9", 90.6, 22.5], ["M9", 90.6, 27.5], ["M9", 90.6, 32.5], ["M9", 90.6, 37.5],
  ["M9", 96.0, 22.5], ["M9", 96.0, 27.5], ["M9", 96.0, 32.5], ["M9", 96.0, 37.5],
  ["M9", 85.2, 72.5], ["M9", 85.2, 77.5], ["M9", 85.2, 82.5], ["M9", 85.2, 87.5],
  ["M9", 90.6, 72.5], ["M9", 90.6, 77.5], ["M9", 90.6, 82.5], ["M9", 90.6, 87.5],
  ["M9", 96.0, 72.5], ["M9", 96.0, 77.5], ["M9", 96.0, 82.5], ["M9", 96.0, 87.5],
  ["M9", 85.2, 122.5], ["M9", 85.2, 127.5], ["M9", 85.2, 132.5], ["M9", 85.2, 137.5],
  ["M9", 90.6, 122.5], ["M9", 90.6, 127.5], ["M9", 90.6, 132.5], ["M9", 90.6, 137.5],
  ["M9", 96.0, 122.5], ["M9", 96.0, 127.5], ["M9", 96.0, 132.5], ["M9", 96.0, 137.5],
  ["M9", 128.4, 22.5], ["M9", 128.4, 27.5], ["M9", 128.4, 32.5], ["M9", 128.4, 37.5],
  ["M9", 133.8, 22.5], ["M9", 133.8, 27.5], ["M9", 133.8, 32.5], ["M9", 133.8, 37.5],
  ["M9", 139.2, 22.5], ["M9", 139.2, 27.5], ["M9", 139.2, 32.5], ["M9", 139.2, 37.5],
  ["M9", 128.4, 72.5], ["M9", 128.4, 77.5], ["M9", 128.4, 82.5], ["M9", 128.4, 87.5],
  ["M9", 133.8, 72.5], ["M9", 133.8, 77.5], ["M9", 133.8, 82.5], ["M9", 133.8, 87.5],
  ["M9", 139.2, 72.5], ["M9", 139.2, 77.5], ["M9", 139.2, 82.5], ["M9", 139.2, 87.5],
  ["M9", 128.4, 122.5], ["M9", 128.4, 127.5], ["M9", 128.4, 132.5], ["M9", 128.4, 137.5],
  ["M9", 133.8, 122.5], ["M9", 133.8, 127.5], ["M9", 133.8, 132.5], ["M9", 133.8, 137.5],
  ["M9", 139.2, 122.5], ["M9", 139.2, 127.5], ["M9", 139.2, 132.5], ["M9", 139.2, 137.5],
  ["M9", 171.6, 22.5], ["M9", 171.6, 27.5], ["M9", 171.6, 32.5], ["M9", 171.6, 37.5],
  ["M9", 177.0, 22.5], ["M9", 177.0, 27.5], ["M9", 177.0, 32.5], ["M9", 177.0, 37.5],
  ["M9", 182.4, 22.5], ["M9", 182.4, 27.5], ["M9", 182.4, 32.5], ["M9", 182.4, 37.5],
  ["M9", 171.6, 72.5], ["M9", 171.6, 77.5], ["M9", 171.6, 82.5], ["M9", 171.6, 87.5],
  ["M9", 177.0, 72.5], ["M9", 177.0, 77.5], ["M9", 177.0, 82.5], ["M9", 177.0, 87.5],
  ["M9", 182.4, 72.5], ["M9", 182.4, 77.5], ["M9", 182.4, 82.5], ["M9", 182.4, 87.5],
  ["M9", 171.6, 122.5], ["M9", 171.6, 127.5], ["M9", 171.6, 132.5], ["M9", 171.6, 137.5],
  ["M9", 177.0, 122.5], ["M9", 177.0, 127.5], ["M9", 177.0, 132.5], ["M9", 177.0, 137.5],
  ["M9", 182.4, 122.5], ["M9", 182.4, 127.5], ["M9", 182.4, 132.5], ["M9", 182.4, 137.5],
  ["M9", 214.8, 22.5], ["M9", 214.8, 27.5], ["M9", 214.8, 32.5], ["M9", 214.8, 37.5],
  ["M9", 220.2, 22.5], ["M9", 220.2, 27.5], ["M9", 220.2, 32.5], ["M9", 220.2, 37.5],
  ["M9", 225.6, 22.5], ["M9", 225.6, 27.5], ["M9", 225.6, 32.5], ["M9", 225.6, 37.5],
  ["M9", 214.8, 72.5], ["M9", 214.8, 77.5], ["M9", 214.8, 82.5], ["M9", 214.8, 87.5],
  ["M9", 220.2, 72.5], ["M9", 220.2, 77.5], ["M9", 220.2, 82.5], ["M9", 220.2, 87.5],
  ["M9", 225.6, 72.5], ["M9", 225.6, 77.5], ["M9", 225.6, 82.5], ["M9", 225.6, 87.5],
  ["M9", 214.8, 122.5], ["M9", 214.8, 127.5], ["M9", 214.8, 132.5], ["M9", 214.8, 137.5],
  ["M9", 220.2, 122.5], ["M9", 220.2, 127.5], ["M9", 220.2, 132.5], ["M9", 220.2, 137.5],
  ["M9", 225.6, 122.5], ["M9", 225.6, 127.5], ["M9", 225.6, 132.5], ["M9", 225.6, 137.5],
  ["M9", 258.0, 22.5], ["M9", 258.0, 27.5], ["M9", 258.0, 32.5], ["M9", 258.0, 37.5],
  ["M9", 263.4, 22.5], ["M9", 263.4, 27.5], ["M9", 263.4, 32.5], ["M9", 263.4, 37.5],
  ["M9", 268.8, 22.5], ["M9", 268.8, 27.5], ["M9", 268.8, 32.5], ["M9", 268.8, 37.5],
  ["M9", 258.0, 72.5], ["M9", 258.0, 77.5], ["M9", 258.0, 82.5], ["M9", 258.0, 87.5],
  ["M9", 263.4, 72.5], ["M9", 263.4, 77.5], ["M9", 263.4, 82.5], ["M9", 263.4, 87.5],
  ["M9", 268.8, 72.5], ["M9", 268.8, 77.5], ["M9", 268.8, 82.5], ["M9", 268.8, 87.5],
  ["M9", 258.0, 122.5], ["M9", 258.0, 127.5], ["M9", 258.0, 132.5], ["M9", 258.0, 137.5],
  ["M9", 263.4, 122.5], ["M9", 263.4, 127.5], ["M9", 263.4, 132.5], ["M9", 263.4, 137.5],
  ["M9", 268.8, 122.5], ["M9", 268.8, 127.5], ["M9", 268.8, 132.5], ["M9", 268.8, 137.5],
  ["M9", 301.2, 22.5], ["M9", 301.2, 27.5], ["M9", 301.2, 32.5], ["M9", 301.2, 37.5],
  ["M9", 306.6, 22.5], ["M9", 306.6, 27.5], ["M9", 306.6, 32.5], ["M9", 306.6, 37.5],
  ["M9", 312.0, 22.5], ["M9", 312.0, 27.5], ["M9", 312.0, 32.5], ["M9", 312.0, 37.5],
  ["M9", 301.2, 72.5], ["M9", 301.2, 77.5], ["M9", 301.2, 82.5], ["M9", 301.2, 87.5],
  ["M9", 306.6, 72.5], ["M9", 306.6, 77.5], ["M9", 306.6, 82.5], ["M9", 306.6, 87.5],
  ["M9", 312.0, 72.5], ["M9", 312.0, 77.5], ["M9", 312.0, 82.5], ["M9", 312.0, 87.5],
  ["M9", 301.2, 122.5], ["M9", 301.2, 127.5], ["M9", 301.2, 132.5], ["M9", 301.2, 137.5],
  ["M9", 306.6, 122.5], ["M9", 306.6, 127.5], ["M9", 306.6, 132.5], ["M9", 306.6, 137.5],
  ["M9", 312.0, 122.5], ["M9", 312.0, 127.5], ["M9", 312.0, 132.5], ["M9", 312.0, 137.5],
  ["M9", 344.4, 22.5], ["M9", 344.4, 27.5], ["M9", 344.4, 32.5], ["M9", 344.4, 37.5],
  ["M9", 349.8, 22.5], ["M9", 349.8, 27.5], ["M9", 349.8, 32.5], ["M9", 349.8, 37.5],
  ["M9", 355.2, 22.5], ["M9", 355.2, 27.5], ["M9", 355.2, 32.5], ["M9", 355.2, 37.5],
  ["M9", 344.4, 72.5], ["M9", 344.4, 77.5], ["M9", 344.4, 82.5], ["M9", 344.4, 87.5],
  ["M9", 349.8, 72.5], ["M9", 349.8, 77.5], ["M9", 349.8, 82.5], ["M9", 349.8, 87.5],
  ["M9", 355.2, 72.5], ["M9", 355.2, 77.5], ["M9", 355.2, 82.5], ["M9", 355.2, 87.5],
  ["M9", 344.4, 122.5], ["M9", 344.4, 127.5], ["M9", 344.4, 132.5], ["M9", 344.4, 137.5],
  ["M9", 349.8, 122.5], ["M9", 349.8, 127.5], ["M9", 349.8, 132.5], ["M9", 349.8, 137.5],
  ["M9", 355.2, 122.5], ["M9", 355.2, 127.5], ["M9", 355.2, 132.5], ["M9", 355.2, 137.5],
  ["M9", 387.6, 22.5], ["M9", 387.6, 27.5], ["M9", 387.6, 32.5], ["M9", 387.6, 37.5],
  ["M9", 393.0, 22.5], ["M9", 393.0, 27.5], ["M9", 393.0, 32.5], ["M9", 393.0, 37.5],
  ["M9", 398.4, 22.5], ["M9", 398.4, 27.5], ["M9", 398.4, 32.5], ["M9", 398.4, 37.5],
  ["M9", 387.6, 72.5], ["M9", 387.6, 77.5], ["M9", 387.6, 82.5], ["M9", 387.6, 87.5],
  ["M9", 393.0, 72.5], ["M9", 393.0, 77.5], ["M9", 393.0, 82.5], ["M9", 393.0, 87.5],
  ["M9", 398.4, 72.5], ["M9", 398.4, 77.5], ["M9", 398.4, 82.5], ["M9", 398.4, 87.5],
  ["M9", 387.6, 122.5], ["M9", 387.6, 127.5], ["M9", 387.6, 132.5], ["M9", 387.6, 137.5],
  ["M9", 393.0, 122.5], ["M9", 393.0, 127.5], ["M9", 393.0, 132.5], ["M9", 393.0, 137.5],
  ["M9", 398.4, 122.5], ["M9", 398.4, 127.5], ["M9", 398.4, 132.5], ["M9", 398.4, 137.5],
  ["M9", 430.8, 22.5], ["M9", 430.8, 27.5], ["M9", 430.8, 32.5], ["M9", 430.8, 37.5],
  ["M9", 436.2, 22.5], ["M9", 436.2, 27.5], ["M9", 436.2, 32.5], ["M9", 436.2, 37.5],
  ["M9", 441.6, 22.5], ["M9", 441.6, 27.5], ["M9", 441.6, 32.5], ["M9", 441.6, 37.5],
  ["M9", 430.8, 72.5], ["M9", 430.8, 77.5], ["M9", 430.8, 82.5], ["M9", 430.8, 87.5],
  ["M9", 436.2, 72.5], ["M9", 436.2, 77.5], ["M9", 436.2, 82.5], ["M9", 436.2, 87.5],
  ["M9", 441.6, 72.5], ["M9", 441.6, 77.5], ["M9", 441.6, 82.5], ["M9", 441.6, 87.5],
  ["M9", 430.8, 122.5], ["M9", 430.8, 127.5], ["M9", 430.8, 132.5], ["M9", 430.8, 137.5],
  ["M9", 436.2, 122.5], ["M9", 436.2, 127.5], ["M9", 436.2, 132.5], ["M9", 436.2, 137.5],
  ["M9", 441.6, 122.5], ["M9", 441.6, 127.5], ["M9", 441.6, 132.5], ["M9", 441.6, 137.5],
  ["M9", 474.0, 22.5], ["M9", 474.0, 27.5], ["M9", 474.0, 32.5], ["M9", 474.0, 37.5],
  ["M9", 479.4, 22.5], ["M9", 479.4, 27.5], ["M9", 479.4, 32.5], ["M9", 479.4, 37.5],
  ["M9", 484.8, 22.5], ["M9", 484.8, 27.5], ["M9", 484.8, 32.5], ["M9", 484.8, 37.5],
  ["M9", 474.0, 72.5], ["M9", 474.0, 77.5], ["M9", 474.0, 82.5], ["M9", 474.0, 87.5],
  ["M9", 479.4, 72.5], ["M9", 479.4, 77.5], ["M9", 479.4, 82.5], ["M9", 479.4, 87.5],
  ["M9", 484.8, 72.5], ["M9", 484.8, 77.5], ["M9", 484.8, 82.5], ["M9", 484.8, 87.5],
  ["M9", 474.0, 122.5], ["M9", 474.0, 127.5], ["M9", 474.0, 132.5], ["M9", 474.0, 137.5],
  ["M9", 479.4, 122.5], ["M9", 479.4, 127.5], ["M9", 479.4, 132.5], ["M9", 479.4, 137.5],
  ["M9", 484.8, 122.5], ["M9", 484.8, 127.5], ["M9", 484.8, 132.5], ["M9", 484.8, 137.5],
  ["M9", 517.2, 22.5], ["M9", 517.2, 27.5], ["M9", 517.2, 32.5], ["M9", 517.2, 37.5],
  ["M9", 522.6, 22.5], ["M9", 522.6, 27.5], ["M9", 522.6, 32.5], ["M9", 522.6, 37.5],
  ["M9", 528.0, 22.5], ["M9", 528.0, 27.5], ["M9", 528.0, 32.5], ["M9", 528.0, 37.5],
  ["M9", 517.2, 72.5], ["M9", 517.2, 77.5], ["M9", 517.2, 82.5], ["M9", 517.2, 87.5],
  ["M9", 522.6, 72.5], ["M9", 522.6, 77.5], ["M9", 522.6, 82.5], ["M9", 522.6, 87.5],
  ["M9", 528.0, 72.5], ["M9", 528.0, 77.5], ["M9", 528.0, 82.5], ["M9", 528.0, 87.5],
  ["M9", 517.2, 122.5], ["M9", 517.2, 127.5], ["M9", 517.2, 132.5], ["M9", 517.2, 137.5],
  ["M9", 522.6, 122.5], ["M9", 522.6, 127.5], ["M9", 522.6, 132.5], ["M9", 522.6, 137.5],
  ["M9", 528.0, 122.5], ["M9", 528.0, 127.5], ["M9", 528.0, 132.5], ["M9", 528.0, 137.5],
  ["M9", 560.4, 22.5], ["M9", 560.4, 27.5], ["M9", 560.4, 32.5], ["M9", 560.4, 37.5],
  ["M9", 565.8, 22.5], ["M9", 565.8, 27.5], ["M9", 565.8, 32.5], ["M9", 565.8, 37.5],
  ["M9", 571.2, 22.5], ["M9", 571.2, 27.5], ["M9", 571.2, 32.5], ["M9", 571.2, 37.5],
  ["M9", 560.4, 72.5], ["M9", 560.4, 77.5], ["M9", 560.4, 82.5], ["M9", 560.4, 87.5],
  ["M9", 565.8, 72.5], ["M9", 565.8, 77.5], ["M9", 565.8, 82.5], ["M9", 565.8, 87.5],
  ["M9", 571.2, 72.5], ["M9", 571.2, 77.5], ["M9", 571.2, 82.5], ["M9", 571.2, 87.5],
  ["M9", 560.4, 122.5], ["M9", 560.4, 127.5], ["M9", 560.4, 132.5], ["M9", 560.4, 137.5],
  ["M9", 565.8, 122.5], ["M9", 565.8, 127.5], ["M9", 565.8, 132.5], ["M9", 565.8, 137.5],
  ["M9", 571.2, 122.5], ["M9", 571.2, 127.5], ["M9", 571.2, 132.5], ["M9", 571.2, 137.5],
  ["M9", 603.6, 22.5], ["M9", 603.6, 27.5], ["M9", 603.6, 32.5], ["M9", 603.6, 37.5],
  ["M9", 609.0, 22.5], ["M9", 609.0, 27.5], ["M9", 609.0, 32.5], ["M9", 609.0, 37.5],
  ["M9", 614.4, 22.5], ["M9", 614.4, 27.5], ["M9", 614.4, 32.5], ["M9", 614.4, 37.5],
  ["M9", 603.6, 72.5], ["M9", 603.6, 77.5], ["M9", 603.6, 82.5], ["M9", 603.6, 87.5],
  ["M9", 609.0, 72.5], ["M9", 609.0, 77.5], ["M9", 609.0, 82.5], ["M9", 609.0, 87.5],
  ["M9", 614.4, 72.5], ["M9", 614.4, 77.5], ["M9", 614.4, 82.5], ["M9", 614.4, 87.5],
  ["M9", 603.6, 122.5], ["M9", 603.6, 127.5], ["M9", 603.6, 132.5], ["M9", 603.6, 137.5],
  ["M9", 609.0, 122.5], ["M9", 609.0, 127.5], ["M9", 609.0, 132.5], ["M9", 609.0, 137.5],
  ["M9", 614.4, 122.5], ["M9", 614.4, 127.5], ["M9", 614.4, 132.5], ["M9", 614.4, 137.5],
  ["M9", 646.8, 22.5], ["M9", 646.8, 27.5], ["M9", 646.8, 32.5], ["M9", 646.8, 37.5],
  ["M9", 652.2, 22.5], ["M9", 652.2, 27.5], ["M9", 652.2, 32.5], ["M9", 652.2, 37.5],
  ["M9", 657.6, 22.5], ["M9", 657.6, 27.5], ["M9", 657.6, 32.5], ["M9", 657.6, 37.5],
  ["M9", 646.8, 72.5], ["M9", 646.8, 77.5], ["M9", 646.8, 82.5], ["M9", 646.8, 87.5],
  ["M9", 652.2, 72.5], ["M9", 652.2, 77.5], ["M9", 652.2, 82.5], ["M9", 652.2, 87.5],
  ["M9", 657.6, 72.5], ["M9", 657.6, 77.5], ["M9", 657.6, 82.5], ["M9", 657.6, 87.5],
  ["M9", 646.8, 122.5], ["M9", 646.8, 127.5], ["M9", 646.8, 132.5], ["M9", 646.8, 137.5],
  ["M9", 652.2, 122.5], ["M9", 652.2, 127.5], ["M9", 652.2, 132.5], ["M9", 652.2, 137.5],
  ["M9", 657.6, 122.5], ["M9", 657.6, 127.5], ["M9", 657.6, 132.5], ["M9", 657.6, 137.5],
  ["M9", 690.0, 22.5], ["M9", 690.0, 27.5], ["M9", 690.0, 32.5], ["M9", 690.0, 37.5],
  ["M9", 695.4, 22.5], ["M9", 695.4, 27.5], ["M9", 695.4, 32.5], ["M9", 695.4, 37.5],
  ["M9", 700.8, 22.5], ["M9", 700.8, 27.5], ["M9", 700.8, 32.5], ["M9", 700.8, 37.5],
  ["M9", 690.0, 72.5], ["M9", 690.0, 77.5], ["M9", 690.0, 82.5], ["M9", 690.0, 87.5],
  ["M9", 695.4, 72.5], ["M9", 695.4, 77.5], ["M9", 695.4, 82.5], ["M9", 695.4, 87.5],
  ["M9", 700.8, 72.5], ["M9", 700.8, 77.5], ["M9", 700.8, 82.5], ["M9", 700.8, 87.5],
  ["M9", 690.0, 122.5], ["M9", 690.0, 127.5], ["M9", 690.0, 132.5], ["M9", 690.0, 137.5],
  ["M9", 695.4, 122.5], ["M9", 695.4, 127.5], ["M9", 695.4, 132.5], ["M9", 695.4, 137.5],
  ["M9", 700.8, 122.5], ["M9", 700.8, 127.5], ["M9", 700.8, 132.5], ["M9", 700.8, 137.5],
  ["M9", 733.2, 22.5], ["M9", 733.2, 27.5], ["M9", 733.2, 32.5], ["M9", 733.2, 37.5],
  ["M9", 738.6, 22.5], ["M9", 738.6, 27.5], ["M9", 738.6, 32.5], ["M9", 738.6, 37.5],
  ["M9", 744.0, 22.5], ["M9", 744.0, 27.5], ["M9", 744.0, 32.5], ["M9", 744.0, 37.5],
  ["M9", 733.2, 72.5], ["M9", 733.2, 77.5], ["M9", 733.2, 82.5], ["M9", 733.2, 87.5],
  ["M9", 738.6, 72.5], ["M9", 738.6, 77.5], ["M9", 738.6, 82.5], ["M9", 738.6, 87.5],
  ["M9", 744.0, 72.5], ["M9", 744.0, 77.5], ["M9", 744.0, 82.5], ["M9", 744.0, 87.5],
  ["M9", 733.2, 122.5], ["M9", 733.2, 127.5], ["M9", 733.2, 132.5], ["M9", 733.2, 137.5],
  ["M9", 738.6, 122.5], ["M9", 738.6, 127.5], ["M9", 738.6, 132.5], ["M9", 738.6, 137.5],
  ["M9", 744.0, 122.5], ["M9", 744.0, 127.5], ["M9", 744.0, 132.5], ["M9", 744.0, 137.5],
  ["M9", 776.4, 22.5], ["M9", 776.4, 27.5], ["M9", 776.4, 32.5], ["M9", 776.4, 37.5],
  ["M9", 781.8, 22.5], ["M9", 781.8, 27.5], ["M9", 781.8, 32.5], ["M9", 781.8, 37.5],
  ["M9", 787.2, 22.5], ["M9", 787.2, 27.5], ["M9", 787.2, 32.5], ["M9", 787.2, 37.5],
  ["M9", 776.4, 72.5], ["M9", 776.4, 77.5], ["M9", 776.4, 82.5], ["M9", 776.4, 87.5],
  ["M9", 781.8, 72.5], ["M9", 781.8, 77.5], ["M9", 781.8, 82.5], ["M9", 781.8, 87.5],
  ["M9", 787.2, 72.5], ["M9", 787.2, 77.5], ["M9", 787.2, 82.5], ["M9", 787.2, 87.5],
  ["M9", 776.4, 122.5], ["M9", 776.4, 127.5], ["M9", 776.4, 132.5], ["M9", 776.4, 137.5],
  ["M9", 781.8, 122.5], ["M9", 781.8, 127.5], ["M9", 781.8, 132.5], ["M9", 781.8, 137.5],
  ["M9", 787.2, 122.5], ["M9", 787.2, 127.5], ["M9", 787.2, 132.5], ["M9", 787.2, 137.5],
  ["M9", 819.6, 22.5], ["M9", 819.6, 27.5], ["M9", 819.6, 32.5], ["M9", 819.6, 37.5],
  ["M9", 825.0, 22.5], ["M9", 825.0, 27.5], ["M9", 825.0, 32.5], ["M9", 825.0, 37.5],
  ["M9", 830.4, 22.5], ["M9", 830.4, 27.5], ["M9", 830.4, 32.5], ["M9", 830.4, 37.5],
  ["M9", 819.6, 72.5], ["M9", 819.6, 77.5], ["M9", 819.6, 82.5], ["M9", 819.6, 87.5],
  ["M9", 825.0, 72.5], ["M9", 825.0, 77.5], ["M9", 825.0, 82.5], ["M9", 825.0, 87.5],
  ["M9", 830.4, 72.5], ["M9", 830.4, 77.5], ["M9", 830.4, 82.5], ["M9", 830.4, 87.5],
  ["M9", 819.6, 122.5], ["M9", 819.6, 127.5], ["M9", 819.6, 132.5], ["M9", 819.6, 137.5],
  ["M9", 825.0, 122.5], ["M9", 825.0, 127.5], ["M9", 825.0, 132.5], ["M9", 825.0, 137.5],
  ["M9", 830.4, 122.5], ["M9", 830.4, 127.5], ["M9", 830.4, 132.5], ["M9", 830.4, 137.5],
  ["M9", 862.8, 22.5], ["M9", 862.8, 27.5], ["M9", 862.8, 32.5], ["M9", 862.8, 37.5],
  ["M9", 868.2, 22.5], ["M9", 868.2, 27.5], ["M9", 868.2, 32.5], ["M9", 868.2, 37.5],
  ["M9", 873.6, 22.5], ["M9", 873.6, 27.5], ["M9", 873.6, 32.5], ["M9", 873.6, 37.5],
  ["M9", 862.8, 72.5], ["M9", 862.8, 77.5], ["M9", 862.8, 82.5], ["M9", 862.8, 87.5],
  ["M9", 868.2, 72.5], ["M9", 868.2, 77.5], ["M9", 868.2, 82.5], ["M9", 868.2, 87.5],
  ["M9", 873.6, 72.5], ["M9", 873.6, 77.5], ["M9", 873.6, 82.5], ["M9", 873.6, 87.5],
  ["M9", 862.8, 122.5], ["M9", 862.8, 127.5], ["M9", 862.8, 132.5], ["M9", 862.8, 137.5],
  ["M9", 868.2, 122.5], ["M9", 868.2, 127.5], ["M9", 868.2, 132.5], ["M9", 868.2, 137.5],
  ["M9", 873.6, 122.5], ["M9", 873.6, 127.5], ["M9", 873.6, 132.5], ["M9", 873.6, 137.5],
  ["M9", 906.0, 22.5], ["M9", 906.0, 27.5], ["M9", 906.0, 32.5], ["M9", 906.0, 37.5],
  ["M9", 911.4, 22.5], ["M9", 911.4, 27.5], ["M9", 911.4, 32.5], ["M9", 911.4, 37.5],
  ["M9", 916.8, 22.5], ["M9", 916.8, 27.5], ["M9", 916.8, 32.5], ["M9", 916.8, 37.5],
  ["M9", 906.0, 72.5], ["M9", 906.0, 77.5], ["M9", 906.0, 82.5], ["M9", 906.0, 87.5],
  ["M9", 911.4, 72.5], ["M9", 911.4, 77.5], ["M9", 911.4, 82.5], ["M9", 911.4, 87.5],
  ["M9", 916.8, 72.5], ["M9", 916.8, 77.5], ["M9", 916.8, 82.5], ["M9", 916.8, 87.5],
  ["M9", 906.0, 122.5], ["M9", 906.0, 127.5], ["M9", 906.0, 132.5], ["M9", 906.0, 137.5],
  ["M9", 911.4, 122.5], ["M9", 911.4, 127.5], ["M9", 911.4, 132.5], ["M9", 911.4, 137.5],
  ["M9", 916.8, 122.5], ["M9", 916.8, 127.5], ["M9", 916.8, 132.5], ["M9", 916.8, 137.5],
  ["M9", 949.2, 22.5], ["M9", 949.2, 27.5], ["M9", 949.2, 32.5], ["M9", 949.2, 37.5],
  ["M9", 954.6, 22.5], ["M9", 954.6, 27.5], ["M9", 954.6, 32.5], ["M9", 954.6, 37.5],
  ["M9", 960.0, 22.5], ["M9", 960.0, 27.5], ["M9", 960.0, 32.5], ["M9", 960.0, 37.5],
  ["M9", 949.2, 72.5], ["M9", 949.2, 77.5], ["M9", 949.2, 82.5], ["M9", 949.2, 87.5],
  ["M9", 954.6, 72.5], ["M9", 954.6, 77.5], ["M9", 954.6, 82.5], ["M9", 954.6, 87.5],
  ["M9", 960.0, 72.5], ["M9", 960.0, 77.5], ["M9", 960.0, 82.5], ["M9", 960.0, 87.5],
  ["M9", 949.2, 122.5], ["M9", 949.2, 127.5], ["M9", 949.2, 132.5], ["M9", 949.2, 137.5],
  ["M9", 954.6, 122.5], ["M9", 954.6, 127.5], ["M9", 954.6, 132.5], ["M9", 954.6, 137.5],
  ["M9", 960.0, 122.5], ["M9", 960.0, 127.5], ["M9", 960.0, 132.5], ["M9", 960.0, 137.5],
  ["M9", 992.4, 22.5], ["M9", 992.4, 27.5], ["M9", 992.4, 32.5], ["M9", 992.4, 37.5],
  ["M9", 997.8, 22.5], ["M9", 997.8, 27.5], ["M9", 997.8, 32.5], ["M9", 997.8, 37.5],
  ["M9", 1003.2, 22.5], ["M9", 1003.2, 27.5], ["M9", 1003.2, 32.5], ["M9", 1003.2, 37.5],
  ["M9", 992.4, 72.5], ["M9", 992.4, 77.5], ["M9", 992.4, 82.5], ["M9", 992.4, 87.5],
  ["M9", 997.8, 72.5], ["M9", 997.8, 77.5], ["M9", 997.8, 82.5], ["M9", 997.8, 87.5],
  ["M9", 1003.2, 72.5], ["M9", 1003.2, 77.5], ["M9", 1003.2, 82.5], ["M9", 1003.2, 87.5],
  ["M9", 992.4, 122.5], ["M9", 992.4, 127.5], ["M9", 992.4, 132.5], ["M9", 992.4, 137.5],
  ["M9", 997.8, 122.5], ["M9", 997.8, 127.5], ["M9", 997.8, 132.5], ["M9", 997.8, 137.5],
  ["M9", 1003.2, 122.5], ["M9", 1003.2, 127.5], ["M9", 1003.2, 132.5], ["M9", 1003.2, 137.5],
]
sources.VSS = [
  ["M9", 17.7, 22.5], ["M9", 17.7, 27.5], ["M9", 17.7, 32.5], ["M9", 17.7, 37.5],
  ["M9", 23.1, 22.5], ["M9", 23.1, 27.5], ["M9", 23.1, 32.5], ["M9", 23.1, 37.5],
  ["M9", 28.5, 22.5], ["M9", 28.5, 27.5], ["M9", 28.5, 32.5], ["M9", 28.5, 37.5],
  ["M9", 17.7, 72.5], ["M9", 17.7, 77.5], ["M9", 17.7, 82.5], ["M9", 17.7, 87.5],
  ["M9", 23.1, 72.5], ["M9", 23.1, 77.5], ["M9", 23.1, 82.5], ["M9", 23.1, 87.5],
  ["M9", 28.5, 72.5], ["M9", 28.5, 77.5], ["M9", 28.5, 82.5], ["M9", 28.5, 87.5],
  ["M9", 17.7, 122.5], ["M9", 17.7, 127.5], ["M9", 17.7, 132.5], ["M9", 17.7, 137.5],
  ["M9", 23.1, 122.5], ["M9", 23.1, 127.5], ["M9", 23.1, 132.5], ["M9", 23.1, 137.5],
  ["M9", 28.5, 122.5], ["M9", 28.5, 127.5], ["M9", 28.5, 132.5], ["M9", 28.5, 137.5],
  ["M9", 60.9, 22.5], ["M9", 60.9, 27.5], ["M9", 60.9, 32.5], ["M9", 60.9, 37.5],
  ["M9", 66.3, 22.5], ["M9", 66.3, 27.5], ["M9", 66.3, 32.5], ["M9", 66.3, 37.5],
  ["M9", 71.7, 22.5], ["M9", 71.7, 27.5], ["M9", 71.7, 32.5], ["M9", 71.7, 37.5],
  ["M9", 60.9, 72.5], ["M9", 60.9, 77.5], ["M9", 60.9, 82.5], ["M9", 60.9, 87.5],
  ["M9", 66.3, 72.5], ["M9", 66.3, 77.5], ["M9", 66.3, 82.5], ["M9", 66.3, 87.5],
  ["M9", 71.7, 72.5], ["M9", 71.7, 77.5], ["M9", 71.7, 82.5], ["M9", 71.7, 87.5],
  ["M9", 60.9, 122.5], ["M9", 60.9, 127.5], ["M9", 60.9, 132.5], ["M9", 60.9, 137.5],
  ["M9", 66.3, 122.5], ["M9", 66.3, 127.5], ["M9", 66.3, 132.5], ["M9", 66.3, 137.5],
  ["M9", 71.7, 122.5], ["M9", 71.7, 127.5], ["M9", 71.7, 132.5], ["M9", 71.7, 137.5],
  ["M9", 104.1, 22.5], ["M9", 104.1, 27.5], ["M9", 104.1, 32.5], ["M9", 104.1, 37.5],
  ["M9", 109.5, 22.5], ["M9", 109.5, 27.5], ["M9", 109.5, 32.5], ["M9", 109.5, 37.5],
  ["M9", 114.9, 22.5], ["M9", 114.9, 27.5], ["M9", 114.9, 32.5], ["M9", 114.9, 37.5],
  ["M9", 104.1, 72.5], ["M9", 104.1, 77.5], ["M9", 104.1, 82.5], ["M9", 104.1, 87.5],
  ["M9", 109.5, 72.5], ["M9", 109.5, 77.5], ["M9", 109.5, 82.5], ["M9", 109.5, 87.5],
  ["M9", 114.9, 72.5], ["M9", 114.9, 77.5], ["M9", 114.9, 82.5], ["M9", 114.9, 87.5],
  ["M9", 104.1, 122.5], ["M9", 104.1, 127.5], ["M9", 104.1, 132.5], ["M9", 104.1, 137.5],
  ["M9", 109.5, 122.5], ["M9", 109.5, 127.5], ["M9", 109.5, 132.5], ["M9", 109.5, 137.5],
  ["M9", 114.9, 122.5], ["M9", 114.9, 127.5], ["M9", 114.9, 132.5], ["M9", 114.9, 137.5],
  ["M9", 147.3, 22.5], ["M9", 147.3, 27.5], ["M9", 147.3, 32.5], ["M9", 147.3, 37.5],
  ["M9", 152.7, 22.5], ["M9", 152.7, 27.5], ["M9", 152.7, 32.5], ["M9", 152.7, 37.5],
  ["M9", 158.1, 22.5], ["M9", 158.1, 27.5], ["M9", 158.1, 32.5], ["M9", 158.1, 37.5],
  ["M9", 147.3, 72.5], ["M9", 147.3, 77.5], ["M9", 147.3, 82.5], ["M9", 147.3, 87.5],
  ["M9", 152.7, 72.5], ["M9", 152.7, 77.5], ["M9", 152.7, 82.5], ["M9", 152.7, 87.5],
  ["M9", 158.1, 72.5], ["M9", 158.1, 77.5], ["M9", 158.1, 82.5], ["M9", 158.1, 87.5],
  ["M9", 147.3, 122.5], ["M9", 147.3, 127.5], ["M9", 147.3, 132.5], ["M9", 147.3, 137.5],
  ["M9", 152.7, 122.5], ["M9", 152.7, 127.5], ["M9", 152.7, 132.5], ["M9", 152.7, 137.5],
  ["M9", 158.1, 122.5], ["M9", 158.1, 127.5], ["M9", 158.1, 132.5], ["M9", 158.1, 137.5],
  ["M9", 190.5, 22.5], ["M9", 190.5, 27.5], ["M9", 190.5, 32.5], ["M9", 190.5, 37.5],
  ["M9", 195.9, 22.5], ["M9", 195.9, 27.5], ["M9", 195.9, 32.5], ["M9", 195.9, 37.5],
  ["M9", 201.3, 22.5], ["M9", 201.3, 27.5], ["M9", 201.3, 32.5], ["M9", 201.3, 37.5],
  ["M9", 190.5, 72.5], ["M9", 190.5, 77.5], ["M9", 190.5, 82.5], ["M9", 190.5, 87.5],
  ["M9", 195.9, 72.5], ["M9", 195.9, 77.5], ["M9", 195.9, 82.5], ["M9", 195.9, 87.5],
  ["M9", 201.3, 72.5], ["M9", 201.3, 77.5], ["M9", 201.3, 82.5], ["M9", 201.3, 87.5],
  ["M9", 190.5, 122.5], ["M9", 190.5, 127.5], ["M9", 190.5, 132.5], ["M9", 190.5, 137.5],
  ["M9", 195.9, 122.5], ["M9", 195.9, 127.5], ["M9", 195.9, 132.5], ["M9", 195.9, 137.5],
  ["M9", 201.3, 122.5], ["M9", 201.3, 127.5], ["M9", 201.3, 132.5], ["M9", 201.3, 137.5],
  ["M9", 233.7, 22.5], ["M9", 233.7, 27.5], ["M9", 233.7, 32.5], ["M9", 233.7, 37.5],
  ["M9", 239.1, 22.5], ["M9", 239.1, 27.5], ["M9", 239.1, 32.5], ["M9", 239.1, 37.5],
  ["M9", 244.5, 22.5], ["M9", 244.5, 27.5], ["M9", 244.5, 32.5], ["M9", 244.5, 37.5],
  ["M9", 233.7, 72.5], ["M9", 233.7, 77.5], ["M9", 233.7, 82.5], ["M9", 233.7, 87.5],
  ["M9", 239.1, 72.5], ["M9", 239.1, 77.5], ["M9", 239.1, 82.5], ["M9", 239.1, 87.5],
  ["M9", 244.5, 72.5], ["M9", 244.5, 77.5], ["M9", 244.5, 82.5], ["M9", 244.5, 87.5],
  ["M9", 233.7, 122.5], ["M9", 233.7, 127.5], ["M9", 233.7, 132.5], ["M9", 233.7, 137.5],
  ["M9", 239.1, 122.5], ["M9", 239.1, 127.5], ["M9", 239.1, 132.5], ["M9", 239.1, 137.5],
  ["M9", 244.5, 122.5], ["M9", 244.5, 127.5], ["M9", 244.5, 132.5], ["M9", 244.5, 137.5],
  ["M9", 276.9, 22.5], ["M9", 276.9, 27.5], ["M9", 276.9, 32.5], ["M9", 276.9, 37.5],
  ["M9", 282.3, 22.5], ["M9", 282.3, 27.5], ["M9", 282.3, 32.5], ["M9", 282.3, 37.5],
  ["M9", 287.7, 22.5], ["M9", 287.7, 27.5], ["M9", 287.7, 32.5], ["M9", 287.7, 37.5],
  ["M9", 276.9, 72.5], ["M9", 276.9, 77.5], ["M9", 276.9, 82.5], ["M9", 276.9, 87.5],
  ["M9", 282.3, 72.5], ["M9", 282.3, 77.5], ["M9", 282.3, 82.5], ["M9", 282.3, 87.5],
  ["M9", 287.7, 72.5], ["M9", 287.7, 77.5], ["M9", 287.7, 82.5], ["M9", 287.7, 87.5],
  ["M9", 276.9, 122.5], ["M9", 276.9, 127.5], ["M9", 276.9, 132.5], ["M9", 276.9, 137.5],
  ["M9", 282.3, 122.5], ["M9", 282.3, 127.5], ["M9", 282.3, 132.5], ["M9", 282.3, 137.5],
  ["M9", 287.7, 122.5], ["M9", 287.7, 127.5], ["M9", 287.7, 132.5], ["M9", 287.7, 137.5],
  ["M9", 320.1, 22.5], ["M9", 320.1, 27.5], ["M9", 320.1, 32.5], ["M9", 320.1, 37.5],
  ["M9", 325.5, 22.5], ["M9", 325.5, 27.5], ["M9", 325.5, 32.5], ["M9", 325.5, 37.5],
  ["M9", 330.9, 22.5], ["M9", 330.9, 27.5], ["M9", 330.9, 32.5], ["M9", 330.9, 37.5],
  ["M9", 320.1, 72.5], ["M9", 320.1, 77.5], ["M9", 320.1, 82.5], ["M9", 320.1, 87.5],
  ["M9", 325.5, 72.5], ["M9", 325.5, 77.5], ["M9", 325.5, 82.5], ["M9", 325.5, 87.5],
  ["M9", 330.9, 72.5], ["M9", 330.9, 77.5], ["M9", 330.9, 82.5], ["M9", 330.9, 87.5],
  ["M9", 320.1, 122.5], ["M9", 320.1, 127.5], ["M9", 320.1, 132.5], ["M9", 320.1, 137.5],
  ["M9", 325.5, 122.5], ["M9", 325.5, 127.5], ["M9", 325.5, 132.5], ["M9", 325.5, 137.5],
  ["M9", 330.9, 122.5], ["M9", 330.9, 127.5], ["M9", 330.9, 132.5], ["M9", 330.9, 137.5],
  ["M9", 363.3, 22.5], ["M9", 363.3, 27.5], ["M9", 363.3, 32.5], ["M9", 363.3, 37.5],
  ["M9", 368.7, 22.5], ["M9", 368.7, 27.5], ["M9", 368.7, 32.5], ["M9", 368.7, 37.5],
  ["M9", 374.1, 22.5], ["M9", 374.1, 27.5], ["M9", 374.1, 32.5], ["M9", 374.1, 37.5],
  ["M9", 363.3, 72.5], ["M9", 363.3, 77.5], ["M9", 363.3, 82.5], ["M9", 363.3, 87.5],
  ["M9", 368.7, 72.5], ["M9", 368.7, 77.5], ["M9", 368.7, 82.5], ["M9", 368.7, 87.5],
  ["M9", 374.1, 72.5], ["M9", 374.1, 77.5], ["M9", 374.1, 82.5], ["M9", 374.1, 87.5],
  ["M9", 363.3, 122.5], ["M9", 363.3, 127.5], ["M9", 363.3, 132.5], ["M9", 363.3, 137.5],
  ["M9", 368.7, 122.5], ["M9", 368.7, 127.5], ["M9", 368.7, 132.5], ["M9", 368.7, 137.5],
  ["M9", 374.1, 122.5], ["M9", 374.1, 127.5], ["M9", 374.1, 132.5], ["M9", 374.1, 137.5],
  ["M9", 406.5, 22.5], ["M9", 406.5, 27.5], ["M9", 406.5, 32.5], ["M9", 406.5, 37.5],
  ["M9", 411.9, 22.5], ["M9", 411.9, 27.5], ["M9", 411.9, 32.5], ["M9", 411.9, 37.5],
  ["M9", 417.3, 22.5], ["M9", 417.3, 27.5], ["M9", 417.3, 32.5], ["M9", 417.3, 37.5],
  ["M9", 406.5, 72.5], ["M9", 406.5, 77.5], ["M9", 406.5, 82.5], ["M9", 406.5, 87.5],
  ["M9", 411.9, 72.5], ["M9", 411.9, 77.5], ["M9", 411.9, 82.5], ["M9", 411.9, 87.5],
  ["M9", 417.3, 72.5], ["M9", 417.3, 77.5], ["M9", 417.3, 82.5], ["M9", 417.3, 87.5],
  ["M9", 406.5, 122.5], ["M9", 406.5, 127.5], ["M9", 406.5, 132.5], ["M9", 406.5, 137.5],
  ["M9", 411.9, 122.5], ["M9", 411.9, 127.5], ["M9", 411.9, 132.5], ["M9", 411.9, 137.5],
  ["M9", 417.3, 122.5], ["M9", 417.3, 127.5], ["M9", 417.3, 132.5], ["M9", 417.3, 137.5],
  ["M9", 449.7, 22.5], ["M9", 449.7, 27.5], ["M9", 449.7, 32.5], ["M9", 449.7, 37.5],
  ["M9", 455.1, 22.5], ["M9", 455.1, 27.5], ["M9", 455.1, 32.5], ["M9", 455.1, 37.5],
  ["M9", 460.5, 22.5], ["M9", 460.5, 27.5], ["M9", 460.5, 32.5], ["M9", 460.5, 37.5],
  ["M9", 449.7, 72.5], ["M9", 449.7, 77.5], ["M9", 449.7, 82.5], ["M9", 449.7, 87.5],
  ["M9", 455.1, 72.5], ["M9", 455.1, 77.5], ["M9", 455.1, 82.5], ["M9", 455.1, 87.5],
  ["M9", 460.5, 72.5], ["M9", 460.5, 77.5], ["M9", 460.5, 82.5], ["M9", 460.5, 87.5],
  ["M9", 449.7, 122.5], ["M9", 449.7, 127.5], ["M9", 449.7, 132.5], ["M9", 449.7, 137.5],
  ["M9", 455.1, 122.5], ["M9", 455.1, 127.5], ["M9", 455.1, 132.5], ["M9", 455.1, 137.5],
  ["M9", 460.5, 122.5], ["M9", 460.5, 127.5], ["M9", 460.5, 132.5], ["M9", 460.5, 137.5],
  ["M9", 492.9, 22.5], ["M9", 492.9, 27.5], ["M9", 492.9, 32.5], ["M9", 492.9, 37.5],
  ["M9", 498.3, 22.5], ["M9", 498.3, 27.5], ["M9", 498.3, 32.5], ["M9", 498.3, 37.5],
  ["M9", 503.7, 22.5], ["M9", 503.7, 27.5], ["M9", 503.7, 32.5], ["M9", 503.7, 37.5],
  ["M9", 492.9, 72.5], ["M9", 492.9, 77.5], ["M9", 492.9, 82.5], ["M9", 492.9, 87.5],
  ["M9", 498.3, 72.5], ["M9", 498.3, 77.5], ["M9", 498.3, 82.5], ["M9", 498.3, 87.5],
  ["M9", 503.7, 72.5], ["M9", 503.7, 77.5], ["M9", 503.7, 82.5], ["M9", 503.7, 87.5],
  ["M9", 492.9, 122.5], ["M9", 492.9, 127.5], ["M9", 492.9, 132.5], ["M9", 492.9, 137.5],
  ["M9", 498.3, 122.5], ["M9", 498.3, 127.5], ["M9", 498.3, 132.5], ["M9", 498.3, 137.5],
  ["M9", 503.7, 122.5], ["M9", 503.7, 127.5], ["M9", 503.7, 132.5], ["M9", 503.7, 137.5],
  ["M9", 536.1, 22.5], ["M9", 536.1, 27.5], ["M9", 536.1, 32.5], ["M9", 536.1, 37.5],
  ["M9", 541.5, 22.5], ["M9", 541.5, 27.5], ["M9", 541.5, 32.5], ["M9", 541.5, 37.5],
  ["M9", 546.9, 22.5], ["M9", 546.9, 27.5], ["M9", 546.9, 32.5], ["M9", 546.9, 37.5],
  ["M9", 536.1, 72.5], ["M9", 536.1, 77.5], ["M9", 536.1, 82.5], ["M9", 536.1, 87.5],
  ["M9", 541.5, 72.5], ["M9", 541.5, 77.5], ["M9", 541.5, 82.5], ["M9", 541.5, 87.5],
  ["M9", 546.9, 72.5], ["M9", 546.9, 77.5], ["M9", 546.9, 82.5], ["M9", 546.9, 87.5],
  ["M9", 536.1, 122.5], ["M9", 536.1, 127.5], ["M9", 536.1, 132.5], ["M9", 536.1, 137.5],
  ["M9", 541.5, 122.5], ["M9", 541.5, 127.5], ["M9", 541.5, 132.5], ["M9", 541.5, 137.5],
  ["M9", 546.9, 122.5], ["M9", 546.9, 127.5], ["M9", 546.9, 132.5], ["M9", 546.9, 137.5],
  ["M9", 579.3, 22.5], ["M9", 579.3, 27.5], ["M9", 579.3, 32.5], ["M9", 579.3, 37.5],
  ["M9", 584.7, 22.5], ["M9", 584.7, 27.5], ["M9", 584.7, 32.5], ["M9", 584.7, 37.5],
  ["M9", 590.1, 22.5], ["M9", 590.1, 27.5], ["M9", 590.1, 32.5], ["M9", 590.1, 37.5],
  ["M9", 579.3, 72.5], ["M9", 579.3, 77.5], ["M9", 579.3, 82.5], ["M9", 579.3, 87.5],
  ["M9", 584.7, 72.5], ["M9", 584.7, 77.5], ["M9", 584.7, 82.5], ["M9", 584.7, 87.5],
  ["M9", 590.1, 72.5], ["M9", 590.1, 77.5], ["M9", 590.1, 82.5], ["M9", 590.1, 87.5],
  ["M9", 579.3, 122.5], ["M9", 579.3, 127.5], ["M9", 579.3, 132.5], ["M9", 579.3, 137.5],
  ["M9", 584.7, 122.5], ["M9", 584.7, 127.5], ["M9", 584.7, 132.5], ["M9", 584.7, 137.5],
  ["M9", 590.1, 122.5], ["M9", 590.1, 127.5], ["M9", 590.1, 132.5], ["M9", 590.1, 137.5],
  ["M9", 622.5, 22.5], ["M9", 622.5, 27.5], ["M9", 622.5, 32.5], ["M9", 622.5, 37.5],
  ["M9", 627.9, 22.5], ["M9", 627.9, 27.5], ["M9", 627.9, 32.5], ["M9", 627.9, 37.5],
  ["M9", 633.3, 22.5], ["M9", 633.3, 27.5], ["M9", 633.3, 32.5], ["M9", 633.3, 37.5],
  ["M9", 622.5, 72.5], ["M9", 622.5, 77.5], ["M9", 622.5, 82.5], ["M9", 622.5, 87.5],
  ["M9", 627.9, 72.5], ["M9", 627.9, 77.5], ["M9", 627.9, 82.5], ["M9", 627.9, 87.5],
  ["M9", 633.3, 72.5], ["M9", 633.3, 77.5], ["M9", 633.3, 82.5], ["M9", 633.3, 87.5],
  ["M9", 622.5, 122.5], ["M9", 622.5, 127.5], ["M9", 622.5, 132.5], ["M9", 622.5, 137.5],
  ["M9", 627.9, 122.5], ["M9", 627.9, 127.5], ["M9", 627.9, 132.5], ["M9", 627.9, 137.5],
  ["M9", 633.3, 122.5], ["M9", 633.3, 127.5], ["M9", 633.3, 132.5], ["M9", 633.3, 137.5],
  ["M9", 665.7, 22.5], ["M9", 665.7, 27.5], ["M9", 665.7, 32.5], ["M9", 665.7, 37.5],
  ["M9", 671.1, 22.5], ["M9", 671.1, 27.5], ["M9", 671.1, 32.5], ["M9", 671.1, 37.5],
  ["M9", 676.5, 22.5], ["M9", 676.5, 27.5], ["M9", 676.5, 32.5], ["M9", 676.5, 37.5],
  ["M9", 665.7, 72.5], ["M9", 665.7, 77.5], ["M9", 665.7, 82.5], ["M9", 665.7, 87.5],
  ["M9", 671.1, 72.5], ["M9", 671.1, 77.5], ["M9", 671.1, 82.5], ["M9", 671.1, 87.5],
  ["M9", 676.5, 72.5], ["M9", 676.5, 77.5], ["M9", 676.5, 82.5], ["M9", 676.5, 87.5],
  ["M9", 665.7, 122.5], ["M9", 665.7, 127.5], ["M9", 665.7, 132.5], ["M9", 665.7, 137.5],
  ["M9", 671.1, 122.5], ["M9", 671.1, 127.5], ["M9", 671.1, 132.5], ["M9", 671.1, 137.5],
  ["M9", 676.5, 122.5], ["M9", 676.5, 127.5], ["M9", 676.5, 132.5], ["M9", 676.5, 137.5],
  ["M9", 708.9, 22.5], ["M9", 708.9, 27.5], ["M9", 708.9, 32.5], ["M9", 708.9, 37.5],
  ["M9", 714.3, 22.5], ["M9", 714.3, 27.5], ["M9", 714.3, 32.5], ["M9", 714.3, 37.5],
  ["M9", 719.7, 22.5], ["M9", 719.7, 27.5], ["M9", 719.7, 32.5], ["M9", 719.7, 37.5],
  ["M9", 708.9, 72.5], ["M9", 708.9, 77.5], ["M9", 708.9, 82.5], ["M9", 708.9, 87.5],
  ["M9", 714.3, 72.5], ["M9", 714.3, 77.5], ["M9", 714.3, 82.5], ["M9", 714.3, 87.5],
  ["M9", 719.7, 72.5], ["M9", 719.7, 77.5], ["M9", 719.7, 82.5], ["M9", 719.7, 87.5],
  ["M9", 708.9, 122.5], ["M9", 708.9, 127.5], ["M9", 708.9, 132.5], ["M9", 708.9, 137.5],
  ["M9", 714.3, 122.5], ["M9", 714.3, 127.5], ["M9", 714.3, 132.5], ["M9", 714.3, 137.5],
  ["M9", 719.7, 122.5], ["M9", 719.7, 127.5], ["M9", 719.7, 132.5], ["M9", 719.7, 137.5],
  ["M9", 752.1, 22.5], ["M9", 752.1, 27.5], ["M9", 752.1, 32.5], ["M9", 752.1, 37.5],
  ["M9", 757.5, 22.5], ["M9", 757.5, 27.5], ["M9", 757.5, 32.5], ["M9", 757.5, 37.5],
  ["M9", 762.9, 22.5], ["M9", 762.9, 27.5], ["M9", 762.9, 32.5], ["M9", 762.9, 37.5],
  ["M9", 752.1, 72.5], ["M9", 752.1, 77.5], ["M9", 752.1, 82.5], ["M9", 752.1, 87.5],
  ["M9", 757.5, 72.5], ["M9", 757.5, 77.5], ["M9", 757.5, 82.5], ["M9", 757.5, 87.5],
  ["M9", 762.9, 72.5], ["M9", 762.9, 77.5], ["M9", 762.9, 82.5], ["M9", 762.9, 87.5],
  ["M9", 752.1, 122.5], ["M9", 752.1, 127.5], ["M9", 752.1, 132.5], ["M9", 752.1, 137.5],
  ["M9", 757.5, 122.5], ["M9", 757.5, 127.5], ["M9", 757.5, 132.5], ["M9", 757.5, 137.5],
  ["M9", 762.9, 122.5], ["M9", 762.9, 127.5], ["M9", 762.9, 132.5], ["M9", 762.9, 137.5],
  ["M9", 795.3, 22.5], ["M9", 795.3, 27.5], ["M9", 795.3, 32.5], ["M9", 795.3, 37.5],
  ["M9", 800.7, 22.5], ["M9", 800.7, 27.5], ["M9", 800.7, 32.5], ["M9", 800.7, 37.5],
  ["M9", 806.1, 22.5], ["M9", 806.1, 27.5], ["M9", 806.1, 32.5], ["M9", 806.1, 37.5],
  ["M9", 795.3, 72.5], ["M9", 795.3, 77.5], ["M9", 795.3, 82.5], ["M9", 795.3, 87.5],
  ["M9", 800.7, 72.5], ["M9", 800.7, 77.5], ["M9", 800.7, 82.5], ["M9", 800.7, 87.5],
  ["M9", 806.1, 72.5], ["M9", 806.1, 77.5], ["M9", 806.1, 82.5], ["M9", 806.1, 87.5],
  ["M9", 795.3, 122.5], ["M9", 795.3, 127.5], ["M9", 795.3, 132.5], ["M9", 795.3, 137.5],
  ["M9", 800.7, 122.5], ["M9", 800.7, 127.5], ["M9", 800.7, 132.5], ["M9", 800.7, 137.5],
  ["M9", 806.1, 122.5], ["M9", 806.1, 127.5], ["M9", 806.1, 132.5], ["M9", 806.1, 137.5],
  ["M9", 838.5, 22.5], ["M9", 838.5, 27.5], ["M9", 838.5, 32.5], ["M9", 838.5, 37.5],
  ["M9", 843.9, 22.5], ["M9", 843.9, 27.5], ["M9", 843.9, 32.5], ["M9", 843.9, 37.5],
  ["M9", 849.3, 22.5], ["M9", 849.3, 27.5], ["M9", 849.3, 32.5], ["M9", 849.3, 37.5],
  ["M9", 838.5, 72.5], ["M9", 838.5, 77.5], ["M9", 838.5, 82.5], ["M9", 838.5, 87.5],
  ["M9", 843.9, 72.5], ["M9", 843.9, 77.5], ["M9", 843.9, 82.5], ["M9", 843.9, 87.5],
  ["M9", 849.3, 72.5], ["M9", 849.3, 77.5], ["M9", 849.3, 82.5], ["M9", 849.3, 87.5],
  ["M9", 838.5, 122.5], ["M9", 838.5, 127.5], ["M9", 838.5, 132.5], ["M9", 838.5, 137.5],
  ["M9", 843.9, 122.5], ["M9", 843.9, 127.5], ["M9", 843.9, 132.5], ["M9", 843.9, 137.5],
  ["M9", 849.3, 122.5], ["M9", 849.3, 127.5], ["M9", 849.3, 132.5], ["M9", 849.3, 137.5],
  ["M9", 881.7, 22.5], ["M9", 881.7, 27.5], ["M9", 881.7, 32.5], ["M9", 881.7, 37.5],
  ["M9", 887.1, 22.5], ["M9", 887.1, 27.5], ["M9", 887.1, 32.5], ["M9", 887.1, 37.5],
  ["M9", 892.5, 22.5], ["M9", 892.5, 27.5], ["M9", 892.5, 32.5], ["M9", 892.5, 37.5],
  ["M9", 881.7, 72.5], ["M9", 881.7, 77.5], ["M9", 881.7, 82.5], ["M9", 881.7, 87.5],
  ["M9", 887.1, 72.5], ["M9", 887.1, 77.5], ["M9", 887.1, 82.5], ["M9", 887.1, 87.5],
  ["M9", 892.5, 72.5], ["M9", 892.5, 77.5], ["M9", 892.5, 82.5], ["M9", 892.5, 87.5],
  ["M9", 881.7, 122.5], ["M9", 881.7, 127.5], ["M9", 881.7, 132.5], ["M9", 881.7, 137.5],
  ["M9", 887.1, 122.5], ["M9", 887.1, 127.5], ["M9", 887.1, 132.5], ["M9", 887.1, 137.5],
  ["M9", 892.5, 122.5], ["M9", 892.5, 127.5], ["M9", 892.5, 132.5], ["M9", 892.5, 137.5],
  ["M9", 924.9, 22.5], ["M9", 924.9, 27.5], ["M9", 924.9, 32.5], ["M9", 924.9, 37.5],
  ["M9", 930.3, 22.5], ["M9", 930.3, 27.5], ["M9", 930.3, 32.5], ["M9", 930.3, 37.5],
  ["M9", 935.7, 22.5], ["M9", 935.7, 27.5], ["M9", 935.7, 32.5], ["M9", 935.7, 37.5],
  ["M9", 924.9, 72.5], ["M9", 924.9, 77.5], ["M9", 924.9, 82.5], ["M9", 924.9, 87.5],
  ["M9", 930.3, 72.5], ["M9", 930.3, 77.5], ["M9", 930.3, 82.5], ["M9", 930.3, 87.5],
  ["M9", 935.7, 72.5], ["M9", 935.7, 77.5], ["M9", 935.7, 82.5], ["M9", 935.7, 87.5],
  ["M9", 924.9, 122.5], ["M9", 924.9, 127.5], ["M9", 924.9, 132.5], ["M9", 924.9, 137.5],
  ["M9", 930.3, 122.5], ["M9", 930.3, 127.5], ["M9", 930.3, 132.5], ["M9", 930.3, 137.5],
  ["M9", 935.7, 122.5], ["M9", 935.7, 127.5], ["M9", 935.7, 132.5], ["M9", 935.7, 137.5],
  ["M9", 968.1, 22.5], ["M9", 968.1, 27.5], ["M9", 968.1, 32.5], ["M9", 968.1, 37.5],
  ["M9", 973.5, 22.5], ["M9", 973.5, 27.5], ["M9", 973.5, 32.5], ["M9", 973.5, 37.5],
  ["M9", 978.9, 22.5], ["M9", 978.9, 27.5], ["M9", 978.9, 32.5], ["M9", 978.9, 37.5],
  ["M9", 968.1, 72.5], ["M9", 968.1, 77.5], ["M9", 968.1, 82.5], ["M9", 968.1, 87.5],
  ["M9", 973.5, 72.5], ["M9", 973.5, 77.5], ["M9", 973.5, 82.5], ["M9", 973.5, 87.5],
  ["M9", 978.9, 72.5], ["M9", 978.9, 77.5], ["M9", 978.9, 82.5], ["M9", 978.9, 87.5],
  ["M9", 968.1, 122.5], ["M9", 968.1, 127.5], ["M9", 968.1, 132.5], ["M9", 968.1, 137.5],
  ["M9", 973.5, 122.5], ["M9", 973.5, 127.5], ["M9", 973.5, 132.5], ["M9", 973.5, 137.5],
  ["M9", 978.9, 122.5], ["M9", 978.9, 127.5], ["M9", 978.9, 132.5], ["M9", 978.9, 137.5],
]
