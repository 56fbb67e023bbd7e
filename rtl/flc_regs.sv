// Configuration and counter registers

module flc_regs #(
  parameter int COMPARATORS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        access,
  // The slave refuses unaligned addresses, so bits [1:0] are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        write,
  input  logic [31:0]                 wdata,
  output logic [31:0]                 rdata_q,
  output logic                        error_q,
  output logic                        response_q,

  output logic                        trace_enable,
  output logic [127:0]                trig_mask,
  output logic [9*COMPARATORS-1:0]    cfg_write,
  output logic [31:0]                 cfg_wdata,
  input  logic [128*COMPARATORS-1:0]  cmp_match,
  input  logic [128*COMPARATORS-1:0]  cmp_mask,
  input  logic [32*COMPARATORS-1:0]   cmp_ctrl,

  input  logic [7:0]                  dn_link_state,
  input  logic [7:0]                  up_link_state,
  input  logic                        dn_aligned,
  input  logic                        up_aligned,
  input  logic                        dn_replay,
  input  logic                        up_replay,
  input  logic                        dn_pending,
  input  logic                        up_pending,
  input  logic [7:0]                  dn_seq,
  input  logic [7:0]                  up_seq,
  input  logic [8:0]                  dn_unacked,
  input  logic [8:0]                  up_unacked,
  input  logic [7:0]                  dn_pointer,
  input  logic [7:0]                  up_pointer,

  input  logic [7:0]                  events,
  input  logic                        dn_flit,
  input  logic                        up_flit,
  input  logic                        dn_id_error,
  input  logic                        up_id_error,
  input  logic [3:0]                  trace_dropped
);

  localparam logic [31:0] BLOCK_ID = 32'h464C_4302;
  localparam int COUNTERS = 13;
  localparam int COUNTER_WORD = 8;
  localparam int TRIG_WORD = 32;
  localparam int INDEX_BITS = $clog2(COMPARATORS);
  localparam int EVENT_BITS = 8 + COMPARATORS;
  localparam int COMPARATOR_SLOTS = 2 ** INDEX_BITS;
  localparam logic [63:0] LOCAL_PRESENT = 64'h3F
                                        | (((64'h1 << COUNTERS) - 64'h1) << COUNTER_WORD)
                                        | (64'hF << TRIG_WORD);

  logic [5:0]                 local_word;
  logic [3:0]                 comparator_word;
  logic [5:0]                 comparator_base;
  logic [5:0]                 comparator_index;
  logic                       local_region;
  logic                       comparator_region;
  logic                       local_mapped;
  logic                       comparator_mapped;
  logic                       write_access;
  logic                       read_access;

  logic [31:0]                local_words [64];
  logic [31:0]                comparator_words [COMPARATOR_SLOTS * 16];

  logic                       ctrl_write;
  logic [3:0]                 trig_write;
  logic [COUNTERS-1:0]        counter_clear;
  logic [COUNTERS-1:0]        counter_read;
  logic [3:0]                 counter_step [COUNTERS];
  logic [31:0]                counter_words [COUNTERS];

  logic                       ctrl_clk;
  logic                       trace_enable_q;
  logic [3:0]                 trig_clk;
  logic [31:0]                trig_words [4];

  logic                       lookup_q;
  logic                       comparator_select_q;
  logic                       error_stage_q;
  logic [31:0]                local_data_q;
  logic [31:0]                comparator_data_q;

  // Decode the address
  // Comparator c owns the 64-byte block at 0x100 + 64c. Its words 9 to 15
  // and every comparator at or above COMPARATORS are unmapped.
  assign local_word = addr[7:2];
  assign comparator_word = addr[5:2];
  assign comparator_base = addr[11:6];
  assign comparator_index = comparator_base - 6'd4;
  assign local_region = addr[11:8] == 4'h0;
  assign comparator_region = (comparator_base >= 6'd4) && (comparator_index < 6'(COMPARATORS));
  assign local_mapped = local_region && LOCAL_PRESENT[local_word];
  assign comparator_mapped = comparator_region && (comparator_word <= 4'd8);
  assign write_access = access && write;
  assign read_access = access && !write;

  // Decode the writes
  assign ctrl_write = write_access && local_region && (local_word == 6'd1);
  for (genvar i = 0; i < 4; i++) begin : g_trig_write
    assign trig_write[i] = write_access && local_region && (local_word == 6'(TRIG_WORD + i));
  end
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_clear
    assign counter_clear[i] = write_access && local_region && (local_word == 6'(COUNTER_WORD + i));
  end

  // Decode the counter reads
  // A read takes the counter's value into local_data_q at the edge that ends
  // the access pulse, and the counter restarts from that cycle's step at the
  // same edge, so that no event is lost between the read and a clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_read
    assign counter_read[i] = read_access && local_region && (local_word == 6'(COUNTER_WORD + i));
  end

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_cfg_write
    for (genvar w = 0; w < 9; w++) begin : g_word
      assign cfg_write[9*c+w] = write_access
                             && comparator_region
                             && (comparator_index == 6'(c))
                             && (comparator_word == 4'(w));
    end
  end
  assign cfg_wdata = wdata;

  // Hold CTRL behind its own clock gate
  flc_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_write || rst),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    trace_enable_q <= rst ? 1'b0 : wdata[0];
  end

  assign trace_enable = trace_enable_q;

  // Hold each TRIG_MASK word behind its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_trig_mask
    flc_clock_gate u_gate (
      .clk(clk),
      .enable(trig_write[i] || rst),
      .test_enable(scan_en),
      .gated_clk(trig_clk[i])
    );

    // Keep only the bits of events that exist, so the rest read 0
    logic [EVENT_BITS-1:0] trig_mask_q;

    always_ff @(posedge trig_clk[i]) begin
      trig_mask_q <= rst ? '0 : wdata[EVENT_BITS-1:0];
    end

    assign trig_words[i] = 32'(trig_mask_q);
    assign trig_mask[32*i+31:32*i] = 32'(trig_mask_q);
  end

  // Count the events
  assign counter_step[0] = {3'b000, dn_flit};
  assign counter_step[1] = {3'b000, up_flit};
  for (genvar i = 0; i < 8; i++) begin : g_event_step
    assign counter_step[2+i] = {3'b000, events[i]};
  end
  assign counter_step[10] = {3'b000, dn_id_error};
  assign counter_step[11] = {3'b000, up_id_error};
  assign counter_step[12] = trace_dropped;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] counter_q;

    always_ff @(posedge clk) begin
      if (rst || counter_clear[i]) begin
        counter_q <= 32'h0;
      end else if (counter_read[i]) begin
        counter_q <= {28'h0, counter_step[i]};
      end else begin
        counter_q <= counter_q + {28'h0, counter_step[i]};
      end
    end

    assign counter_words[i] = counter_q;
  end

  // Lay out the low registers
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      local_words[i] = 32'h0;
    end
    local_words[0] = BLOCK_ID;
    local_words[1] = {31'h0, trace_enable_q};
    local_words[2] = {10'h0, up_pending, dn_pending, up_replay, dn_replay, up_aligned, dn_aligned,
                      up_link_state, dn_link_state};
    local_words[3] = 32'(COMPARATORS);
    local_words[4] = {7'h0, dn_pointer, dn_unacked, dn_seq};
    local_words[5] = {7'h0, up_pointer, up_unacked, up_seq};
    for (int i = 0; i < COUNTERS; i++) begin
      local_words[COUNTER_WORD+i] = counter_words[i];
    end
    for (int i = 0; i < 4; i++) begin
      local_words[TRIG_WORD+i] = trig_words[i];
    end
  end

  // Lay out the comparator registers
  for (genvar c = 0; c < COMPARATOR_SLOTS; c++) begin : g_comparator_words
    for (genvar w = 0; w < 16; w++) begin : g_word
      if (c < COMPARATORS && w < 4) begin : g_match
        assign comparator_words[16*c+w] = cmp_match[128*c+32*w+31:128*c+32*w];
      end else if (c < COMPARATORS && w < 8) begin : g_mask
        assign comparator_words[16*c+w] = cmp_mask[128*c+32*(w-4)+31:128*c+32*(w-4)];
      end else if (c < COMPARATORS && w == 8) begin : g_ctrl
        assign comparator_words[16*c+w] = cmp_ctrl[32*c+31:32*c];
      end else begin : g_none
        assign comparator_words[16*c+w] = 32'h0;
      end
    end
  end

  // Select the read data in two steps
  // The access is taken at the edge that ends the mailbox's access pulse,
  // and the two read muxes are registered there. rdata_q and error_q follow
  // one edge later, with response_q, so the mailbox acknowledges one edge
  // after that and the hclk side reads a word that has been stable since.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
      response_q <= 1'b0;
    end else begin
      lookup_q <= access;
      response_q <= lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      local_data_q <= local_words[local_word];
      comparator_data_q <= comparator_words[{comparator_index[INDEX_BITS-1:0], comparator_word}];
      comparator_select_q <= comparator_mapped;
      error_stage_q <= !local_mapped && !comparator_mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q) begin
      rdata_q <= error_stage_q ? 32'h0 : (comparator_select_q ? comparator_data_q : local_data_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else if (lookup_q) begin
      error_q <= error_stage_q;
    end
  end

endmodule
