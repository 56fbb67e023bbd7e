# Gorinchem-FLC sign-off settings shared by both releases

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Flit inputs
[[timing.port]]
name = ["dn_*", "up_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Trace port
[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Trigger pins
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# AHB-Lite on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Test pins in functional mode
# They stay still in functional mode and are timed on core_clk only so that
# scan_en gets its buffer tree and the chain ends are constrained. scan_en
# has the smaller budget because its tree spans the whole die.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every data pin in shift
# The tester gets 4 ns of the 10 ns scan_clk period on each side, which
# leaves a chain head or tail 6 ns for its wires across the die.
[[timing.port]]
name = ["scan_in", "scan_out", "dn_*", "up_*", "trace_*", "trig_*", "hsel", "haddr", "htrans", "hwrite", "hsize",
        "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clocks, resets and static test pins
[[timing.port]]
name = ["core_clk", "hclk", "scan_clk", "core_rst_n", "hresetn", "scan_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scheduled registers on port paths
# scan_en is timed as a core_clk input in functional mode, so every scan
# flip-flop counts as a port register. The decode_early group is clocked
# 50 ps ahead of the mean on purpose, and its only port path is that static
# scan enable.
[[timing.offset]]
name = ["u_dn_crc_check.decode_early_*", "u_up_crc_check.decode_early_*"]
reason = "decode_early is scheduled 50 ps early; scan_en, static in functional mode, is its only port path"

# Mailbox request, hclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.request_q"]
reason = "four-phase request level, two-stage flc_sync in the core_clk domain"

# Mailbox acknowledge, core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.ack_q"]
reason = "four-phase acknowledge level, two-stage flc_sync in the hclk domain"

# Core reset state, core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["rst"]
reason = "core reset level, two-stage flc_sync in the hclk domain for the AHB error response"

# Held access, hclk to core_clk
[[crossing]]
scheme = "qualified"
from = ["u_mailbox.addr_q", "u_mailbox.write_q", "u_mailbox.wdata_q"]
reason = "loaded only while the request and the synchronized acknowledge are low, taken by the core on the synchronized request"

# Held response, core_clk to hclk
[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q", "u_regs.error_q"]
reason = "held by the core while the acknowledge is high, taken by the slave on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion into a three-stage flc_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "the same reset synchronizers clocked by scan_clk; the tester holds both resets high while the chains shift"

# Test pins
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test pins that the tester sets before the clocks run and holds in each mode"

# htrans[0] tells BUSY from IDLE and SEQ from NONSEQ, which this single-access
# slave treats alike, so only htrans[1] is read.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave decodes a transfer from htrans[1] alone"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH after the floorplan and the chains stitched after global placement"

# The decode of the constant LOCAL_PRESENT table is registered by synthesis
# ahead of error_stage_q: an unnamed register (_90081_) takes the table's bit
# for the next mailbox address, bits 7 to 2, and error_stage_q reads it.
[[retimed]]
registers = ["u_regs.error_stage_q"]
reason = "synthesis registers the LOCAL_PRESENT lookup of the next mailbox address ahead of error_stage_q"

# Shadow buffer macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The supply feed points are compared with the power grid in each
# configuration, since each reads its own build folder ([[rebuilt]]).
