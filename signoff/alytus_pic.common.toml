# ============================================================================
# alytus_pic.common.toml : macros, modes, scan and crossings of both revisions
# ============================================================================

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_1p_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_1p_256x64_model.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's own odb scripts"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "smp_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers in each domain; the clk domain samples smp_rst_n as a level through a two-stage synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_input.u_fifo.write_gray*", "u_sample_input.u_fifo.read_gray*",
          "u_sample_input.u_fifo.write_binary[3]", "u_sample_input.u_fifo.read_binary[3]"]
reason = "Gray-coded pointers of the sample FIFO, one bit changes a step; a pointer's top Gray bit equals its binary top bit, and synthesis keeps that one register under the binary name"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_input.u_fifo.storage*"]
reason = "FIFO entries are read only after the synchronized write pointer shows them written"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Port budgets in shift
# ============================================================================

# The functional ports keep their budgets in shift, so that their paths stay
# constrained while the chains shift.
[[timing.port]]
name     = ["smp_valid", "smp_data"]
modes    = ["shift"]
input_ns = [0.0, 6.5]

[[timing.port]]
name      = ["desc_valid", "desc_data", "desc_ready"]
modes     = ["shift"]
input_ns  = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name      = ["sym_valid", "sym_data", "sym_ready"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
