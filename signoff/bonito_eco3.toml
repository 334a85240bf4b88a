# ==========================================================================
# bonito_eco3.toml
# Sign-off configuration of ECO 3 on both revisions
# ==========================================================================

include = ["signoff/bonito.limits.toml", "signoff/eco3_$variant.toml", "signoff/eco3_$variant.power.toml"]
name = "bonito-eco3-$variant"
design = "designs/bonito_eco3.json"

[vars]
variant = "base"

[files]
synth = "build/bonito/eco3/1_synth.v"
def = "build/bonito/eco3/$variant/6_final.def"
gds = "build/bonito/eco3/$variant/6_final.gds"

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
# Port budgets of the modes that the specification leaves open
# --------------------------------------------------------------------------

# The scan ports carry the budget of their chain's interface in func, and
# the functional ports keep their func budgets in shift. scan_en is held in
# func and has the scan ports' budget in shift.

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds bits 31 to 28 of a write, and the port keeps the full 32-bit data width of the register bus"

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
