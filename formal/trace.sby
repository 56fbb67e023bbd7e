[tasks]
proof
control

[options]
mode prove
proof: depth 3
control: depth 8
control: expect fail
timeout 300

[engines]
smtbmc z3

[script]
proof: read_slang --top trace_miter flc_trace.sv flc_trace_mutant.sv trace_miter.sv
control: read_slang -D OUTPUTS_ONLY --top trace_miter flc_trace.sv flc_trace_mutant.sv trace_miter.sv
prep -top trace_miter
# Read an index past the nine entries as 0 in both copies. Left as X, it
# would give each copy its own value on a read from a power-up pointer.
bmuxmap
setundef -zero
opt_merge
opt_clean

[files]
flc_trace.sv
proof: mutant/flc_trace_mutant.sv
control: control/flc_trace_mutant.sv
trace_miter.sv
