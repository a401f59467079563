include = "signoff/kokum_pib.limits.toml"
design = "designs/kokum_pib.json"

[files]
synth = "build/kokum_pib/synth/kokum_pib.v"
def = "build/kokum_pib/final.def"
gds = "build/kokum_pib/final.gds"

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
# The slice is timed by its own views at every corner, each written in a
# session with that corner alone.
[[macro]]
name = "pib_slice"
lef = "build/pib_slice/views/pib_slice.lef"
gds = "build/pib_slice/final.gds"
lib = { slow = "build/pib_slice/views/pib_slice_ss.lib", typical = "build/pib_slice/views/pib_slice_tt.lib", fast = "build/pib_slice/views/pib_slice_ff.lib" }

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
# of each net are 21.6 um apart (VSS centred at 1.5 um, VDD at 3.9 um). A bump
# sits on every second strap of its net, 43.2 um apart, in rows 50 um apart,
# and the two nets alternate. Each bump's 16 um pad meets its strap over 15 um,
# given as four feed points along the strap.
[power]
mode = "func"
sources.VDD = [
  ["M9", 3.9, 22.5], ["M9", 3.9, 27.5], ["M9", 3.9, 32.5], ["M9", 3.9, 37.5],
  ["M9", 3.9, 72.5], ["M9", 3.9, 77.5], ["M9", 3.9, 82.5], ["M9", 3.9, 87.5],
  ["M9", 3.9, 122.5], ["M9", 3.9, 127.5], ["M9", 3.9, 132.5], ["M9", 3.9, 137.5],
  ["M9", 47.1, 22.5], ["M9", 47.1, 27.5], ["M9", 47.1, 32.5], ["M9", 47.1, 37.5],
  ["M9", 47.1, 72.5], ["M9", 47.1, 77.5], ["M9", 47.1, 82.5], ["M9", 47.1, 87.5],
  ["M9", 47.1, 122.5], ["M9", 47.1, 127.5], ["M9", 47.1, 132.5], ["M9", 47.1, 137.5],
  ["M9", 90.3, 22.5], ["M9", 90.3, 27.5], ["M9", 90.3, 32.5], ["M9", 90.3, 37.5],
  ["M9", 90.3, 72.5], ["M9", 90.3, 77.5], ["M9", 90.3, 82.5], ["M9", 90.3, 87.5],
  ["M9", 90.3, 122.5], ["M9", 90.3, 127.5], ["M9", 90.3, 132.5], ["M9", 90.3, 137.5],
  ["M9", 133.5, 22.5], ["M9", 133.5, 27.5], ["M9", 133.5, 32.5], ["M9", 133.5, 37.5],
  ["M9", 133.5, 72.5], ["M9", 133.5, 77.5], ["M9", 133.5, 82.5], ["M9", 133.5, 87.5],
  ["M9", 133.5, 122.5], ["M9", 133.5, 127.5], ["M9", 133.5, 132.5], ["M9", 133.5, 137.5],
  ["M9", 176.7, 22.5], ["M9", 176.7, 27.5], ["M9", 176.7, 32.5], ["M9", 176.7, 37.5],
  ["M9", 176.7, 72.5], ["M9", 176.7, 77.5], ["M9", 176.7, 82.5], ["M9", 176.7, 87.5],
  ["M9", 176.7, 122.5], ["M9", 176.7, 127.5], ["M9", 176.7, 132.5], ["M9", 176.7, 137.5],
  ["M9", 219.9, 22.5], ["M9", 219.9, 27.5], ["M9", 219.9, 32.5], ["M9", 219.9, 37.5],
  ["M9", 219.9, 72.5], ["M9", 219.9, 77.5], ["M9", 219.9, 82.5], ["M9", 219.9, 87.5],
  ["M9", 219.9, 122.5], ["M9", 219.9, 127.5], ["M9", 219.9, 132.5], ["M9", 219.9, 137.5],
  ["M9", 263.1, 22.5], ["M9", 263.1, 27.5], ["M9", 263.1, 32.5], ["M9", 263.1, 37.5],
  ["M9", 263.1, 72.5], ["M9", 263.1, 77.5], ["M9", 263.1, 82.5], ["M9", 263.1, 87.5],
  ["M9", 263.1, 122.5], ["M9", 263.1, 127.5], ["M9", 263.1, 132.5], ["M9", 263.1, 137.5],
  ["M9", 306.3, 22.5], ["M9", 306.3, 27.5], ["M9", 306.3, 32.5], ["M9", 306.3, 37.5],
  ["M9", 306.3, 72.5], ["M9", 306.3, 77.5], ["M9", 306.3, 82.5], ["M9", 306.3, 87.5],
  ["M9", 306.3, 122.5], ["M9", 306.3, 127.5], ["M9", 306.3, 132.5], ["M9", 306.3, 137.5],
  ["M9", 349.5, 22.5], ["M9", 349.5, 27.5], ["M9", 349.5, 32.5], ["M9", 349.5, 37.5],
  ["M9", 349.5, 72.5], ["M9", 349.5, 77.5], ["M9", 349.5, 82.5], ["M9", 349.5, 87.5],
  ["M9", 349.5, 122.5], ["M9", 349.5, 127.5], ["M9", 349.5, 132.5], ["M9", 349.5, 137.5],
  ["M9", 392.7, 22.5], ["M9", 392.7, 27.5], ["M9", 392.7, 32.5], ["M9", 392.7, 37.5],
  ["M9", 392.7, 72.5], ["M9", 392.7, 77.5], ["M9", 392.7, 82.5], ["M9", 392.7, 87.5],
  ["M9", 392.7, 122.5], ["M9", 392.7, 127.5], ["M9", 392.7, 132.5], ["M9", 392.7, 137.5],
  ["M9", 435.9, 22.5], ["M9", 435.9, 27.5], ["M9", 435.9, 32.5], ["M9", 435.9, 37.5],
  ["M9", 435.9, 72.5], ["M9", 435.9, 77.5], ["M9", 435.9, 82.5], ["M9", 435.9, 87.5],
  ["M9", 435.9, 122.5], ["M9", 435.9, 127.5], ["M9", 435.9, 132.5], ["M9", 435.9, 137.5],
  ["M9", 479.1, 22.5], ["M9", 479.1, 27.5], ["M9", 479.1, 32.5], ["M9", 479.1, 37.5],
  ["M9", 479.1, 72.5], ["M9", 479.1, 77.5], ["M9", 479.1, 82.5], ["M9", 479.1, 87.5],
  ["M9", 479.1, 122.5], ["M9", 479.1, 127.5], ["M9", 479.1, 132.5], ["M9", 479.1, 137.5],
  ["M9", 522.3, 22.5], ["M9", 522.3, 27.5], ["M9", 522.3, 32.5], ["M9", 522.3, 37.5],
  ["M9", 522.3, 72.5], ["M9", 522.3, 77.5], ["M9", 522.3, 82.5], ["M9", 522.3, 87.5],
  ["M9", 522.3, 122.5], ["M9", 522.3, 127.5], ["M9", 522.3, 132.5], ["M9", 522.3, 137.5],
  ["M9", 565.5, 22.5], ["M9", 565.5, 27.5], ["M9", 565.5, 32.5], ["M9", 565.5, 37.5],
  ["M9", 565.5, 72.5], ["M9", 565.5, 77.5], ["M9", 565.5, 82.5], ["M9", 565.5, 87.5],
  ["M9", 565.5, 122.5], ["M9", 565.5, 127.5], ["M9", 565.5, 132.5], ["M9", 565.5, 137.5],
  ["M9", 608.7, 22.5], ["M9", 608.7, 27.5], ["M9", 608.7, 32.5], ["M9", 608.7, 37.5],
  ["M9", 608.7, 72.5], ["M9", 608.7, 77.5], ["M9", 608.7, 82.5], ["M9", 608.7, 87.5],
  ["M9", 608.7, 122.5], ["M9", 608.7, 127.5], ["M9", 608.7, 132.5], ["M9", 608.7, 137.5],
  ["M9", 651.9, 22.5], ["M9", 651.9, 27.5], ["M9", 651.9, 32.5], ["M9", 651.9, 37.5],
  ["M9", 651.9, 72.5], ["M9", 651.9, 77.5], ["M9", 651.9, 82.5], ["M9", 651.9, 87.5],
  ["M9", 651.9, 122.5], ["M9", 651.9, 127.5], ["M9", 651.9, 132.5], ["M9", 651.9, 137.5],
  ["M9", 695.1, 22.5], ["M9", 695.1, 27.5], ["M9", 695.1, 32.5], ["M9", 695.1, 37.5],
  ["M9", 695.1, 72.5], ["M9", 695.1, 77.5], ["M9", 695.1, 82.5], ["M9", 695.1, 87.5],
  ["M9", 695.1, 122.5], ["M9", 695.1, 127.5], ["M9", 695.1, 132.5], ["M9", 695.1, 137.5],
  ["M9", 738.3, 22.5], ["M9", 738.3, 27.5], ["M9", 738.3, 32.5], ["M9", 738.3, 37.5],
  ["M9", 738.3, 72.5], ["M9", 738.3, 77.5], ["M9", 738.3, 82.5], ["M9", 738.3, 87.5],
  ["M9", 738.3, 122.5], ["M9", 738.3, 127.5], ["M9", 738.3, 132.5], ["M9", 738.3, 137.5],
  ["M9", 781.5, 22.5], ["M9", 781.5, 27.5], ["M9", 781.5, 32.5], ["M9", 781.5, 37.5],
  ["M9", 781.5, 72.5], ["M9", 781.5, 77.5], ["M9", 781.5, 82.5], ["M9", 781.5, 87.5],
  ["M9", 781.5, 122.5], ["M9", 781.5, 127.5], ["M9", 781.5, 132.5], ["M9", 781.5, 137.5],
  ["M9", 824.7, 22.5], ["M9", 824.7, 27.5], ["M9", 824.7, 32.5], ["M9", 824.7, 37.5],
  ["M9", 824.7, 72.5], ["M9", 824.7, 77.5], ["M9", 824.7, 82.5], ["M9", 824.7, 87.5],
  ["M9", 824.7, 122.5], ["M9", 824.7, 127.5], ["M9", 824.7, 132.5], ["M9", 824.7, 137.5],
  ["M9", 867.9, 22.5], ["M9", 867.9, 27.5], ["M9", 867.9, 32.5], ["M9", 867.9, 37.5],
  ["M9", 867.9, 72.5], ["M9", 867.9, 77.5], ["M9", 867.9, 82.5], ["M9", 867.9, 87.5],
  ["M9", 867.9, 122.5], ["M9", 867.9, 127.5], ["M9", 867.9, 132.5], ["M9", 867.9, 137.5],
  ["M9", 911.1, 22.5], ["M9", 911.1, 27.5], ["M9", 911.1, 32.5], ["M9", 911.1, 37.5],
  ["M9", 911.1, 72.5], ["M9", 911.1, 77.5], ["M9", 911.1, 82.5], ["M9", 911.1, 87.5],
  ["M9", 911.1, 122.5], ["M9", 911.1, 127.5], ["M9", 911.1, 132.5], ["M9", 911.1, 137.5],
  ["M9", 954.3, 22.5], ["M9", 954.3, 27.5], ["M9", 954.3, 32.5], ["M9", 954.3, 37.5],
  ["M9", 954.3, 72.5], ["M9", 954.3, 77.5], ["M9", 954.3, 82.5], ["M9", 954.3, 87.5],
  ["M9", 954.3, 122.5], ["M9", 954.3, 127.5], ["M9", 954.3, 132.5], ["M9", 954.3, 137.5],
]
sources.VSS = [
  ["M9", 23.1, 22.5], ["M9", 23.1, 27.5], ["M9", 23.1, 32.5], ["M9", 23.1, 37.5],
  ["M9", 23.1, 72.5], ["M9", 23.1, 77.5], ["M9", 23.1, 82.5], ["M9", 23.1, 87.5],
  ["M9", 23.1, 122.5], ["M9", 23.1, 127.5], ["M9", 23.1, 132.5], ["M9", 23.1, 137.5],
  ["M9", 66.3, 22.5], ["M9", 66.3, 27.5], ["M9", 66.3, 32.5], ["M9", 66.3, 37.5],
  ["M9", 66.3, 72.5], ["M9", 66.3, 77.5], ["M9", 66.3, 82.5], ["M9", 66.3, 87.5],
  ["M9", 66.3, 122.5], ["M9", 66.3, 127.5], ["M9", 66.3, 132.5], ["M9", 66.3, 137.5],
  ["M9", 109.5, 22.5], ["M9", 109.5, 27.5], ["M9", 109.5, 32.5], ["M9", 109.5, 37.5],
  ["M9", 109.5, 72.5], ["M9", 109.5, 77.5], ["M9", 109.5, 82.5], ["M9", 109.5, 87.5],
  ["M9", 109.5, 122.5], ["M9", 109.5, 127.5], ["M9", 109.5, 132.5], ["M9", 109.5, 137.5],
  ["M9", 152.7, 22.5], ["M9", 152.7, 27.5], ["M9", 152.7, 32.5], ["M9", 152.7, 37.5],
  ["M9", 152.7, 72.5], ["M9", 152.7, 77.5], ["M9", 152.7, 82.5], ["M9", 152.7, 87.5],
  ["M9", 152.7, 122.5], ["M9", 152.7, 127.5], ["M9", 152.7, 132.5], ["M9", 152.7, 137.5],
  ["M9", 195.9, 22.5], ["M9", 195.9, 27.5], ["M9", 195.9, 32.5], ["M9", 195.9, 37.5],
  ["M9", 195.9, 72.5], ["M9", 195.9, 77.5], ["M9", 195.9, 82.5], ["M9", 195.9, 87.5],
  ["M9", 195.9, 122.5], ["M9", 195.9, 127.5], ["M9", 195.9, 132.5], ["M9", 195.9, 137.5],
  ["M9", 239.1, 22.5], ["M9", 239.1, 27.5], ["M9", 239.1, 32.5], ["M9", 239.1, 37.5],
  ["M9", 239.1, 72.5], ["M9", 239.1, 77.5], ["M9", 239.1, 82.5], ["M9", 239.1, 87.5],
  ["M9", 239.1, 122.5], ["M9", 239.1, 127.5], ["M9", 239.1, 132.5], ["M9", 239.1, 137.5],
  ["M9", 282.3, 22.5], ["M9", 282.3, 27.5], ["M9", 282.3, 32.5], ["M9", 282.3, 37.5],
  ["M9", 282.3, 72.5], ["M9", 282.3, 77.5], ["M9", 282.3, 82.5], ["M9", 282.3, 87.5],
  ["M9", 282.3, 122.5], ["M9", 282.3, 127.5], ["M9", 282.3, 132.5], ["M9", 282.3, 137.5],
  ["M9", 325.5, 22.5], ["M9", 325.5, 27.5], ["M9", 325.5, 32.5], ["M9", 325.5, 37.5],
  ["M9", 325.5, 72.5], ["M9", 325.5, 77.5], ["M9", 325.5, 82.5], ["M9", 325.5, 87.5],
  ["M9", 325.5, 122.5], ["M9", 325.5, 127.5], ["M9", 325.5, 132.5], ["M9", 325.5, 137.5],
  ["M9", 368.7, 22.5], ["M9", 368.7, 27.5], ["M9", 368.7, 32.5], ["M9", 368.7, 37.5],
  ["M9", 368.7, 72.5], ["M9", 368.7, 77.5], ["M9", 368.7, 82.5], ["M9", 368.7, 87.5],
  ["M9", 368.7, 122.5], ["M9", 368.7, 127.5], ["M9", 368.7, 132.5], ["M9", 368.7, 137.5],
  ["M9", 411.9, 22.5], ["M9", 411.9, 27.5], ["M9", 411.9, 32.5], ["M9", 411.9, 37.5],
  ["M9", 411.9, 72.5], ["M9", 411.9, 77.5], ["M9", 411.9, 82.5], ["M9", 411.9, 87.5],
  ["M9", 411.9, 122.5], ["M9", 411.9, 127.5], ["M9", 411.9, 132.5], ["M9", 411.9, 137.5],
  ["M9", 455.1, 22.5], ["M9", 455.1, 27.5], ["M9", 455.1, 32.5], ["M9", 455.1, 37.5],
  ["M9", 455.1, 72.5], ["M9", 455.1, 77.5], ["M9", 455.1, 82.5], ["M9", 455.1, 87.5],
  ["M9", 455.1, 122.5], ["M9", 455.1, 127.5], ["M9", 455.1, 132.5], ["M9", 455.1, 137.5],
  ["M9", 498.3, 22.5], ["M9", 498.3, 27.5], ["M9", 498.3, 32.5], ["M9", 498.3, 37.5],
  ["M9", 498.3, 72.5], ["M9", 498.3, 77.5], ["M9", 498.3, 82.5], ["M9", 498.3, 87.5],
  ["M9", 498.3, 122.5], ["M9", 498.3, 127.5], ["M9", 498.3, 132.5], ["M9", 498.3, 137.5],
  ["M9", 541.5, 22.5], ["M9", 541.5, 27.5], ["M9", 541.5, 32.5], ["M9", 541.5, 37.5],
  ["M9", 541.5, 72.5], ["M9", 541.5, 77.5], ["M9", 541.5, 82.5], ["M9", 541.5, 87.5],
  ["M9", 541.5, 122.5], ["M9", 541.5, 127.5], ["M9", 541.5, 132.5], ["M9", 541.5, 137.5],
  ["M9", 584.7, 22.5], ["M9", 584.7, 27.5], ["M9", 584.7, 32.5], ["M9", 584.7, 37.5],
  ["M9", 584.7, 72.5], ["M9", 584.7, 77.5], ["M9", 584.7, 82.5], ["M9", 584.7, 87.5],
  ["M9", 584.7, 122.5], ["M9", 584.7, 127.5], ["M9", 584.7, 132.5], ["M9", 584.7, 137.5],
  ["M9", 627.9, 22.5], ["M9", 627.9, 27.5], ["M9", 627.9, 32.5], ["M9", 627.9, 37.5],
  ["M9", 627.9, 72.5], ["M9", 627.9, 77.5], ["M9", 627.9, 82.5], ["M9", 627.9, 87.5],
  ["M9", 627.9, 122.5], ["M9", 627.9, 127.5], ["M9", 627.9, 132.5], ["M9", 627.9, 137.5],
  ["M9", 671.1, 22.5], ["M9", 671.1, 27.5], ["M9", 671.1, 32.5], ["M9", 671.1, 37.5],
  ["M9", 671.1, 72.5], ["M9", 671.1, 77.5], ["M9", 671.1, 82.5], ["M9", 671.1, 87.5],
  ["M9", 671.1, 122.5], ["M9", 671.1, 127.5], ["M9", 671.1, 132.5], ["M9", 671.1, 137.5],
  ["M9", 714.3, 22.5], ["M9", 714.3, 27.5], ["M9", 714.3, 32.5], ["M9", 714.3, 37.5],
  ["M9", 714.3, 72.5], ["M9", 714.3, 77.5], ["M9", 714.3, 82.5], ["M9", 714.3, 87.5],
  ["M9", 714.3, 122.5], ["M9", 714.3, 127.5], ["M9", 714.3, 132.5], ["M9", 714.3, 137.5],
  ["M9", 757.5, 22.5], ["M9", 757.5, 27.5], ["M9", 757.5, 32.5], ["M9", 757.5, 37.5],
  ["M9", 757.5, 72.5], ["M9", 757.5, 77.5], ["M9", 757.5, 82.5], ["M9", 757.5, 87.5],
  ["M9", 757.5, 122.5], ["M9", 757.5, 127.5], ["M9", 757.5, 132.5], ["M9", 757.5, 137.5],
  ["M9", 800.7, 22.5], ["M9", 800.7, 27.5], ["M9", 800.7, 32.5], ["M9", 800.7, 37.5],
  ["M9", 800.7, 72.5], ["M9", 800.7, 77.5], ["M9", 800.7, 82.5], ["M9", 800.7, 87.5],
  ["M9", 800.7, 122.5], ["M9", 800.7, 127.5], ["M9", 800.7, 132.5], ["M9", 800.7, 137.5],
  ["M9", 843.9, 22.5], ["M9", 843.9, 27.5], ["M9", 843.9, 32.5], ["M9", 843.9, 37.5],
  ["M9", 843.9, 72.5], ["M9", 843.9, 77.5], ["M9", 843.9, 82.5], ["M9", 843.9, 87.5],
  ["M9", 843.9, 122.5], ["M9", 843.9, 127.5], ["M9", 843.9, 132.5], ["M9", 843.9, 137.5],
  ["M9", 887.1, 22.5], ["M9", 887.1, 27.5], ["M9", 887.1, 32.5], ["M9", 887.1, 37.5],
  ["M9", 887.1, 72.5], ["M9", 887.1, 77.5], ["M9", 887.1, 82.5], ["M9", 887.1, 87.5],
  ["M9", 887.1, 122.5], ["M9", 887.1, 127.5], ["M9", 887.1, 132.5], ["M9", 887.1, 137.5],
  ["M9", 930.3, 22.5], ["M9", 930.3, 27.5], ["M9", 930.3, 32.5], ["M9", 930.3, 37.5],
  ["M9", 930.3, 72.5], ["M9", 930.3, 77.5], ["M9", 930.3, 82.5], ["M9", 930.3, 87.5],
  ["M9", 930.3, 122.5], ["M9", 930.3, 127.5], ["M9", 930.3, 132.5], ["M9", 930.3, 137.5],
  ["M9", 973.5, 22.5], ["M9", 973.5, 27.5], ["M9", 973.5, 32.5], ["M9", 973.5, 37.5],
  ["M9", 973.5, 72.5], ["M9", 973.5, 77.5], ["M9", 973.5, 82.5], ["M9", 973.5, 87.5],
  ["M9", 973.5, 122.5], ["M9", 973.5, 127.5], ["M9", 973.5, 132.5], ["M9", 973.5, 137.5],
]
