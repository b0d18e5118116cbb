# Macros, scan, clock-domain crossings and the block's drop share of lumihist,
# shared by the base and the ECO configurations

# The block's share of the specification's 3% static drop, with the rest
# left to the chip's grid (specification, Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 0.5

# The kit's model with a backdoor that the testbench uses to load counter words
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_1024x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bx_rst_n", "sc_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its domains through reset_sync chains, and the link reset through a two-flop synchronizer in each domain"

# In shift scan_mode is free, so the reset pins reach the same synchronizers
# as in functional mode, which have no bypass in front of their flops
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bx_rst_n", "sc_rst_n"]
modes = ["shift"]
reason = "the reset pins enter the reset_sync chains and the link synchronizers as in functional mode, and scan_mode only holds the synchronized resets released"

# Link reset, the bx side's release seen by the core
[[crossing]]
scheme = "synchroniser"
from = ["bx_link_run"]
reason = "the bx side's link state crosses to the core through a two-flop synchronizer, and the core runs again only once it shows the bx side released"

# Hit FIFO, bx_clk to core_clk and back. Synthesis names the pointer flops after the nets they
# drive, and the read pointer's top Gray bit is the binary counter's top bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_pointer_sync.d*", "u_fifo.read_gray*", "u_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until read"

# Mask load, core_clk to bx_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["load_toggle", "applied_toggle"]
reason = "mask-load request and applied toggles"

[[crossing]]
scheme = "qualified"
from = ["load_mask"]
reason = "the transfer register is held while a load is pending and is sampled only at a marker when the synchronized toggle shows one"

# Register port, sc_clk to core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["req_level", "ack_level"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["req_addr", "req_write", "req_wdata", "core_rdata"]
reason = "request payload and read data are held by the handshake while the other side samples them"
