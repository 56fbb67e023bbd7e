// Register read path against its mutant

module regs_miter (
  input logic [4:0]    bit_index,
  input logic          long_half,
  input logic          core_reset_level,
  input logic          ahb_reset_level,
  input logic          scan_en,
  input logic          hsel,
  input logic [11:0]   haddr,
  input logic [1:0]    htrans,
  input logic          hwrite,
  input logic [2:0]    hsize,
  input logic [31:0]   hwdata,
  input logic          hready,
  input logic [1023:0] cmp_match,
  input logic [1023:0] cmp_mask,
  input logic [255:0]  cmp_ctrl,
  input logic [7:0]    dn_link_state,
  input logic [7:0]    up_link_state,
  input logic          dn_aligned,
  input logic          up_aligned,
  input logic          dn_replay,
  input logic          up_replay,
  input logic          dn_pending,
  input logic          up_pending,
  input logic [7:0]    dn_seq,
  input logic [7:0]    up_seq,
  input logic [8:0]    dn_unacked,
  input logic [8:0]    up_unacked,
  input logic [7:0]    dn_pointer,
  input logic [7:0]    up_pointer,
  input logic [7:0]    events,
  input logic          dn_flit,
  input logic          up_flit,
  input logic          dn_id_error,
  input logic          up_id_error,
  input logic [3:0]    trace_dropped
);

  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  logic armed;
  logic first_step;

  logic core_reset_released;
  logic ahb_reset_released;
  logic rst;
  logic ahb_rst;
  logic core_in_reset;

  regs_environment u_environment (
    .long_half(long_half),
    .core_reset_level(core_reset_level),
    .ahb_reset_level(ahb_reset_level),
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .armed(armed),
    .first_step(first_step)
  );

  // Build the resets as flc_top does
  flc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_released)
  );

  always_ff @(posedge core_clk) begin
    rst <= !core_reset_released;
  end

  flc_reset_sync u_ahb_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .rst_n_out(ahb_reset_released)
  );

  always_ff @(posedge hclk) begin
    ahb_rst <= !ahb_reset_released;
  end

  flc_sync u_core_reset_state_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(rst),
    .q(core_in_reset)
  );

  // Original read path
  logic         original_access;
  logic [11:0]  original_access_addr;
  logic         original_access_write;
  logic [31:0]  original_access_wdata;
  logic [31:0]  original_response_rdata;
  logic         original_response_error;
  logic         original_response;
  logic         original_trace_enable;
  logic [127:0] original_trig_mask;
  logic [71:0]  original_cfg_write;
  logic [31:0]  original_cfg_wdata;
  logic         original_mailbox_start;
  logic         original_mailbox_cancel;
  logic [11:0]  original_mailbox_addr;
  logic         original_mailbox_write;
  logic [31:0]  original_mailbox_wdata;
  logic         original_mailbox_ready;
  logic         original_mailbox_done;
  logic [31:0]  original_mailbox_rdata;
  logic         original_mailbox_error;
  logic [31:0]  original_hrdata;
  logic         original_hreadyout;
  logic         original_hresp;

  flc_regs original_regs (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .access(original_access),
    .addr(original_access_addr),
    .write(original_access_write),
    .wdata(original_access_wdata),
    .rdata_q(original_response_rdata),
    .error_q(original_response_error),
    .response_q(original_response),
    .trace_enable(original_trace_enable),
    .trig_mask(original_trig_mask),
    .cfg_write(original_cfg_write),
    .cfg_wdata(original_cfg_wdata),
    .cmp_match(cmp_match),
    .cmp_mask(cmp_mask),
    .cmp_ctrl(cmp_ctrl),
    .dn_link_state(dn_link_state),
    .up_link_state(up_link_state),
    .dn_aligned(dn_aligned),
    .up_aligned(up_aligned),
    .dn_replay(dn_replay),
    .up_replay(up_replay),
    .dn_pending(dn_pending),
    .up_pending(up_pending),
    .dn_seq(dn_seq),
    .up_seq(up_seq),
    .dn_unacked(dn_unacked),
    .up_unacked(up_unacked),
    .dn_pointer(dn_pointer),
    .up_pointer(up_pointer),
    .events(events),
    .dn_flit(dn_flit),
    .up_flit(up_flit),
    .dn_id_error(dn_id_error),
    .up_id_error(up_id_error),
    .trace_dropped(trace_dropped)
  );

  flc_cdc_mailbox original_mailbox (
    .hclk(hclk),
    .hrst(ahb_rst),
    .start(original_mailbox_start),
    .cancel(original_mailbox_cancel),
    .start_addr(original_mailbox_addr),
    .start_write(original_mailbox_write),
    .start_wdata(original_mailbox_wdata),
    .ready(original_mailbox_ready),
    .done(original_mailbox_done),
    .done_rdata(original_mailbox_rdata),
    .done_error(original_mailbox_error),
    .clk(core_clk),
    .rst(rst),
    .access(original_access),
    .access_addr(original_access_addr),
    .access_write(original_access_write),
    .access_wdata(original_access_wdata),
    .response(original_response),
    .response_rdata(original_response_rdata),
    .response_error(original_response_error)
  );

  flc_ahb_slave original_slave (
    .clk(hclk),
    .rst(ahb_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(original_hrdata),
    .hreadyout(original_hreadyout),
    .hresp(original_hresp),
    .core_in_reset(core_in_reset),
    .mailbox_ready(original_mailbox_ready),
    .start(original_mailbox_start),
    .cancel(original_mailbox_cancel),
    .start_addr(original_mailbox_addr),
    .start_write(original_mailbox_write),
    .start_wdata(original_mailbox_wdata),
    .done(original_mailbox_done),
    .done_rdata(original_mailbox_rdata),
    .done_error(original_mailbox_error)
  );

  // Mirror the mutant's two read registers on the original state
  // Only the mutant's rdata_q and its slave's hrdata_q can differ from the
  // original. The equal task proves that these copies follow them, so the
  // read task needs no mutant instance.
  logic [31:0] shadow_rdata;
  logic [31:0] shadow_hrdata;
  logic        shadow_load;

`ifdef CONTROL
  assign shadow_load = original_regs.access;
`else
  assign shadow_load = !original_regs.lookup_q;
`endif

  always_ff @(posedge core_clk) begin
    if (shadow_load) begin
      shadow_rdata <= original_regs.error_stage_q ? 32'h0
                    : (original_regs.comparator_select_q ? original_regs.comparator_data_q
                                                         : original_regs.local_data_q);
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      shadow_hrdata <= 32'h0;
    end else if ((original_slave.state_q == 3'd2) && original_mailbox_done && !core_in_reset
                 && !original_slave.write_q) begin
      shadow_hrdata <= shadow_rdata;
    end
  end

`ifndef READ_ONLY
  // Mutant read path
  logic         mutant_access;
  logic [11:0]  mutant_access_addr;
  logic         mutant_access_write;
  logic [31:0]  mutant_access_wdata;
  logic [31:0]  mutant_response_rdata;
  logic         mutant_response_error;
  logic         mutant_response;
  logic         mutant_trace_enable;
  logic [127:0] mutant_trig_mask;
  logic [71:0]  mutant_cfg_write;
  logic [31:0]  mutant_cfg_wdata;
  logic         mutant_mailbox_start;
  logic         mutant_mailbox_cancel;
  logic [11:0]  mutant_mailbox_addr;
  logic         mutant_mailbox_write;
  logic [31:0]  mutant_mailbox_wdata;
  logic         mutant_mailbox_ready;
  logic         mutant_mailbox_done;
  logic [31:0]  mutant_mailbox_rdata;
  logic         mutant_mailbox_error;
  logic [31:0]  mutant_hrdata;
  logic         mutant_hreadyout;
  logic         mutant_hresp;

  flc_regs_mutant mutant_regs (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .access(mutant_access),
    .addr(mutant_access_addr),
    .write(mutant_access_write),
    .wdata(mutant_access_wdata),
    .rdata_q(mutant_response_rdata),
    .error_q(mutant_response_error),
    .response_q(mutant_response),
    .trace_enable(mutant_trace_enable),
    .trig_mask(mutant_trig_mask),
    .cfg_write(mutant_cfg_write),
    .cfg_wdata(mutant_cfg_wdata),
    .cmp_match(cmp_match),
    .cmp_mask(cmp_mask),
    .cmp_ctrl(cmp_ctrl),
    .dn_link_state(dn_link_state),
    .up_link_state(up_link_state),
    .dn_aligned(dn_aligned),
    .up_aligned(up_aligned),
    .dn_replay(dn_replay),
    .up_replay(up_replay),
    .dn_pending(dn_pending),
    .up_pending(up_pending),
    .dn_seq(dn_seq),
    .up_seq(up_seq),
    .dn_unacked(dn_unacked),
    .up_unacked(up_unacked),
    .dn_pointer(dn_pointer),
    .up_pointer(up_pointer),
    .events(events),
    .dn_flit(dn_flit),
    .up_flit(up_flit),
    .dn_id_error(dn_id_error),
    .up_id_error(up_id_error),
    .trace_dropped(trace_dropped)
  );

  flc_cdc_mailbox mutant_mailbox (
    .hclk(hclk),
    .hrst(ahb_rst),
    .start(mutant_mailbox_start),
    .cancel(mutant_mailbox_cancel),
    .start_addr(mutant_mailbox_addr),
    .start_write(mutant_mailbox_write),
    .start_wdata(mutant_mailbox_wdata),
    .ready(mutant_mailbox_ready),
    .done(mutant_mailbox_done),
    .done_rdata(mutant_mailbox_rdata),
    .done_error(mutant_mailbox_error),
    .clk(core_clk),
    .rst(rst),
    .access(mutant_access),
    .access_addr(mutant_access_addr),
    .access_write(mutant_access_write),
    .access_wdata(mutant_access_wdata),
    .response(mutant_response),
    .response_rdata(mutant_response_rdata),
    .response_error(mutant_response_error)
  );

  flc_ahb_slave mutant_slave (
    .clk(hclk),
    .rst(ahb_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(mutant_hrdata),
    .hreadyout(mutant_hreadyout),
    .hresp(mutant_hresp),
    .core_in_reset(core_in_reset),
    .mailbox_ready(mutant_mailbox_ready),
    .start(mutant_mailbox_start),
    .cancel(mutant_mailbox_cancel),
    .start_addr(mutant_mailbox_addr),
    .start_write(mutant_mailbox_write),
    .start_wdata(mutant_mailbox_wdata),
    .done(mutant_mailbox_done),
    .done_rdata(mutant_mailbox_rdata),
    .done_error(mutant_mailbox_error)
  );

  // Start both copies from one arbitrary state
  always_comb begin
    if (first_step) begin
      assume (original_regs.trace_enable_q == mutant_regs.trace_enable_q);
      assume (original_regs.g_trig_mask[0].trig_mask_q == mutant_regs.g_trig_mask[0].trig_mask_q);
      assume (original_regs.g_trig_mask[1].trig_mask_q == mutant_regs.g_trig_mask[1].trig_mask_q);
      assume (original_regs.g_trig_mask[2].trig_mask_q == mutant_regs.g_trig_mask[2].trig_mask_q);
      assume (original_regs.g_trig_mask[3].trig_mask_q == mutant_regs.g_trig_mask[3].trig_mask_q);
      assume (original_regs.g_counter[0].counter_q == mutant_regs.g_counter[0].counter_q);
      assume (original_regs.g_counter[1].counter_q == mutant_regs.g_counter[1].counter_q);
      assume (original_regs.g_counter[2].counter_q == mutant_regs.g_counter[2].counter_q);
      assume (original_regs.g_counter[3].counter_q == mutant_regs.g_counter[3].counter_q);
      assume (original_regs.g_counter[4].counter_q == mutant_regs.g_counter[4].counter_q);
      assume (original_regs.g_counter[5].counter_q == mutant_regs.g_counter[5].counter_q);
      assume (original_regs.g_counter[6].counter_q == mutant_regs.g_counter[6].counter_q);
      assume (original_regs.g_counter[7].counter_q == mutant_regs.g_counter[7].counter_q);
      assume (original_regs.g_counter[8].counter_q == mutant_regs.g_counter[8].counter_q);
      assume (original_regs.g_counter[9].counter_q == mutant_regs.g_counter[9].counter_q);
      assume (original_regs.g_counter[10].counter_q == mutant_regs.g_counter[10].counter_q);
      assume (original_regs.g_counter[11].counter_q == mutant_regs.g_counter[11].counter_q);
      assume (original_regs.g_counter[12].counter_q == mutant_regs.g_counter[12].counter_q);
      assume (original_regs.lookup_q == mutant_regs.lookup_q);
      assume (original_regs.response_q == mutant_regs.response_q);
      assume (original_regs.local_data_q == mutant_regs.local_data_q);
      assume (original_regs.comparator_data_q == mutant_regs.comparator_data_q);
      assume (original_regs.comparator_select_q == mutant_regs.comparator_select_q);
      assume (original_regs.error_stage_q == mutant_regs.error_stage_q);
      assume (original_regs.rdata_q == mutant_regs.rdata_q);
      assume (original_regs.error_q == mutant_regs.error_q);
      assume (original_regs.u_ctrl_gate.u_cell.enable == mutant_regs.u_ctrl_gate.u_cell.enable);
      assume (original_regs.g_trig_mask[0].u_gate.u_cell.enable == mutant_regs.g_trig_mask[0].u_gate.u_cell.enable);
      assume (original_regs.g_trig_mask[1].u_gate.u_cell.enable == mutant_regs.g_trig_mask[1].u_gate.u_cell.enable);
      assume (original_regs.g_trig_mask[2].u_gate.u_cell.enable == mutant_regs.g_trig_mask[2].u_gate.u_cell.enable);
      assume (original_regs.g_trig_mask[3].u_gate.u_cell.enable == mutant_regs.g_trig_mask[3].u_gate.u_cell.enable);
      assume (original_mailbox.request_q == mutant_mailbox.request_q);
      assume (original_mailbox.addr_q == mutant_mailbox.addr_q);
      assume (original_mailbox.write_q == mutant_mailbox.write_q);
      assume (original_mailbox.wdata_q == mutant_mailbox.wdata_q);
      assume (original_mailbox.u_ack_sync.stage1_q == mutant_mailbox.u_ack_sync.stage1_q);
      assume (original_mailbox.u_ack_sync.stage2_q == mutant_mailbox.u_ack_sync.stage2_q);
      assume (original_mailbox.u_request_sync.stage1_q == mutant_mailbox.u_request_sync.stage1_q);
      assume (original_mailbox.u_request_sync.stage2_q == mutant_mailbox.u_request_sync.stage2_q);
      assume (original_mailbox.core_addr_q == mutant_mailbox.core_addr_q);
      assume (original_mailbox.core_write_q == mutant_mailbox.core_write_q);
      assume (original_mailbox.core_wdata_q == mutant_mailbox.core_wdata_q);
      assume (original_mailbox.busy_q == mutant_mailbox.busy_q);
      assume (original_mailbox.access_q == mutant_mailbox.access_q);
      assume (original_mailbox.ack_q == mutant_mailbox.ack_q);
      assume (original_slave.state_q == mutant_slave.state_q);
      assume (original_slave.addr_q == mutant_slave.addr_q);
      assume (original_slave.write_q == mutant_slave.write_q);
      assume (original_slave.hreadyout_q == mutant_slave.hreadyout_q);
      assume (original_slave.hresp_q == mutant_slave.hresp_q);
      assume (original_slave.hrdata_q == mutant_slave.hrdata_q);
      assume (original_slave.reset_transfer_q == mutant_slave.reset_transfer_q);
      assume (shadow_rdata == mutant_regs.rdata_q);
      assume (shadow_hrdata == mutant_hrdata);
    end
  end

  // Hold every other register of the two copies alike
  always_comb begin
    if (!first_step) begin
      assert (original_regs.trace_enable_q == mutant_regs.trace_enable_q);
      assert (original_regs.g_trig_mask[0].trig_mask_q == mutant_regs.g_trig_mask[0].trig_mask_q);
      assert (original_regs.g_trig_mask[1].trig_mask_q == mutant_regs.g_trig_mask[1].trig_mask_q);
      assert (original_regs.g_trig_mask[2].trig_mask_q == mutant_regs.g_trig_mask[2].trig_mask_q);
      assert (original_regs.g_trig_mask[3].trig_mask_q == mutant_regs.g_trig_mask[3].trig_mask_q);
      assert (original_regs.g_counter[0].counter_q == mutant_regs.g_counter[0].counter_q);
      assert (original_regs.g_counter[1].counter_q == mutant_regs.g_counter[1].counter_q);
      assert (original_regs.g_counter[2].counter_q == mutant_regs.g_counter[2].counter_q);
      assert (original_regs.g_counter[3].counter_q == mutant_regs.g_counter[3].counter_q);
      assert (original_regs.g_counter[4].counter_q == mutant_regs.g_counter[4].counter_q);
      assert (original_regs.g_counter[5].counter_q == mutant_regs.g_counter[5].counter_q);
      assert (original_regs.g_counter[6].counter_q == mutant_regs.g_counter[6].counter_q);
      assert (original_regs.g_counter[7].counter_q == mutant_regs.g_counter[7].counter_q);
      assert (original_regs.g_counter[8].counter_q == mutant_regs.g_counter[8].counter_q);
      assert (original_regs.g_counter[9].counter_q == mutant_regs.g_counter[9].counter_q);
      assert (original_regs.g_counter[10].counter_q == mutant_regs.g_counter[10].counter_q);
      assert (original_regs.g_counter[11].counter_q == mutant_regs.g_counter[11].counter_q);
      assert (original_regs.g_counter[12].counter_q == mutant_regs.g_counter[12].counter_q);
      assert (original_regs.lookup_q == mutant_regs.lookup_q);
      assert (original_regs.response_q == mutant_regs.response_q);
      assert (original_regs.local_data_q == mutant_regs.local_data_q);
      assert (original_regs.comparator_data_q == mutant_regs.comparator_data_q);
      assert (original_regs.comparator_select_q == mutant_regs.comparator_select_q);
      assert (original_regs.error_stage_q == mutant_regs.error_stage_q);
      assert (original_regs.error_q == mutant_regs.error_q);
      assert (original_regs.u_ctrl_gate.u_cell.enable == mutant_regs.u_ctrl_gate.u_cell.enable);
      assert (original_regs.g_trig_mask[0].u_gate.u_cell.enable == mutant_regs.g_trig_mask[0].u_gate.u_cell.enable);
      assert (original_regs.g_trig_mask[1].u_gate.u_cell.enable == mutant_regs.g_trig_mask[1].u_gate.u_cell.enable);
      assert (original_regs.g_trig_mask[2].u_gate.u_cell.enable == mutant_regs.g_trig_mask[2].u_gate.u_cell.enable);
      assert (original_regs.g_trig_mask[3].u_gate.u_cell.enable == mutant_regs.g_trig_mask[3].u_gate.u_cell.enable);
      assert (original_mailbox.request_q == mutant_mailbox.request_q);
      assert (original_mailbox.addr_q == mutant_mailbox.addr_q);
      assert (original_mailbox.write_q == mutant_mailbox.write_q);
      assert (original_mailbox.wdata_q == mutant_mailbox.wdata_q);
      assert (original_mailbox.u_ack_sync.stage1_q == mutant_mailbox.u_ack_sync.stage1_q);
      assert (original_mailbox.u_ack_sync.stage2_q == mutant_mailbox.u_ack_sync.stage2_q);
      assert (original_mailbox.u_request_sync.stage1_q == mutant_mailbox.u_request_sync.stage1_q);
      assert (original_mailbox.u_request_sync.stage2_q == mutant_mailbox.u_request_sync.stage2_q);
      assert (original_mailbox.core_addr_q == mutant_mailbox.core_addr_q);
      assert (original_mailbox.core_write_q == mutant_mailbox.core_write_q);
      assert (original_mailbox.core_wdata_q == mutant_mailbox.core_wdata_q);
      assert (original_mailbox.busy_q == mutant_mailbox.busy_q);
      assert (original_mailbox.access_q == mutant_mailbox.access_q);
      assert (original_mailbox.ack_q == mutant_mailbox.ack_q);
      assert (original_slave.state_q == mutant_slave.state_q);
      assert (original_slave.addr_q == mutant_slave.addr_q);
      assert (original_slave.write_q == mutant_slave.write_q);
      assert (original_slave.hreadyout_q == mutant_slave.hreadyout_q);
      assert (original_slave.hresp_q == mutant_slave.hresp_q);
      assert (original_slave.reset_transfer_q == mutant_slave.reset_transfer_q);
      assert (shadow_rdata == mutant_regs.rdata_q);
      assert (shadow_hrdata == mutant_hrdata);
    end
  end

  // Compare the other outputs of the boundary once both resets have ended
  always_comb begin
    if (armed) begin
      assert (original_hreadyout == mutant_hreadyout);
      assert (original_hresp == mutant_hresp);
      assert (original_trace_enable == mutant_trace_enable);
      assert (original_trig_mask == mutant_trig_mask);
      assert (original_cfg_write == mutant_cfg_write);
      assert (original_cfg_wdata == mutant_cfg_wdata);
    end
  end
`else
  // Compare the read data once both resets have ended
  // A free bit index, chosen again in every step, covers all 32 bits. abc pdr
  // proves this form in about a minute for eight bits, where the 32-bit
  // compare ran for more than ten minutes without a result.
  always_comb begin
    if (armed) begin
      assert (original_hrdata[bit_index] == shadow_hrdata[bit_index]);
    end
  end

  // Split the bits into four tasks of eight, which run in parallel
`ifdef READ_QUARTER
  always_comb begin
    assume (bit_index[4:3] == 2'(`READ_QUARTER));
  end
`endif
`endif

endmodule
