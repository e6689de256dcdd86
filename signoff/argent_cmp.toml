# Argent-CMP sign-off configuration
include = "signoff/argent_cmp.limits.toml"
design = "design.json"
# Time-outs at six times the tool's own (three before). In release-1.1's command run, with a second
# sign-off run on the machine, the rtl check's proof on the written RTL went on for 49 minutes, the check
# then re-read the RTL optimised and failed on three registers that synthesis had removed. The same proof
# took 2 minutes alone and 27 minutes beside the other checks at 12 jobs, without that second reading.
patience = 6

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes: functional, and scan with test_mode at 1 and scan_en free
[[mode]]
name = "func"
sdc = ["constraints/argent_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argent_cmp_shift.sdc"]

# Kit SRAMs and regfiles, with models whose ports match their LEF
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the functional flops for SDFHx1 at the floorplan and stitches the 16 chains by placement, so scan_out is rewired from the chains' last flops"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the stitcher puts in a chain wherever it changes clock domain"

# Fixed and unused port bits
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response bus is always 0"

[[allow]]
what = "unread_input"
names = ["map_data[48]", "map_data[49]", "map_data[50]", "map_data[51]", "map_data[52]", "map_data[53]", "map_data[54]", "map_data[55]",
         "map_data[56]", "map_data[57]", "map_data[58]", "map_data[59]", "map_data[60]", "map_data[61]", "map_data[62]", "map_data[63]",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "grant bits 63 to 48 are reserved and ignored, AXI address bits 1 and 0 are ignored, and no register has a writable bit above bit 20"

# Resets
# The raw rst_core_n also feeds the divider's stop synchronizer, a plain two-stage cmp_sync.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_run_sync.*"]
modes = ["func"]
reason = "the divider stops through rst_core_n, synchronized to clk_core on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_mac_n"]
modes = ["func"]
reason = "the reset pins assert asynchronously and are released through a cmp_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "rst_mac_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset directly against test_clk"

# FIFO pointers and counts in Gray code
# Synthesis keeps the top bit of a Gray count under the binary count's name where the two are equal, so each pattern takes both registers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wr_*", "u_ingress.lost_*", "u_map_fifo.wr_*", "u_uplink_fifo.frames_*"]
stages = 3
reason = "Gray write pointers, the ingress loss count and the uplink frame count, each through a three-stage cmp_sync so that a pointer cleared by a reset is never seen before the flush request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.rd_*", "u_map_fifo.rd_*", "u_uplink_fifo.rd_*"]
reason = "Gray read pointers, each through a two-stage cmp_sync"

# FIFO flush handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*.u_write_flush.req_out*", "*.u_write_flush.ack_out*", "*.u_read_flush.req_out*", "*.u_read_flush.ack_out*"]
reason = "flush request and acknowledge levels of the three FIFOs, each through a two-stage cmp_sync"

# FIFO storage in flops
[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_tag_row*.tag*", "u_map_fifo.entry*", "u_uplink_fifo.last_flag*"]
reason = "ingress tag rows, MAP entries and uplink last flags, read only after the write pointer or frame count that covers them has crossed"

# IR drop at the chip's feed points
# The chip's M9 mesh crosses every M8 strap every 40 um per rail, VDD and VSS 20 um apart.
# The points are printed by scripts/power_sources.tcl from the placed database.
[power]
mode = "func"
sources.VDD = [
  ["M8", 10.0, 9.76], ["M8", 50.0, 9.76], ["M8", 90.0, 9.76], ["M8", 130.0, 9.76], ["M8", 170.0, 9.76], ["M8", 210.0, 9.76],
  ["M8", 10.0, 16.96], ["M8", 50.0, 16.96], ["M8", 90.0, 16.96], ["M8", 130.0, 16.96], ["M8", 170.0, 16.96], ["M8", 210.0, 16.96],
  ["M8", 10.0, 24.16], ["M8", 50.0, 24.16], ["M8", 90.0, 24.16], ["M8", 130.0, 24.16], ["M8", 170.0, 24.16], ["M8", 210.0, 24.16],
  ["M8", 10.0, 31.36], ["M8", 50.0, 31.36], ["M8", 90.0, 31.36], ["M8", 130.0, 31.36], ["M8", 170.0, 31.36], ["M8", 210.0, 31.36],
  ["M8", 10.0, 38.56], ["M8", 50.0, 38.56], ["M8", 90.0, 38.56], ["M8", 130.0, 38.56], ["M8", 170.0, 38.56], ["M8", 210.0, 38.56],
  ["M8", 10.0, 45.76], ["M8", 50.0, 45.76], ["M8", 90.0, 45.76], ["M8", 130.0, 45.76], ["M8", 170.0, 45.76], ["M8", 210.0, 45.76],
  ["M8", 10.0, 52.96], ["M8", 50.0, 52.96], ["M8", 90.0, 52.96], ["M8", 130.0, 52.96], ["M8", 170.0, 52.96], ["M8", 210.0, 52.96],
  ["M8", 10.0, 60.16], ["M8", 50.0, 60.16], ["M8", 90.0, 60.16], ["M8", 130.0, 60.16], ["M8", 170.0, 60.16], ["M8", 210.0, 60.16],
  ["M8", 10.0, 67.36], ["M8", 50.0, 67.36], ["M8", 90.0, 67.36], ["M8", 130.0, 67.36], ["M8", 170.0, 67.36], ["M8", 210.0, 67.36],
  ["M8", 10.0, 74.56], ["M8", 50.0, 74.56], ["M8", 90.0, 74.56], ["M8", 130.0, 74.56], ["M8", 170.0, 74.56], ["M8", 210.0, 74.56],
  ["M8", 10.0, 81.76], ["M8", 50.0, 81.76], ["M8", 90.0, 81.76], ["M8", 130.0, 81.76], ["M8", 170.0, 81.76], ["M8", 210.0, 81.76],
  ["M8", 10.0, 88.96], ["M8", 50.0, 88.96], ["M8", 90.0, 88.96], ["M8", 130.0, 88.96], ["M8", 170.0, 88.96], ["M8", 210.0, 88.96],
  ["M8", 10.0, 96.16], ["M8", 50.0, 96.16], ["M8", 90.0, 96.16], ["M8", 130.0, 96.16], ["M8", 170.0, 96.16], ["M8", 210.0, 96.16],
  ["M8", 10.0, 103.36], ["M8", 50.0, 103.36], ["M8", 90.0, 103.36], ["M8", 130.0, 103.36], ["M8", 170.0, 103.36], ["M8", 210.0, 103.36],
  ["M8", 10.0, 110.56], ["M8", 50.0, 110.56], ["M8", 90.0, 110.56], ["M8", 130.0, 110.56], ["M8", 170.0, 110.56], ["M8", 210.0, 110.56],
  ["M8", 10.0, 117.76], ["M8", 50.0, 117.76], ["M8", 90.0, 117.76], ["M8", 130.0, 117.76], ["M8", 170.0, 117.76], ["M8", 210.0, 117.76],
  ["M8", 10.0, 124.96], ["M8", 50.0, 124.96], ["M8", 90.0, 124.96], ["M8", 130.0, 124.96], ["M8", 170.0, 124.96], ["M8", 210.0, 124.96],
  ["M8", 10.0, 132.16], ["M8", 50.0, 132.16], ["M8", 90.0, 132.16], ["M8", 130.0, 132.16], ["M8", 170.0, 132.16], ["M8", 210.0, 132.16],
  ["M8", 10.0, 139.36], ["M8", 50.0, 139.36], ["M8", 90.0, 139.36], ["M8", 130.0, 139.36], ["M8", 170.0, 139.36], ["M8", 210.0, 139.36],
  ["M8", 10.0, 146.56], ["M8", 50.0, 146.56], ["M8", 90.0, 146.56], ["M8", 130.0, 146.56], ["M8", 170.0, 146.56], ["M8", 210.0, 146.56],
  ["M8", 10.0, 153.76], ["M8", 50.0, 153.76], ["M8", 90.0, 153.76], ["M8", 130.0, 153.76], ["M8", 170.0, 153.76], ["M8", 210.0, 153.76],
  ["M8", 10.0, 160.96], ["M8", 50.0, 160.96], ["M8", 90.0, 160.96], ["M8", 130.0, 160.96], ["M8", 170.0, 160.96], ["M8", 210.0, 160.96]
]
sources.VSS = [
  ["M8", 30.0, 6.16], ["M8", 70.0, 6.16], ["M8", 110.0, 6.16], ["M8", 150.0, 6.16], ["M8", 190.0, 6.16], ["M8", 230.0, 6.16],
  ["M8", 30.0, 13.36], ["M8", 70.0, 13.36], ["M8", 110.0, 13.36], ["M8", 150.0, 13.36], ["M8", 190.0, 13.36], ["M8", 230.0, 13.36],
  ["M8", 30.0, 20.56], ["M8", 70.0, 20.56], ["M8", 110.0, 20.56], ["M8", 150.0, 20.56], ["M8", 190.0, 20.56], ["M8", 230.0, 20.56],
  ["M8", 30.0, 27.76], ["M8", 70.0, 27.76], ["M8", 110.0, 27.76], ["M8", 150.0, 27.76], ["M8", 190.0, 27.76], ["M8", 230.0, 27.76],
  ["M8", 30.0, 34.96], ["M8", 70.0, 34.96], ["M8", 110.0, 34.96], ["M8", 150.0, 34.96], ["M8", 190.0, 34.96], ["M8", 230.0, 34.96],
  ["M8", 30.0, 42.16], ["M8", 70.0, 42.16], ["M8", 110.0, 42.16], ["M8", 150.0, 42.16], ["M8", 190.0, 42.16], ["M8", 230.0, 42.16],
  ["M8", 30.0, 49.36], ["M8", 70.0, 49.36], ["M8", 110.0, 49.36], ["M8", 150.0, 49.36], ["M8", 190.0, 49.36], ["M8", 230.0, 49.36],
  ["M8", 30.0, 56.56], ["M8", 70.0, 56.56], ["M8", 110.0, 56.56], ["M8", 150.0, 56.56], ["M8", 190.0, 56.56], ["M8", 230.0, 56.56],
  ["M8", 30.0, 63.76], ["M8", 70.0, 63.76], ["M8", 110.0, 63.76], ["M8", 150.0, 63.76], ["M8", 190.0, 63.76], ["M8", 230.0, 63.76],
  ["M8", 30.0, 70.96], ["M8", 70.0, 70.96], ["M8", 110.0, 70.96], ["M8", 150.0, 70.96], ["M8", 190.0, 70.96], ["M8", 230.0, 70.96],
  ["M8", 30.0, 78.16], ["M8", 70.0, 78.16], ["M8", 110.0, 78.16], ["M8", 150.0, 78.16], ["M8", 190.0, 78.16], ["M8", 230.0, 78.16],
  ["M8", 30.0, 85.36], ["M8", 70.0, 85.36], ["M8", 110.0, 85.36], ["M8", 150.0, 85.36], ["M8", 190.0, 85.36], ["M8", 230.0, 85.36],
  ["M8", 30.0, 92.56], ["M8", 70.0, 92.56], ["M8", 110.0, 92.56], ["M8", 150.0, 92.56], ["M8", 190.0, 92.56], ["M8", 230.0, 92.56],
  ["M8", 30.0, 99.76], ["M8", 70.0, 99.76], ["M8", 110.0, 99.76], ["M8", 150.0, 99.76], ["M8", 190.0, 99.76], ["M8", 230.0, 99.76],
  ["M8", 30.0, 106.96], ["M8", 70.0, 106.96], ["M8", 110.0, 106.96], ["M8", 150.0, 106.96], ["M8", 190.0, 106.96], ["M8", 230.0, 106.96],
  ["M8", 30.0, 114.16], ["M8", 70.0, 114.16], ["M8", 110.0, 114.16], ["M8", 150.0, 114.16], ["M8", 190.0, 114.16], ["M8", 230.0, 114.16],
  ["M8", 30.0, 121.36], ["M8", 70.0, 121.36], ["M8", 110.0, 121.36], ["M8", 150.0, 121.36], ["M8", 190.0, 121.36], ["M8", 230.0, 121.36],
  ["M8", 30.0, 128.56], ["M8", 70.0, 128.56], ["M8", 110.0, 128.56], ["M8", 150.0, 128.56], ["M8", 190.0, 128.56], ["M8", 230.0, 128.56],
  ["M8", 30.0, 135.76], ["M8", 70.0, 135.76], ["M8", 110.0, 135.76], ["M8", 150.0, 135.76], ["M8", 190.0, 135.76], ["M8", 230.0, 135.76],
  ["M8", 30.0, 142.96], ["M8", 70.0, 142.96], ["M8", 110.0, 142.96], ["M8", 150.0, 142.96], ["M8", 190.0, 142.96], ["M8", 230.0, 142.96],
  ["M8", 30.0, 150.16], ["M8", 70.0, 150.16], ["M8", 110.0, 150.16], ["M8", 150.0, 150.16], ["M8", 190.0, 150.16], ["M8", 230.0, 150.16],
  ["M8", 30.0, 157.36], ["M8", 70.0, 157.36], ["M8", 110.0, 157.36], ["M8", 150.0, 157.36], ["M8", 190.0, 157.36], ["M8", 230.0, 157.36],
  ["M8", 30.0, 164.56], ["M8", 70.0, 164.56], ["M8", 110.0, 164.56], ["M8", 150.0, 164.56], ["M8", 190.0, 164.56], ["M8", 230.0, 164.56]
]

# Deliberate bugs in the SLVERR logic, the revision and the AXI error flag, each planted in the copy's RTL
[[fault]]
name = "rresp_without_valid"
build = "sed -i 's/read_error && s_axi_rvalid, 1/read_error, 1/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "rresp_with_valid_flop"
build = "sed -i 's/ s_axi_rvalid, 1/ rvalid, 1/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "bresp_with_valid_flop"
build = "sed -i 's/ s_axi_bvalid, 1/ bvalid, 1/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "counter_hole_okay"
build = "sed -i \"s/word >= 10'h088 /word >= 10'h087 /\" rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "empty_strobe_slverr"
build = "sed -i 's/!writable(write_word);/!writable(write_word) || write_strobe == 0;/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "read_error_late"
build = "sed -i 's/end else if (read_due) begin/end else if (rvalid) begin/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "revision_left_at_2_0"
build = "sed -i \"s/16'h0201/16'h0200/\" rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "axi_error_never_cleared"
build = "sed -i 's/axi_error_set || (axi_error && !axi_error_clear)/axi_error_set || axi_error/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "axi_error_clear_over_set"
build = "sed -i 's/axi_error_set || (axi_error && !axi_error_clear)/(axi_error_set || axi_error) \\&\\& !axi_error_clear/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "axi_error_without_ready"
build = "sed -i 's/(b_take && s_axi_bresp\\[1\\])/(s_axi_bvalid \\&\\& s_axi_bresp[1])/' rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "axi_error_in_read_data"
build = "sed -i \"s/s_axi_rdata <= read_value;/s_axi_rdata <= read_value | {27'd0, axi_error, 4'd0};/\" rtl/cmp_csr.sv"
fails = "bench"

[[fault]]
name = "axi_error_in_held_read_data"
build = "sed -i -z 's/      s_axi_rdata <= read_value;\\n    end/      s_axi_rdata <= read_value;\\n    end else begin\\n      s_axi_rdata[4] <= s_axi_rdata[4] || axi_error;\\n    end/' rtl/cmp_csr.sv"
fails = "bench"
