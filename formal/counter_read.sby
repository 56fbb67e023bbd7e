[tasks]
proof
top
control

[options]
proof: mode prove
top: mode cover
top: depth 14
control: mode bmc
control: depth 14
control: expect fail

[engines]
proof: abc pdr
top: smtbmc yices
control: smtbmc yices

[script]
read_slang --top counter_read_check ICGx1_ASAP7_75t_L.sv flc_clock_gate.sv flc_regs.sv counter_read_check.sv
prep -top counter_read_check

# Pass the clock through the kit's clock gate cell
# The counters and the read path are not gated, and one clock lets each
# step of the proof be one core_clk cycle.
[file ICGx1_ASAP7_75t_L.sv]
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

[files]
flc_clock_gate.sv
proof: flc_regs.sv
top: flc_regs.sv
control: control/flc_regs.sv
counter_read_check.sv
