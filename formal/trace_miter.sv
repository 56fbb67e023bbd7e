// Trace unit against its mutant

module trace_miter (
  input logic          clk,
  input logic          rst,
  input logic          trace_enable,
  input logic [1023:0] records,
  input logic [7:0]    record_valid,
  input logic [7:0]    selected,
  input logic          trace_ready
);

  logic [255:0] original_data;
  logic [7:0]   original_tag;
  logic         original_valid;
  logic [3:0]   original_dropped;
  logic [255:0] mutant_data;
  logic [7:0]   mutant_tag;
  logic         mutant_valid;
  logic [3:0]   mutant_dropped;
  logic         first_cycle = 1'b1;

  flc_trace original (
    .clk(clk),
    .rst(rst),
    .trace_enable(trace_enable),
    .records(records),
    .record_valid(record_valid),
    .selected(selected),
    .trace_ready(trace_ready),
    .trace_data(original_data),
    .trace_tag(original_tag),
    .trace_valid(original_valid),
    .dropped_q(original_dropped)
  );

  flc_trace_mutant mutant (
    .clk(clk),
    .rst(rst),
    .trace_enable(trace_enable),
    .records(records),
    .record_valid(record_valid),
    .selected(selected),
    .trace_ready(trace_ready),
    .trace_data(mutant_data),
    .trace_tag(mutant_tag),
    .trace_valid(mutant_valid),
    .dropped_q(mutant_dropped)
  );

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Start both copies from one arbitrary state in a reset cycle
  always_comb begin
    if (first_cycle) begin
      assume (rst);
      assume (original.records_copy_q == mutant.records_copy_q);
      assume (original.record_valid_copy_q == mutant.record_valid_copy_q);
      assume (original.selected_q == mutant.selected_q);
      assume (original.fifo_q == mutant.fifo_q);
      assume (original.write_pointer_q == mutant.write_pointer_q);
      assume (original.read_pointer_q == mutant.read_pointer_q);
      assume (original.fill_q == mutant.fill_q);
      assume (original.trace_valid == mutant.trace_valid);
      assume (original.trace_data == mutant.trace_data);
      assume (original.trace_tag == mutant.trace_tag);
      assume (original.dropped_q == mutant.dropped_q);
    end
  end

  // Hold the FIFO invariants from the first edge on
  // These make the output compare inductive. Live entries are the fill_q
  // entries from the read pointer on, and only they must agree.
`ifndef OUTPUTS_ONLY
  logic [3:0] write_offset;

  assign write_offset = (original.write_pointer_q >= original.read_pointer_q)
                      ? original.write_pointer_q - original.read_pointer_q
                      : original.write_pointer_q + 4'd9 - original.read_pointer_q;

  always_comb begin
    if (!first_cycle) begin
      assert (original.write_pointer_q == mutant.write_pointer_q);
      assert (original.read_pointer_q == mutant.read_pointer_q);
      assert (original.fill_q == mutant.fill_q);
      assert (original.trace_valid == mutant.trace_valid);
      assert (original.dropped_q == mutant.dropped_q);
      assert (original.write_pointer_q < 4'd9);
      assert (original.read_pointer_q < 4'd9);
      assert (original.fill_q <= 4'd8);
      assert (write_offset == original.fill_q);
    end
  end

  for (genvar e = 0; e < 9; e++) begin : g_live
    logic [3:0] offset;

    assign offset = (4'(e) >= original.read_pointer_q)
                  ? 4'(e) - original.read_pointer_q
                  : 4'(e) + 4'd9 - original.read_pointer_q;

    always_comb begin
      if (!first_cycle && (offset < original.fill_q)) begin
        assert (original.fifo_q[e] == mutant.fifo_q[e]);
      end
    end
  end
`endif

  // Compare every output in every cycle
  always_comb begin
    assert (original_data == mutant_data);
    assert (original_tag == mutant_tag);
    assert (original_valid == mutant_valid);
    assert (original_dropped == mutant_dropped);
  end

endmodule
