# ==========================================================================
# bonito.toml
# Sign-off configuration of the base revision
# ==========================================================================

include = "signoff/bonito.limits.toml"
name = "bonito-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/bonito/$variant/1_synth.v"
def = "build/bonito/$variant/6_final.def"
gds = "build/bonito/$variant/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode passes the reset pins straight to the flops, and the tester holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_q", "u_reg_file.ack_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.write_q", "u_reg_front.address_q", "u_reg_front.write_data_q", "u_reg_file.read_data_q"]
reason = "access held across the crossing while the synchronized request or acknowledge qualifies it"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to these ports"
