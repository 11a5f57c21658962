# Sign-off of the metal-only revision B of sctcm_dec
include = ["signoff/sctcm_dec.limits.toml", "signoff/sctcm_dec.power.toml"]
design = "designs/sctcm_dec_b.json"

# Revision B is judged against its own synthesized netlist and RTL, and its layout against
# the timing ECO's final database, from which the metal ECO starts.
[files]
synth = "build/revb/synth.v"
odb = "build/meco/final.odb"
gds = "build/meco/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DEC_CLK_PERIOD = "8.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Clock-gate and SRAM watch bench
# It binds watchers to the clock-gate cells and the SRAM macros by cell name, which the RTL
# and the flat netlists share, and needs no name inside the design.
[[extra_bench]]
top = "sctcm_dec_watch_tb"
files = ["tb/sctcm_dec_tb.sv", "tb/sctcm_dec_watch_tb.sv"]
timescale = "1ns/1ps"
defines = ["SCTCM_REV_B"]
plusargs = ["+test=idle +seed=1", "+test=idle +seed=2", "+test=idle +seed=3"]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after global placement of the base, and scan_en and scan_mode are low in functional use."

# Resets
[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_rst_sync.reset_q1_reg", "u_rst_sync.reset_q2_reg"]
modes = ["func"]
reason = "The board reset is asynchronous. u_rst_sync asserts it at once and releases it on the second dec_clk edge."

[[crossing]]
scheme = "other"
from = ["dec_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses u_rst_sync so that the tester owns the reset, and the tester holds dec_rst_n high while it shifts."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_event_cdc.u_host_reset_sync.reset_q1_reg", "u_ahb_regs.u_event_cdc.u_host_reset_sync.reset_q2_reg"]
modes = ["func"]
reason = "hresetn is an hclk input, and it clears the dec_clk side of the event crossing through a reset synchronizer of its own."

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the host reset synchronizer so that the tester owns the reset, and the tester holds hresetn high while it shifts."

# Handshakes between hclk and dec_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cfg_cdc.request_q_reg", "u_ahb_regs.u_cfg_cdc.ack_q_reg", "u_ahb_regs.u_cfg_cdc.u_valid_sync.d_reg"]
reason = "The configuration request, its acknowledge and the loaded flag each leave a single flop for a two-flop synchronizer. The netlist names the loaded flag (valid_q) after the synchronizer input."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_event_cdc.request_q_reg", "u_ahb_regs.u_event_cdc.ack_q_reg"]
reason = "The event request and its acknowledge each leave a single flop for a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.status_q[*]_reg"]
reason = "The three status levels are registered on dec_clk and each has its own two-flop synchronizer. No coherence between the bits is claimed."

# Data held for a handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_cfg_cdc.held_q[*]_reg"]
reason = "The configuration image is held without reset from its load until the acknowledge returns. The decoder copy takes it only in the cycle in which the synchronized request is first seen."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_event_cdc.held_q[*]_reg"]
reason = "The event totals are held from their load until the acknowledge returns. The hclk delta register takes them only in the cycle in which the synchronized request is first seen."

# Netlist structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "The AHB slave has no wait states and never answers with an error."

[[allow]]
what = "unread_input"
names = [
  "hburst", "hprot", "htrans[0]",
  "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[11]",
  "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
  "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
  "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
]
reason = "The register file needs no burst or protection information, tells only IDLE and BUSY from NONSEQ and SEQ, and has four writable CTRL bits (hwdata[0] and hwdata[10:8])."

# Frozen since the timing ECO
[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "Revision B is a metal-only ECO on the routed 8.5 ns revision. Every cell, fill included, keeps its master and place, so the base layers do not change, and ports, pins, outline, clock tree and the grid's TopMetal1 and TopVia1 stay as built."

# ECO target
[[goal]]
figure = "period_dec_clk_ns"
max = 8.5

# Power on the workload at the ECO period
[power]
workload = "test=workload +period_ns=8.5"
