include = "signoff/slice_conceal_spare.limits.toml"
design = "spare/design.json"
patience = 3

[files]
synth = "build/spare_synth/slice_conceal.v"
def = "build/spare/final/slice_conceal.def"
gds = "build/spare/final/slice_conceal.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { REVISION = "eco" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { REVISION = "eco" }

# FROZEN PINS AND OUTLINE
# The revision is placed and routed anew with its spare cells, so only the
# boundary is held to the BIST derivative's routed DEF.
[frozen]
start = "build/bist/final/slice_conceal.def"
reason = "The spare-cell revision replaces the memory BIST derivative in the chip, so it keeps that derivative's ports, pin shapes and places, pin order and outline. Its spare cells, marker tie cells, clock tree and routing are its own, and its macros stand where the BIST derivative has them."

# PORT BUDGETS
# Scan shift keeps the functional budgets, which the 40 ns period leaves loose.
[[timing.port]]
name = ["mf_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["fs_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["tok_*", "rel_*"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The tester's share of each clock on the chain pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["port.request_level", "port.acknowledge_level"]
reason = "The register port's request and acknowledge levels each cross through a sync_2ff, and neither changes again before the other side has answered."

[[crossing]]
scheme = "qualified"
from = ["port.held_write", "port.held_address", "port.held_write_data", "port.held_read_data"]
reason = "The held direction, address and write data are taken in the clk domain only when the synchronised request is high, and the read data in the clk_cfg domain only when the synchronised acknowledge is high. Each is stable from before its level is raised until the handshake ends."

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through its own reset_sync."

[[crossing]]
scheme = "reset"
from = ["core_reset.synchronized"]
modes = ["func"]
reason = "The register port's core_sync, on clk_cfg, is cleared by the core reset at once and releases it through its two stages, so that no acknowledge sampled before the reset is answered."

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n"]
modes = ["shift"]
reason = "In shift mode test_mode bypasses both reset_sync chains so that the tester drives every register's reset from the pin, and holds it released while the chains shift."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chain stitching and the scan outputs are added in the layout after the first global placement. The RTL has the scan ports with scan_out tied low and scan_in unread. Test mode is held low here, so the memory enable gates are checked by the project's own proofs with test_mode free and high."

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
    "fs_arsize", "fs_arburst", "fs_arcache", "fs_arprot", "fs_arlen[1]", "fs_arlen[2]", "fs_arlen[3]", "fs_arlen[4]",
    "fs_arlen[5]", "fs_arlen[6]", "fs_arlen[7]", "fs_araddr[0]", "fs_araddr[1]", "fs_araddr[2]", "fs_araddr[3]",
    "fs_awlen", "fs_awsize", "fs_awburst", "fs_awcache", "fs_awprot", "fs_awaddr[0]", "fs_awaddr[1]", "fs_awaddr[2]",
    "fs_awaddr[3]", "fs_wstrb", "fs_wlast",
]
reason = "AXI4 fields that the engine never varies: 16-byte INCR transfers that are normal, non-cacheable and bufferable, single-beat writes with every byte strobed, bursts of at most two beats, and addresses aligned to 16 bytes. They stay at the boundary as constant outputs, as the interface of slice_conceal specifies."

[[allow]]
what = "unread_input"
names = ["mf_data[31]"]
reason = "The concealed flag of a motion-field entry is ignored on input. The engine sets it only on the entries that it writes back."

# DESIGN RULES
# Every whole sign-off runs the kit's main and extra rule sets, as the release
# run of make signoff does. The extra rules run on one core for about two
# hours on this die, so working runs leave the drc check out by naming the
# other groups and checks with --only (make signoff-work).
[decks]
extra_rules = true

# TEST MODE BENCH
# The released bench leaves test_mode low. This one shifts and captures in
# test mode while the memories are busy, and the wrappers assert that no
# macro is enabled.
[[extra_bench]]
top = "memory_test_mode_tb"
files = ["tb/memory_test_mode_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +windows=8", "+seed=3 +windows=4"]

# HAND-OFF VIEWS
# The committed text views against those that make views-spare writes.
[[rebuilt]]
committed = "views/spare/*.lef"
built = "build/views_spare/*.lef"

[[rebuilt]]
committed = "views/spare/*.lib"
built = "build/views_spare/*.lib"

[[rebuilt]]
committed = "views/spare/slice_conceal_*.sdc"
built = "build/views_spare/slice_conceal_*.sdc"

# WORKLOAD POWER
# The spare cells draw leakage only, and the spare clock gates pass no edge
# while scan_en is low, so the workload's power stays within 0.3 mW of the
# BIST derivative's 21.315 mW (bist-route10, its sign-off with the release
# bars), rounded inwards.
[[goal]]
figure = "power_mw"
min = 21.02
max = 21.61

# OUTLINE
# Fixed at RTL freeze from the placed area at 52%, as a 4:1 strip.
[[goal]]
figure = "die_width_um"
min = 4324.7
max = 4324.9

[[goal]]
figure = "die_height_um"
min = 1092.3
max = 1092.5
