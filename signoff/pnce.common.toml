# Settings that release 1.0 and its ECO share

[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/pnce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnce.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports, at the 100 MHz shift clock and held in functional operation
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["shift"]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
modes = ["shift"]

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
modes = ["shift"]

[[timing.port]]
name = "casc_*"
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
modes = ["shift"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# handshake toggles between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack", "u_apb.cfg_req", "u_apb.stat_ack", "u_apb.stat_req"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-flop synchroniser"

# each side learns of the other's reset through a synchroniser
# reset pins into their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_n", "u_rst_sync.stable_n"]
reason = "asynchronous assertion and synchronous release of the compute reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.meta_n", "u_prst_sync.stable_n"]
reason = "asynchronous assertion and synchronous release of the APB reset"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n", "u_prst_sync.stable_n"]
reason = "the reset state of one domain is taken into the other through a two-flop synchroniser, so that each side realigns its toggles after the other's reset"

# the APB reset's assertion into the compute side's synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb.u_sync_apb_up.meta"]
reason = "the APB side's reset state, asserted asynchronously by presetn through its synchroniser's clear, is taken into clk through a two-flop synchroniser"

# APB registers reset through their synchroniser
[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "the APB registers reset synchronously from the presetn synchroniser, whose output asserts asynchronously; a late first sample only delays reset by one pclk cycle, which the 40 ns minimum reset length covers, and release is synchronous"

# held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_*"]
to = ["u_apb.cfg_*"]
reason = "configuration registers are held on pclk while the request toggle crosses, and clk loads them only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stat_hold"]
to = ["u_apb.status_errors", "u_apb.status_stalls", "u_apb.status_symbols"]
reason = "status words are held on clk while the request toggle crosses, and pclk loads them only after its synchronised request"

# reset distribution root
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_root"]
reason = "the root register of the reset distribution samples the synchroniser output, which asserts asynchronously; a late or metastable first sample only delays reset by a cycle, which the 40 ns minimum reset length covers, and release is synchronous"

# unused lanes and ignored inputs
[[allow]]
what = "constant_output"
names = ["m_axis_tdata*", "m_axis_tkeep*"]
reason = "at two lanes, lanes 2 to 7 of the weight stream carry no subarray and their data and keep bits are tied low, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_paddr*", "apb_pwdata*"]
reason = "the byte-offset address bits and the unused high bits of the narrow registers are ignored, as the register map specifies"
