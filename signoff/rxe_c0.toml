# ------------------------------------------------------------------
# rxe_c0.toml    sign-off configuration of the C0 stepping
# ------------------------------------------------------------------

include = "signoff/rxe.limits.toml"
design  = "c0/c0_design.json"
patience = 3

[files]
synth = "build/rxe/c0/1_synth.v"
def   = "build/rxe/c0/eco/6_final.def"
gds   = "build/rxe/c0/eco/6_final.gds"

# ------------------------------------------------------------------
# Against A0
# ------------------------------------------------------------------

# C0 is laid out again on A0's floorplan, so its pins, pin order and
# outline are A0's; memories and bump pads are held by the project's
# floorplan check against the same DEF
[frozen]
start  = "build/rxe/6_final.def"
keep   = ["pins", "pin_order", "outline"]

# ------------------------------------------------------------------
# C0 clocks, as B0's
# ------------------------------------------------------------------

# Hold uncertainty of B0 in both modes, over the 5 ps of A0
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.010, 0.022]     # hold, setup

[[timing.clock]]
name           = "ctl_clk"
uncertainty_ns = [0.010, 0.022]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxe_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxe_b0.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "rxe_sp_256x64"
lef   = "mem/rxe_sp_256x64.lef"
gds   = "build/mem/rxe_sp_256x64.gds"
lib   = { typical = "mem/rxe_sp_256x64.lib" }
model = ["mem/rxe_sp_256x64.v"]

[[macro]]
name  = "rxe_sp_32x46"
lef   = "mem/rxe_sp_32x46.lef"
gds   = "build/mem/rxe_sp_32x46.gds"
lib   = { typical = "mem/rxe_sp_32x46.lib" }
model = ["mem/rxe_sp_32x46.v"]

[[macro]]
name  = "rxe_tp_128x64"
lef   = "mem/rxe_tp_128x64.lef"
gds   = "build/mem/rxe_tp_128x64.gds"
lib   = { typical = "mem/rxe_tp_128x64.lib" }
model = ["mem/rxe_tp_128x64.v"]

# The kit's model ORs each write into the word, so an own model replaces it
[[macro]]
name  = "fakeram7_256x32"
model = ["mem/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Benches beside the twelve runs of the design description
# ------------------------------------------------------------------

# One-bank bursts with refills running, on one queue and on forty, the
# held flush beat ahead of two header beats and ahead of one-beat frames,
# a dropped packet behind stalled write ports, accesses withdrawn by a
# control reset, 256-byte split frames at one beat a cycle, and a last
# beat after a pause with every place in flight taken
[[extra_bench]]
top       = "rxe_tb"
files     = ["build/rxe/c0/src/tb/rxe_ref_pkg.sv", "build/rxe/c0/src/tb/rxe_frame_pkg.sv",
             "build/rxe/c0/src/tb/rxe_traffic_pkg.sv", "build/rxe/c0/src/tb/rxe_tb.sv"]
plusargs  = ["+test=bank_one +seed=1", "+test=bank_forty +seed=1", "+test=held_flush +seed=1",
             "+test=held_flush_one +seed=1", "+test=drop_stall +seed=1", "+test=ctl_withdraw +seed=1",
             "+test=split_rate +seed=1", "+test=pause_last +seed=1"]
timescale = "1ns/1ps"

# Commit alone at one packet a cycle into one bank, the only run in which
# the write-buffer term of the bubble need acts at two lanes. This bench
# and the refill benches below instantiate one unit, so they count for
# coverage only: the mutant runs switch mutants in the flattened tile,
# which a unit bench never instantiates. make commit_flight_bad and
# make refill_wait_bad plant their faults in the unit instead.
[[extra_bench]]
top       = "rxe_commit_guard_tb"
files     = ["tests/rxe_commit_guard_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# The refill unit alone, its wait held back until it asks, at the wait
# limits of two lanes and of three and four lanes
[[extra_bench]]
top       = "rxe_refill_wait_tb"
files     = ["tests/rxe_refill_wait_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "rxe_refill_wait2_tb"
files     = ["tests/rxe_refill_wait_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk flops to ctl_clk flops"

# ------------------------------------------------------------------
# Ports by design constant or unread
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "completion bits 63:49 are reserved and read zero (Zavijava-RXE Interface Specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words and AXI4-Lite byte address bits 1:0 are ignored (Zavijava-RXE Interface Specification, section 7)"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "both resets may be asserted asynchronously and are synchronised in their own domain"

# ------------------------------------------------------------------
# Power grid feed
# ------------------------------------------------------------------

[power]
# Generated by scripts/bump_sources.py from the routed DEF: nine feed
# points on each bump pad, in a 3 x 3 array 2.0 um inside its edges
sources.VDD = [
  ["Pad", 2.709, 8.440], ["Pad", 8.709, 8.440], ["Pad", 14.709, 8.440],
  ["Pad", 2.709, 14.440], ["Pad", 8.709, 14.440], ["Pad", 14.709, 14.440],
  ["Pad", 2.709, 20.440], ["Pad", 8.709, 20.440], ["Pad", 14.709, 20.440],
  ["Pad", 42.709, 8.440], ["Pad", 48.709, 8.440], ["Pad", 54.709, 8.440],
  ["Pad", 42.709, 14.440], ["Pad", 48.709, 14.440], ["Pad", 54.709, 14.440],
  ["Pad", 42.709, 20.440], ["Pad", 48.709, 20.440], ["Pad", 54.709, 20.440],
  ["Pad", 82.709, 8.440], ["Pad", 88.709, 8.440], ["Pad", 94.709, 8.440],
  ["Pad", 82.709, 14.440], ["Pad", 88.709, 14.440], ["Pad", 94.709, 14.440],
  ["Pad", 82.709, 20.440], ["Pad", 88.709, 20.440], ["Pad", 94.709, 20.440],
  ["Pad", 122.709, 8.440], ["Pad", 128.709, 8.440], ["Pad", 134.709, 8.440],
  ["Pad", 122.709, 14.440], ["Pad", 128.709, 14.440], ["Pad", 134.709, 14.440],
  ["Pad", 122.709, 20.440], ["Pad", 128.709, 20.440], ["Pad", 134.709, 20.440],
  ["Pad", 162.709, 8.440], ["Pad", 168.709, 8.440], ["Pad", 174.709, 8.440],
  ["Pad", 162.709, 14.440], ["Pad", 168.709, 14.440], ["Pad", 174.709, 14.440],
  ["Pad", 162.709, 20.440], ["Pad", 168.709, 20.440], ["Pad", 174.709, 20.440],
  ["Pad", 202.709, 8.440], ["Pad", 208.709, 8.440], ["Pad", 214.709, 8.440],
  ["Pad", 202.709, 14.440], ["Pad", 208.709, 14.440], ["Pad", 214.709, 14.440],
  ["Pad", 202.709, 20.440], ["Pad", 208.709, 20.440], ["Pad", 214.709, 20.440],
  ["Pad", 242.709, 8.440], ["Pad", 248.709, 8.440], ["Pad", 254.709, 8.440],
  ["Pad", 242.709, 14.440], ["Pad", 248.709, 14.440], ["Pad", 254.709, 14.440],
  ["Pad", 242.709, 20.440], ["Pad", 248.709, 20.440], ["Pad", 254.709, 20.440],
  ["Pad", 2.709, 48.440], ["Pad", 8.709, 48.440], ["Pad", 14.709, 48.440],
  ["Pad", 2.709, 54.440], ["Pad", 8.709, 54.440], ["Pad", 14.709, 54.440],
  ["Pad", 2.709, 60.440], ["Pad", 8.709, 60.440], ["Pad", 14.709, 60.440],
  ["Pad", 42.709, 48.440], ["Pad", 48.709, 48.440], ["Pad", 54.709, 48.440],
  ["Pad", 42.709, 54.440], ["Pad", 48.709, 54.440], ["Pad", 54.709, 54.440],
  ["Pad", 42.709, 60.440], ["Pad", 48.709, 60.440], ["Pad", 54.709, 60.440],
  ["Pad", 82.709, 48.440], ["Pad", 88.709, 48.440], ["Pad", 94.709, 48.440],
  ["Pad", 82.709, 54.440], ["Pad", 88.709, 54.440], ["Pad", 94.709, 54.440],
  ["Pad", 82.709, 60.440], ["Pad", 88.709, 60.440], ["Pad", 94.709, 60.440],
  ["Pad", 122.709, 48.440], ["Pad", 128.709, 48.440], ["Pad", 134.709, 48.440],
  ["Pad", 122.709, 54.440], ["Pad", 128.709, 54.440], ["Pad", 134.709, 54.440],
  ["Pad", 122.709, 60.440], ["Pad", 128.709, 60.440], ["Pad", 134.709, 60.440],
  ["Pad", 162.709, 48.440], ["Pad", 168.709, 48.440], ["Pad", 174.709, 48.440],
  ["Pad", 162.709, 54.440], ["Pad", 168.709, 54.440], ["Pad", 174.709, 54.440],
  ["Pad", 162.709, 60.440], ["Pad", 168.709, 60.440], ["Pad", 174.709, 60.440],
  ["Pad", 202.709, 48.440], ["Pad", 208.709, 48.440], ["Pad", 214.709, 48.440],
  ["Pad", 202.709, 54.440], ["Pad", 208.709, 54.440], ["Pad", 214.709, 54.440],
  ["Pad", 202.709, 60.440], ["Pad", 208.709, 60.440], ["Pad", 214.709, 60.440],
  ["Pad", 242.709, 48.440], ["Pad", 248.709, 48.440], ["Pad", 254.709, 48.440],
  ["Pad", 242.709, 54.440], ["Pad", 248.709, 54.440], ["Pad", 254.709, 54.440],
  ["Pad", 242.709, 60.440], ["Pad", 248.709, 60.440], ["Pad", 254.709, 60.440],
  ["Pad", 2.709, 88.440], ["Pad", 8.709, 88.440], ["Pad", 14.709, 88.440],
  ["Pad", 2.709, 94.440], ["Pad", 8.709, 94.440], ["Pad", 14.709, 94.440],
  ["Pad", 2.709, 100.440], ["Pad", 8.709, 100.440], ["Pad", 14.709, 100.440],
  ["Pad", 42.709, 88.440], ["Pad", 48.709, 88.440], ["Pad", 54.709, 88.440],
  ["Pad", 42.709, 94.440], ["Pad", 48.709, 94.440], ["Pad", 54.709, 94.440],
  ["Pad", 42.709, 100.440], ["Pad", 48.709, 100.440], ["Pad", 54.709, 100.440],
  ["Pad", 82.709, 88.440], ["Pad", 88.709, 88.440], ["Pad", 94.709, 88.440],
  ["Pad", 82.709, 94.440], ["Pad", 88.709, 94.440], ["Pad", 94.709, 94.440],
  ["Pad", 82.709, 100.440], ["Pad", 88.709, 100.440], ["Pad", 94.709, 100.440],
  ["Pad", 122.709, 88.440], ["Pad", 128.709, 88.440], ["Pad", 134.709, 88.440],
  ["Pad", 122.709, 94.440], ["Pad", 128.709, 94.440], ["Pad", 134.709, 94.440],
  ["Pad", 122.709, 100.440], ["Pad", 128.709, 100.440], ["Pad", 134.709, 100.440],
  ["Pad", 162.709, 88.440], ["Pad", 168.709, 88.440], ["Pad", 174.709, 88.440],
  ["Pad", 162.709, 94.440], ["Pad", 168.709, 94.440], ["Pad", 174.709, 94.440],
  ["Pad", 162.709, 100.440], ["Pad", 168.709, 100.440], ["Pad", 174.709, 100.440],
  ["Pad", 202.709, 88.440], ["Pad", 208.709, 88.440], ["Pad", 214.709, 88.440],
  ["Pad", 202.709, 94.440], ["Pad", 208.709, 94.440], ["Pad", 214.709, 94.440],
  ["Pad", 202.709, 100.440], ["Pad", 208.709, 100.440], ["Pad", 214.709, 100.440],
  ["Pad", 242.709, 88.440], ["Pad", 248.709, 88.440], ["Pad", 254.709, 88.440],
  ["Pad", 242.709, 94.440], ["Pad", 248.709, 94.440], ["Pad", 254.709, 94.440],
  ["Pad", 242.709, 100.440], ["Pad", 248.709, 100.440], ["Pad", 254.709, 100.440],
  ["Pad", 2.709, 128.440], ["Pad", 8.709, 128.440], ["Pad", 14.709, 128.440],
  ["Pad", 2.709, 134.440], ["Pad", 8.709, 134.440], ["Pad", 14.709, 134.440],
  ["Pad", 2.709, 140.440], ["Pad", 8.709, 140.440], ["Pad", 14.709, 140.440],
  ["Pad", 42.709, 128.440], ["Pad", 48.709, 128.440], ["Pad", 54.709, 128.440],
  ["Pad", 42.709, 134.440], ["Pad", 48.709, 134.440], ["Pad", 54.709, 134.440],
  ["Pad", 42.709, 140.440], ["Pad", 48.709, 140.440], ["Pad", 54.709, 140.440],
  ["Pad", 82.709, 128.440], ["Pad", 88.709, 128.440], ["Pad", 94.709, 128.440],
  ["Pad", 82.709, 134.440], ["Pad", 88.709, 134.440], ["Pad", 94.709, 134.440],
  ["Pad", 82.709, 140.440], ["Pad", 88.709, 140.440], ["Pad", 94.709, 140.440],
  ["Pad", 122.709, 128.440], ["Pad", 128.709, 128.440], ["Pad", 134.709, 128.440],
  ["Pad", 122.709, 134.440], ["Pad", 128.709, 134.440], ["Pad", 134.709, 134.440],
  ["Pad", 122.709, 140.440], ["Pad", 128.709, 140.440], ["Pad", 134.709, 140.440],
  ["Pad", 162.709, 128.440], ["Pad", 168.709, 128.440], ["Pad", 174.709, 128.440],
  ["Pad", 162.709, 134.440], ["Pad", 168.709, 134.440], ["Pad", 174.709, 134.440],
  ["Pad", 162.709, 140.440], ["Pad", 168.709, 140.440], ["Pad", 174.709, 140.440],
  ["Pad", 202.709, 128.440], ["Pad", 208.709, 128.440], ["Pad", 214.709, 128.440],
  ["Pad", 202.709, 134.440], ["Pad", 208.709, 134.440], ["Pad", 214.709, 134.440],
  ["Pad", 202.709, 140.440], ["Pad", 208.709, 140.440], ["Pad", 214.709, 140.440],
  ["Pad", 242.709, 128.440], ["Pad", 248.709, 128.440], ["Pad", 254.709, 128.440],
  ["Pad", 242.709, 134.440], ["Pad", 248.709, 134.440], ["Pad", 254.709, 134.440],
  ["Pad", 242.709, 140.440], ["Pad", 248.709, 140.440], ["Pad", 254.709, 140.440],
  ["Pad", 2.709, 168.440], ["Pad", 8.709, 168.440], ["Pad", 14.709, 168.440],
  ["Pad", 2.709, 174.440], ["Pad", 8.709, 174.440], ["Pad", 14.709, 174.440],
  ["Pad", 2.709, 180.440], ["Pad", 8.709, 180.440], ["Pad", 14.709, 180.440],
  ["Pad", 42.709, 168.440], ["Pad", 48.709, 168.440], ["Pad", 54.709, 168.440],
  ["Pad", 42.709, 174.440], ["Pad", 48.709, 174.440], ["Pad", 54.709, 174.440],
  ["Pad", 42.709, 180.440], ["Pad", 48.709, 180.440], ["Pad", 54.709, 180.440],
  ["Pad", 82.709, 168.440], ["Pad", 88.709, 168.440], ["Pad", 94.709, 168.440],
  ["Pad", 82.709, 174.440], ["Pad", 88.709, 174.440], ["Pad", 94.709, 174.440],
  ["Pad", 82.709, 180.440], ["Pad", 88.709, 180.440], ["Pad", 94.709, 180.440],
  ["Pad", 122.709, 168.440], ["Pad", 128.709, 168.440], ["Pad", 134.709, 168.440],
  ["Pad", 122.709, 174.440], ["Pad", 128.709, 174.440], ["Pad", 134.709, 174.440],
  ["Pad", 122.709, 180.440], ["Pad", 128.709, 180.440], ["Pad", 134.709, 180.440],
  ["Pad", 162.709, 168.440], ["Pad", 168.709, 168.440], ["Pad", 174.709, 168.440],
  ["Pad", 162.709, 174.440], ["Pad", 168.709, 174.440], ["Pad", 174.709, 174.440],
  ["Pad", 162.709, 180.440], ["Pad", 168.709, 180.440], ["Pad", 174.709, 180.440],
  ["Pad", 202.709, 168.440], ["Pad", 208.709, 168.440], ["Pad", 214.709, 168.440],
  ["Pad", 202.709, 174.440], ["Pad", 208.709, 174.440], ["Pad", 214.709, 174.440],
  ["Pad", 202.709, 180.440], ["Pad", 208.709, 180.440], ["Pad", 214.709, 180.440],
  ["Pad", 242.709, 168.440], ["Pad", 248.709, 168.440], ["Pad", 254.709, 168.440],
  ["Pad", 242.709, 174.440], ["Pad", 248.709, 174.440], ["Pad", 254.709, 174.440],
  ["Pad", 242.709, 180.440], ["Pad", 248.709, 180.440], ["Pad", 254.709, 180.440],
  ["Pad", 2.709, 208.440], ["Pad", 8.709, 208.440], ["Pad", 14.709, 208.440],
  ["Pad", 2.709, 214.440], ["Pad", 8.709, 214.440], ["Pad", 14.709, 214.440],
  ["Pad", 2.709, 220.440], ["Pad", 8.709, 220.440], ["Pad", 14.709, 220.440],
  ["Pad", 42.709, 208.440], ["Pad", 48.709, 208.440], ["Pad", 54.709, 208.440],
  ["Pad", 42.709, 214.440], ["Pad", 48.709, 214.440], ["Pad", 54.709, 214.440],
  ["Pad", 42.709, 220.440], ["Pad", 48.709, 220.440], ["Pad", 54.709, 220.440],
  ["Pad", 82.709, 208.440], ["Pad", 88.709, 208.440], ["Pad", 94.709, 208.440],
  ["Pad", 82.709, 214.440], ["Pad", 88.709, 214.440], ["Pad", 94.709, 214.440],
  ["Pad", 82.709, 220.440], ["Pad", 88.709, 220.440], ["Pad", 94.709, 220.440],
  ["Pad", 122.709, 208.440], ["Pad", 128.709, 208.440], ["Pad", 134.709, 208.440],
  ["Pad", 122.709, 214.440], ["Pad", 128.709, 214.440], ["Pad", 134.709, 214.440],
  ["Pad", 122.709, 220.440], ["Pad", 128.709, 220.440], ["Pad", 134.709, 220.440],
  ["Pad", 162.709, 208.440], ["Pad", 168.709, 208.440], ["Pad", 174.709, 208.440],
  ["Pad", 162.709, 214.440], ["Pad", 168.709, 214.440], ["Pad", 174.709, 214.440],
  ["Pad", 162.709, 220.440], ["Pad", 168.709, 220.440], ["Pad", 174.709, 220.440],
  ["Pad", 202.709, 208.440], ["Pad", 208.709, 208.440], ["Pad", 214.709, 208.440],
  ["Pad", 202.709, 214.440], ["Pad", 208.709, 214.440], ["Pad", 214.709, 214.440],
  ["Pad", 202.709, 220.440], ["Pad", 208.709, 220.440], ["Pad", 214.709, 220.440],
  ["Pad", 242.709, 208.440], ["Pad", 248.709, 208.440], ["Pad", 254.709, 208.440],
  ["Pad", 242.709, 214.440], ["Pad", 248.709, 214.440], ["Pad", 254.709, 214.440],
  ["Pad", 242.709, 220.440], ["Pad", 248.709, 220.440], ["Pad", 254.709, 220.440],
  ["Pad", 2.709, 248.440], ["Pad", 8.709, 248.440], ["Pad", 14.709, 248.440],
  ["Pad", 2.709, 254.440], ["Pad", 8.709, 254.440], ["Pad", 14.709, 254.440],
  ["Pad", 2.709, 260.440], ["Pad", 8.709, 260.440], ["Pad", 14.709, 260.440],
  ["Pad", 42.709, 248.440], ["Pad", 48.709, 248.440], ["Pad", 54.709, 248.440],
  ["Pad", 42.709, 254.440], ["Pad", 48.709, 254.440], ["Pad", 54.709, 254.440],
  ["Pad", 42.709, 260.440], ["Pad", 48.709, 260.440], ["Pad", 54.709, 260.440],
  ["Pad", 82.709, 248.440], ["Pad", 88.709, 248.440], ["Pad", 94.709, 248.440],
  ["Pad", 82.709, 254.440], ["Pad", 88.709, 254.440], ["Pad", 94.709, 254.440],
  ["Pad", 82.709, 260.440], ["Pad", 88.709, 260.440], ["Pad", 94.709, 260.440],
  ["Pad", 122.709, 248.440], ["Pad", 128.709, 248.440], ["Pad", 134.709, 248.440],
  ["Pad", 122.709, 254.440], ["Pad", 128.709, 254.440], ["Pad", 134.709, 254.440],
  ["Pad", 122.709, 260.440], ["Pad", 128.709, 260.440], ["Pad", 134.709, 260.440],
  ["Pad", 162.709, 248.440], ["Pad", 168.709, 248.440], ["Pad", 174.709, 248.440],
  ["Pad", 162.709, 254.440], ["Pad", 168.709, 254.440], ["Pad", 174.709, 254.440],
  ["Pad", 162.709, 260.440], ["Pad", 168.709, 260.440], ["Pad", 174.709, 260.440],
  ["Pad", 202.709, 248.440], ["Pad", 208.709, 248.440], ["Pad", 214.709, 248.440],
  ["Pad", 202.709, 254.440], ["Pad", 208.709, 254.440], ["Pad", 214.709, 254.440],
  ["Pad", 202.709, 260.440], ["Pad", 208.709, 260.440], ["Pad", 214.709, 260.440],
  ["Pad", 242.709, 248.440], ["Pad", 248.709, 248.440], ["Pad", 254.709, 248.440],
  ["Pad", 242.709, 254.440], ["Pad", 248.709, 254.440], ["Pad", 254.709, 254.440],
  ["Pad", 242.709, 260.440], ["Pad", 248.709, 260.440], ["Pad", 254.709, 260.440],
  ["Pad", 2.709, 288.440], ["Pad", 8.709, 288.440], ["Pad", 14.709, 288.440],
  ["Pad", 2.709, 294.440], ["Pad", 8.709, 294.440], ["Pad", 14.709, 294.440],
  ["Pad", 2.709, 300.440], ["Pad", 8.709, 300.440], ["Pad", 14.709, 300.440],
  ["Pad", 42.709, 288.440], ["Pad", 48.709, 288.440], ["Pad", 54.709, 288.440],
  ["Pad", 42.709, 294.440], ["Pad", 48.709, 294.440], ["Pad", 54.709, 294.440],
  ["Pad", 42.709, 300.440], ["Pad", 48.709, 300.440], ["Pad", 54.709, 300.440],
  ["Pad", 82.709, 288.440], ["Pad", 88.709, 288.440], ["Pad", 94.709, 288.440],
  ["Pad", 82.709, 294.440], ["Pad", 88.709, 294.440], ["Pad", 94.709, 294.440],
  ["Pad", 82.709, 300.440], ["Pad", 88.709, 300.440], ["Pad", 94.709, 300.440],
  ["Pad", 122.709, 288.440], ["Pad", 128.709, 288.440], ["Pad", 134.709, 288.440],
  ["Pad", 122.709, 294.440], ["Pad", 128.709, 294.440], ["Pad", 134.709, 294.440],
  ["Pad", 122.709, 300.440], ["Pad", 128.709, 300.440], ["Pad", 134.709, 300.440],
  ["Pad", 162.709, 288.440], ["Pad", 168.709, 288.440], ["Pad", 174.709, 288.440],
  ["Pad", 162.709, 294.440], ["Pad", 168.709, 294.440], ["Pad", 174.709, 294.440],
  ["Pad", 162.709, 300.440], ["Pad", 168.709, 300.440], ["Pad", 174.709, 300.440],
  ["Pad", 202.709, 288.440], ["Pad", 208.709, 288.440], ["Pad", 214.709, 288.440],
  ["Pad", 202.709, 294.440], ["Pad", 208.709, 294.440], ["Pad", 214.709, 294.440],
  ["Pad", 202.709, 300.440], ["Pad", 208.709, 300.440], ["Pad", 214.709, 300.440],
  ["Pad", 242.709, 288.440], ["Pad", 248.709, 288.440], ["Pad", 254.709, 288.440],
  ["Pad", 242.709, 294.440], ["Pad", 248.709, 294.440], ["Pad", 254.709, 294.440],
  ["Pad", 242.709, 300.440], ["Pad", 248.709, 300.440], ["Pad", 254.709, 300.440],
]
sources.VSS = [
  ["Pad", 22.709, 28.440], ["Pad", 28.709, 28.440], ["Pad", 34.709, 28.440],
  ["Pad", 22.709, 34.440], ["Pad", 28.709, 34.440], ["Pad", 34.709, 34.440],
  ["Pad", 22.709, 40.440], ["Pad", 28.709, 40.440], ["Pad", 34.709, 40.440],
  ["Pad", 62.709, 28.440], ["Pad", 68.709, 28.440], ["Pad", 74.709, 28.440],
  ["Pad", 62.709, 34.440], ["Pad", 68.709, 34.440], ["Pad", 74.709, 34.440],
  ["Pad", 62.709, 40.440], ["Pad", 68.709, 40.440], ["Pad", 74.709, 40.440],
  ["Pad", 102.709, 28.440], ["Pad", 108.709, 28.440], ["Pad", 114.709, 28.440],
  ["Pad", 102.709, 34.440], ["Pad", 108.709, 34.440], ["Pad", 114.709, 34.440],
  ["Pad", 102.709, 40.440], ["Pad", 108.709, 40.440], ["Pad", 114.709, 40.440],
  ["Pad", 142.709, 28.440], ["Pad", 148.709, 28.440], ["Pad", 154.709, 28.440],
  ["Pad", 142.709, 34.440], ["Pad", 148.709, 34.440], ["Pad", 154.709, 34.440],
  ["Pad", 142.709, 40.440], ["Pad", 148.709, 40.440], ["Pad", 154.709, 40.440],
  ["Pad", 182.709, 28.440], ["Pad", 188.709, 28.440], ["Pad", 194.709, 28.440],
  ["Pad", 182.709, 34.440], ["Pad", 188.709, 34.440], ["Pad", 194.709, 34.440],
  ["Pad", 182.709, 40.440], ["Pad", 188.709, 40.440], ["Pad", 194.709, 40.440],
  ["Pad", 222.709, 28.440], ["Pad", 228.709, 28.440], ["Pad", 234.709, 28.440],
  ["Pad", 222.709, 34.440], ["Pad", 228.709, 34.440], ["Pad", 234.709, 34.440],
  ["Pad", 222.709, 40.440], ["Pad", 228.709, 40.440], ["Pad", 234.709, 40.440],
  ["Pad", 22.709, 68.440], ["Pad", 28.709, 68.440], ["Pad", 34.709, 68.440],
  ["Pad", 22.709, 74.440], ["Pad", 28.709, 74.440], ["Pad", 34.709, 74.440],
  ["Pad", 22.709, 80.440], ["Pad", 28.709, 80.440], ["Pad", 34.709, 80.440],
  ["Pad", 62.709, 68.440], ["Pad", 68.709, 68.440], ["Pad", 74.709, 68.440],
  ["Pad", 62.709, 74.440], ["Pad", 68.709, 74.440], ["Pad", 74.709, 74.440],
  ["Pad", 62.709, 80.440], ["Pad", 68.709, 80.440], ["Pad", 74.709, 80.440],
  ["Pad", 102.709, 68.440], ["Pad", 108.709, 68.440], ["Pad", 114.709, 68.440],
  ["Pad", 102.709, 74.440], ["Pad", 108.709, 74.440], ["Pad", 114.709, 74.440],
  ["Pad", 102.709, 80.440], ["Pad", 108.709, 80.440], ["Pad", 114.709, 80.440],
  ["Pad", 142.709, 68.440], ["Pad", 148.709, 68.440], ["Pad", 154.709, 68.440],
  ["Pad", 142.709, 74.440], ["Pad", 148.709, 74.440], ["Pad", 154.709, 74.440],
  ["Pad", 142.709, 80.440], ["Pad", 148.709, 80.440], ["Pad", 154.709, 80.440],
  ["Pad", 182.709, 68.440], ["Pad", 188.709, 68.440], ["Pad", 194.709, 68.440],
  ["Pad", 182.709, 74.440], ["Pad", 188.709, 74.440], ["Pad", 194.709, 74.440],
  ["Pad", 182.709, 80.440], ["Pad", 188.709, 80.440], ["Pad", 194.709, 80.440],
  ["Pad", 222.709, 68.440], ["Pad", 228.709, 68.440], ["Pad", 234.709, 68.440],
  ["Pad", 222.709, 74.440], ["Pad", 228.709, 74.440], ["Pad", 234.709, 74.440],
  ["Pad", 222.709, 80.440], ["Pad", 228.709, 80.440], ["Pad", 234.709, 80.440],
  ["Pad", 22.709, 108.440], ["Pad", 28.709, 108.440], ["Pad", 34.709, 108.440],
  ["Pad", 22.709, 114.440], ["Pad", 28.709, 114.440], ["Pad", 34.709, 114.440],
  ["Pad", 22.709, 120.440], ["Pad", 28.709, 120.440], ["Pad", 34.709, 120.440],
  ["Pad", 62.709, 108.440], ["Pad", 68.709, 108.440], ["Pad", 74.709, 108.440],
  ["Pad", 62.709, 114.440], ["Pad", 68.709, 114.440], ["Pad", 74.709, 114.440],
  ["Pad", 62.709, 120.440], ["Pad", 68.709, 120.440], ["Pad", 74.709, 120.440],
  ["Pad", 102.709, 108.440], ["Pad", 108.709, 108.440], ["Pad", 114.709, 108.440],
  ["Pad", 102.709, 114.440], ["Pad", 108.709, 114.440], ["Pad", 114.709, 114.440],
  ["Pad", 102.709, 120.440], ["Pad", 108.709, 120.440], ["Pad", 114.709, 120.440],
  ["Pad", 142.709, 108.440], ["Pad", 148.709, 108.440], ["Pad", 154.709, 108.440],
  ["Pad", 142.709, 114.440], ["Pad", 148.709, 114.440], ["Pad", 154.709, 114.440],
  ["Pad", 142.709, 120.440], ["Pad", 148.709, 120.440], ["Pad", 154.709, 120.440],
  ["Pad", 182.709, 108.440], ["Pad", 188.709, 108.440], ["Pad", 194.709, 108.440],
  ["Pad", 182.709, 114.440], ["Pad", 188.709, 114.440], ["Pad", 194.709, 114.440],
  ["Pad", 182.709, 120.440], ["Pad", 188.709, 120.440], ["Pad", 194.709, 120.440],
  ["Pad", 222.709, 108.440], ["Pad", 228.709, 108.440], ["Pad", 234.709, 108.440],
  ["Pad", 222.709, 114.440], ["Pad", 228.709, 114.440], ["Pad", 234.709, 114.440],
  ["Pad", 222.709, 120.440], ["Pad", 228.709, 120.440], ["Pad", 234.709, 120.440],
  ["Pad", 22.709, 148.440], ["Pad", 28.709, 148.440], ["Pad", 34.709, 148.440],
  ["Pad", 22.709, 154.440], ["Pad", 28.709, 154.440], ["Pad", 34.709, 154.440],
  ["Pad", 22.709, 160.440], ["Pad", 28.709, 160.440], ["Pad", 34.709, 160.440],
  ["Pad", 62.709, 148.440], ["Pad", 68.709, 148.440], ["Pad", 74.709, 148.440],
  ["Pad", 62.709, 154.440], ["Pad", 68.709, 154.440], ["Pad", 74.709, 154.440],
  ["Pad", 62.709, 160.440], ["Pad", 68.709, 160.440], ["Pad", 74.709, 160.440],
  ["Pad", 102.709, 148.440], ["Pad", 108.709, 148.440], ["Pad", 114.709, 148.440],
  ["Pad", 102.709, 154.440], ["Pad", 108.709, 154.440], ["Pad", 114.709, 154.440],
  ["Pad", 102.709, 160.440], ["Pad", 108.709, 160.440], ["Pad", 114.709, 160.440],
  ["Pad", 142.709, 148.440], ["Pad", 148.709, 148.440], ["Pad", 154.709, 148.440],
  ["Pad", 142.709, 154.440], ["Pad", 148.709, 154.440], ["Pad", 154.709, 154.440],
  ["Pad", 142.709, 160.440], ["Pad", 148.709, 160.440], ["Pad", 154.709, 160.440],
  ["Pad", 182.709, 148.440], ["Pad", 188.709, 148.440], ["Pad", 194.709, 148.440],
  ["Pad", 182.709, 154.440], ["Pad", 188.709, 154.440], ["Pad", 194.709, 154.440],
  ["Pad", 182.709, 160.440], ["Pad", 188.709, 160.440], ["Pad", 194.709, 160.440],
  ["Pad", 222.709, 148.440], ["Pad", 228.709, 148.440], ["Pad", 234.709, 148.440],
  ["Pad", 222.709, 154.440], ["Pad", 228.709, 154.440], ["Pad", 234.709, 154.440],
  ["Pad", 222.709, 160.440], ["Pad", 228.709, 160.440], ["Pad", 234.709, 160.440],
  ["Pad", 22.709, 188.440], ["Pad", 28.709, 188.440], ["Pad", 34.709, 188.440],
  ["Pad", 22.709, 194.440], ["Pad", 28.709, 194.440], ["Pad", 34.709, 194.440],
  ["Pad", 22.709, 200.440], ["Pad", 28.709, 200.440], ["Pad", 34.709, 200.440],
  ["Pad", 62.709, 188.440], ["Pad", 68.709, 188.440], ["Pad", 74.709, 188.440],
  ["Pad", 62.709, 194.440], ["Pad", 68.709, 194.440], ["Pad", 74.709, 194.440],
  ["Pad", 62.709, 200.440], ["Pad", 68.709, 200.440], ["Pad", 74.709, 200.440],
  ["Pad", 102.709, 188.440], ["Pad", 108.709, 188.440], ["Pad", 114.709, 188.440],
  ["Pad", 102.709, 194.440], ["Pad", 108.709, 194.440], ["Pad", 114.709, 194.440],
  ["Pad", 102.709, 200.440], ["Pad", 108.709, 200.440], ["Pad", 114.709, 200.440],
  ["Pad", 142.709, 188.440], ["Pad", 148.709, 188.440], ["Pad", 154.709, 188.440],
  ["Pad", 142.709, 194.440], ["Pad", 148.709, 194.440], ["Pad", 154.709, 194.440],
  ["Pad", 142.709, 200.440], ["Pad", 148.709, 200.440], ["Pad", 154.709, 200.440],
  ["Pad", 182.709, 188.440], ["Pad", 188.709, 188.440], ["Pad", 194.709, 188.440],
  ["Pad", 182.709, 194.440], ["Pad", 188.709, 194.440], ["Pad", 194.709, 194.440],
  ["Pad", 182.709, 200.440], ["Pad", 188.709, 200.440], ["Pad", 194.709, 200.440],
  ["Pad", 222.709, 188.440], ["Pad", 228.709, 188.440], ["Pad", 234.709, 188.440],
  ["Pad", 222.709, 194.440], ["Pad", 228.709, 194.440], ["Pad", 234.709, 194.440],
  ["Pad", 222.709, 200.440], ["Pad", 228.709, 200.440], ["Pad", 234.709, 200.440],
  ["Pad", 22.709, 228.440], ["Pad", 28.709, 228.440], ["Pad", 34.709, 228.440],
  ["Pad", 22.709, 234.440], ["Pad", 28.709, 234.440], ["Pad", 34.709, 234.440],
  ["Pad", 22.709, 240.440], ["Pad", 28.709, 240.440], ["Pad", 34.709, 240.440],
  ["Pad", 62.709, 228.440], ["Pad", 68.709, 228.440], ["Pad", 74.709, 228.440],
  ["Pad", 62.709, 234.440], ["Pad", 68.709, 234.440], ["Pad", 74.709, 234.440],
  ["Pad", 62.709, 240.440], ["Pad", 68.709, 240.440], ["Pad", 74.709, 240.440],
  ["Pad", 102.709, 228.440], ["Pad", 108.709, 228.440], ["Pad", 114.709, 228.440],
  ["Pad", 102.709, 234.440], ["Pad", 108.709, 234.440], ["Pad", 114.709, 234.440],
  ["Pad", 102.709, 240.440], ["Pad", 108.709, 240.440], ["Pad", 114.709, 240.440],
  ["Pad", 142.709, 228.440], ["Pad", 148.709, 228.440], ["Pad", 154.709, 228.440],
  ["Pad", 142.709, 234.440], ["Pad", 148.709, 234.440], ["Pad", 154.709, 234.440],
  ["Pad", 142.709, 240.440], ["Pad", 148.709, 240.440], ["Pad", 154.709, 240.440],
  ["Pad", 182.709, 228.440], ["Pad", 188.709, 228.440], ["Pad", 194.709, 228.440],
  ["Pad", 182.709, 234.440], ["Pad", 188.709, 234.440], ["Pad", 194.709, 234.440],
  ["Pad", 182.709, 240.440], ["Pad", 188.709, 240.440], ["Pad", 194.709, 240.440],
  ["Pad", 222.709, 228.440], ["Pad", 228.709, 228.440], ["Pad", 234.709, 228.440],
  ["Pad", 222.709, 234.440], ["Pad", 228.709, 234.440], ["Pad", 234.709, 234.440],
  ["Pad", 222.709, 240.440], ["Pad", 228.709, 240.440], ["Pad", 234.709, 240.440],
  ["Pad", 22.709, 268.440], ["Pad", 28.709, 268.440], ["Pad", 34.709, 268.440],
  ["Pad", 22.709, 274.440], ["Pad", 28.709, 274.440], ["Pad", 34.709, 274.440],
  ["Pad", 22.709, 280.440], ["Pad", 28.709, 280.440], ["Pad", 34.709, 280.440],
  ["Pad", 62.709, 268.440], ["Pad", 68.709, 268.440], ["Pad", 74.709, 268.440],
  ["Pad", 62.709, 274.440], ["Pad", 68.709, 274.440], ["Pad", 74.709, 274.440],
  ["Pad", 62.709, 280.440], ["Pad", 68.709, 280.440], ["Pad", 74.709, 280.440],
  ["Pad", 102.709, 268.440], ["Pad", 108.709, 268.440], ["Pad", 114.709, 268.440],
  ["Pad", 102.709, 274.440], ["Pad", 108.709, 274.440], ["Pad", 114.709, 274.440],
  ["Pad", 102.709, 280.440], ["Pad", 108.709, 280.440], ["Pad", 114.709, 280.440],
  ["Pad", 142.709, 268.440], ["Pad", 148.709, 268.440], ["Pad", 154.709, 268.440],
  ["Pad", 142.709, 274.440], ["Pad", 148.709, 274.440], ["Pad", 154.709, 274.440],
  ["Pad", 142.709, 280.440], ["Pad", 148.709, 280.440], ["Pad", 154.709, 280.440],
  ["Pad", 182.709, 268.440], ["Pad", 188.709, 268.440], ["Pad", 194.709, 268.440],
  ["Pad", 182.709, 274.440], ["Pad", 188.709, 274.440], ["Pad", 194.709, 274.440],
  ["Pad", 182.709, 280.440], ["Pad", 188.709, 280.440], ["Pad", 194.709, 280.440],
  ["Pad", 222.709, 268.440], ["Pad", 228.709, 268.440], ["Pad", 234.709, 268.440],
  ["Pad", 222.709, 274.440], ["Pad", 228.709, 274.440], ["Pad", 234.709, 274.440],
  ["Pad", 222.709, 280.440], ["Pad", 228.709, 280.440], ["Pad", 234.709, 280.440],
]

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "rxe_commit"
text   = ["default: begin"]
reason = "cmd_phase holds one of its five named codes from reset on, so the default arm is never entered"

[[coverage.exclude]]
module = "rxe_csr"
text   = ["default: begin"]
reason = "core_state holds one of its five named codes from reset on, so the default arm is never entered"

[[coverage.exclude]]
module = "rxe_ingress"
text   = ["bubble_total > 5'd15"]
reason = "the requesting units count their bubbles on the way, so no more than 15 are ever owed and the clamp never acts"

[[coverage.exclude]]
module = "rxe_qsel"
text   = ["REQUEST_WAIT + REQUEST_PERIOD"]
reason = "at LANES = 2 the lanes read the indirection memories in at most two cycles of four, so a table write is made before its first bubble request is repeated"
