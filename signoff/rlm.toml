# ==============================================================================
# rlm.toml
# Sign-off configuration of the RLM engine
# ==============================================================================

include  = "signoff/rlm.limits.toml"
design   = "design.json"

# Reading the RTL of 80,000 cells flat takes over the default 15 minutes
patience = 3

# Layout variant of the flow, base unless a trial is judged
[vars]
variant = "base"

# The router's database format is not read here, so the layout comes as DEF
[files]
synth = "build/flow/results/sky130hd/rlm/$variant/1_2_yosys.v"
def   = "build/flow/results/sky130hd/rlm/$variant/6_final.def"
gds   = "build/flow/results/sky130hd/rlm/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Row banks and output FIFO banks, with the flow's abstracts that carry gate
# areas on the inputs
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Element store
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Functional operation
[[mode]]
name = "func"
sdc  = ["constraints/rlm_func.sdc"]

# Scan shift on the single test clock
[[mode]]
name = "shift"
sdc  = ["constraints/rlm_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports outside the locked budgets
# ------------------------------------------------------------------------------

# Clocks and the core reset
[[timing.port]]
name   = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "fclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# Fabric reset, released on an fclk edge with the AHB budget
[[timing.port]]
name     = "frst_n"
input_ns = [0.0, 9.0]
driver   = "sky130_fd_sc_hd__buf_4"

# Test controls, held by case analysis in both modes
[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

# Scan chains, a quarter of the clock period outside the block
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Functional ports in shift keep their functional budgets
[[timing.port]]
name      = "rin_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "rout_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

# The flow reads a copy of the SRAM Liberty without this limit, and the SDC
# holds the design to 0.5 ns
[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, the end of its characterized range, which no cell of the kit can drive"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Functional comparison with the chains held in capture
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement, so the synthesized netlist and the RTL tie the scan outputs low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Functional mode holds scan_en low, so the fabric chain's last flop drives
# scan_out only while shifting on the single test clock
[[crossing]]
scheme = "other"
from   = ["u_ahb_bridge.*"]
to     = ["scan_out"]
reason = "scan chain output of the fabric chain, read only in shift mode, where clk clocks both domains"

# Request and acknowledge of the AHB crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.acknowledge", "u_ahb_bridge.request"]
reason = "four-phase handshake levels, each through a two-stage synchronizer in the receiving domain"

# Core reset, asserted asynchronously and released on clk
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "outside pin, asserted asynchronously and released through the two-stage reset synchronizer"

# Core reset state into the fabric domain
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "the synchronized core reset clears the core registers and reaches the bridge's fabric side only through its core state synchronizer"

# Words held while their handshake level is raised
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.held_addr", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_write"]
reason = "address, write data and direction are loaded only while the synchronized acknowledge is low and held while the request is raised; the core samples them once it has seen the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.response_error", "u_ahb_bridge.response_rdata"]
reason = "response and read data are held while the acknowledge is raised; the fabric side takes them once it has seen the acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# AHB-Lite inputs that the slave does not need
[[allow]]
what   = "unread_input"
names  = ["ahb_burst", "ahb_mastlock", "ahb_prot", "ahb_trans[0]", "rin_data[28]"]
reason = "every transfer is a single 32-bit register access answered on its own, so burst, lock and protection are not used, and sequential and non-sequential transfers are treated alike; bit 28 of the run input word is reserved and ignored"

# ------------------------------------------------------------------------------
# Coverage and mutants
# ------------------------------------------------------------------------------

# Order check of the merge node's output lanes
[[coverage.exclude]]
module = "rlm_merge_node"
text   = ["if (data[lane-1][CAND_MARKER]) begin",
          "if (!data[lane][CAND_MARKER] && data[lane][FIRST_MSB:FIRST_LSB] < data[lane-1][FIRST_MSB:FIRST_LSB]) begin"]
reason = "lanes_in_order is called only by an assertion, and these arms are reached only when a node's output lanes are out of order, which fails that assertion"

# Row end of the previous frame in the cycle of a first beat
[[coverage.exclude]]
module = "rlm_row_sequencer"
text   = ["pending_base <= (row_taken && input_open) ? rotate_banks(write_bank, 1) : write_bank;"]
reason = "row_taken needs row_written, and the row writer holds a first beat while the previous beat is still in its beat register, so frame_start and row_written never meet (the writer asserts this)"
