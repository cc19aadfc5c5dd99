# What holds for every layout of the block, at either grade and on either footprint

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "only 32-bit aligned accesses are decoded, so address bits 1:0 are ignored"

# crossings between ing_clk and clk, all inside the ingress unit
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray", "u_ingress.write_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes per step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.fifo_word"]
to = ["u_ingress.beat_data", "u_ingress.beat_last", "u_ingress.beat_user"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ingress.core_up", "u_ingress.ing_hold"]
reason = "each side's flag that its pointer was cleared by a reset, passed through a two-stage synchronizer of the other side"

# reset ports, each released through a synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, caught by a reset synchronizer and sampled by a second one before the delay line that applies the core reset through a third; with s_axil_aresetn, released through the divider's synchronizer"

[[crossing]]
scheme = "reset"
from = ["ing_rst_n"]
modes = ["func"]
reason = "ingress reset port, released through the ingress domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func"]
reason = "AXI4-Lite reset port, released through the AXI4-Lite domain's synchronizer and, with rst_n, through the divider's"

[[crossing]]
scheme = "other"
from = ["rst_n", "ing_rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports act directly; the tester holds them released during shift"

# The edge on which the AXI4-Lite slave opens after rst_n alone, as the interface description gives it,
# with rst_n rising on either phase of axil_clk_out; the main testbench holds the opening of each port
# to a window of core cycles
[[extra_bench]]
top = "prach_axil_open_tb"
files = ["tests/prach_axil_open_tb.sv"]
plusargs = ["+test=axil_open"]

# the block has over 10,000 cells, so the kit's extra rules are left out, as at a release
[decks]
extra_rules = false
