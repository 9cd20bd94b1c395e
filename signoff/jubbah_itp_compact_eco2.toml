include = "signoff/jubbah_itp_compact.limits.toml"
design = "design_eco2.json"

# Version 1.4 with functional ECO 2 (register writes in a held core reset),
# made on the compact layout's hand-off database. files.synth is the RTL with
# the patches of both ECOs through the 1.0 synthesis script.
[vars]
variant = "eco2"

[files]
synth = "build/synth_eco2/jubbah_itp.synth.v"
odb = "build/flow_compact/results/asap7/jubbah_itp/$variant/6_final.odb"
gds = "build/flow_compact/results/asap7/jubbah_itp/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The ECO moves one input pin of each of two gates and adds, removes and
# moves no cell.
[frozen]
start = "build/flow_compact/results/asap7/jubbah_itp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the request synchronizer's two NOR2 gates take the data net on both inputs, in place of the core reset, so no cell is added, removed or moved"

# own targets of the ECO, set from the patch before its first layout run:
# no cell and four changed nets (the two data nets gain a pin, the two reset
# nets lose one), with room for neighbours that the detailed router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The core clock and its raw reset take the same drivers as the other north
# pins. rst_n has no budget because it is asynchronous.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports carry nothing in functional mode. They get half the core cycle on
# each side, so the wires to the first and from the last flop of a chain are timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan enable of the inferred clock gates are added on the placed database"

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

# In shift mode the tester holds both resets released, and shift.sdc says so
# by case analysis, so there they cross nothing.

# handshake of the register word

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request*"]
reason = "request of the four-phase handshake from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_request_sync.sync_second*"]
reason = "synchronized request returned to pclk as the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_word*"]
reason = "CTRL and the command bits are held on pclk while the request is up, and clk loads them on the rising edge of the synchronized request"

# status and reload back to pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_reload_pending*"]
reason = "reload request after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.walk_busy*"]
reason = "walk busy level for STATUS.BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_parity_count*"]
reason = "parity error count in Gray code, one bit changing at a time"

# structure

[[allow]]
what = "unread_input"
names = ["fetch_req_pc[0]", "fetch_req_pc[1]", "res_pc[0]", "res_pc[1]"]
reason = "instructions are word aligned, so PC bits 1 and 0 are never used"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits 1 and 0 are not decoded"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
    "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
    "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has writable bits above bit 4"

[[allow]]
what = "constant_output"
names = [
    "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]",
    "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]",
    "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]",
    "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
    "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]",
]
reason = "register bits that no register defines read as 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) where a scan chain passes from the clk tree to the pclk tree"

# coverage

[[coverage.exclude]]
module = "itp_reset_sync"
text = ["scan_mode ? raw_reset_n"]
reason = "scan_mode is held at 0 in the func mode, so no functional run takes the bypass arm. It is used only in the shift mode, where the tester holds both resets static and the reset pins drive the flops directly."
