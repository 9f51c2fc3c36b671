include = "signoff/bfi.limits.toml"
design = "design.json"

# flat at about 80,000 instances: drc, lvs and the proofs take long
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/bfi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bfi/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bfi/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# budgets of ports in the mode where they carry nothing: each keeps the budget
# of its own mode, and the scan ports in func get the same 2 ns as the flow's
# test controls
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "elem_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# resets are asynchronous at the ports and enter each domain through bfi_reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, sampled as data by three-flop synchronizers in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

# scan chains are stitched after placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "eight scan chains are stitched by location after global placement, and the RTL ties scan_out low"

# AXI4-Lite words are aligned, and the only responses are OKAY and SLVERR
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are word aligned, so bits 1:0 are ignored (interface, AXI4-Lite registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) and SLVERR (2), so bit 0 of each is always 0"
