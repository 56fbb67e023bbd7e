// Clocks and resets for the register read proof

module regs_environment (
  input  wire long_half,
  input  wire core_reset_level,
  input  wire ahb_reset_level,
  output reg  core_clk,
  output reg  hclk,
  output reg  core_rst_n,
  output reg  hresetn,
  output reg  armed,
  output reg  first_step
);

  reg [1:0] half_steps;
  reg [5:0] core_low_edges;
  reg [3:0] ahb_low_edges;
  reg       core_released;
  reg       ahb_released;

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b0;
    first_step = 1'b1;
    half_steps = 2'd0;
    core_low_edges = 6'd0;
    ahb_low_edges = 4'd0;
    core_released = 1'b0;
    ahb_released = 1'b0;
  end

  // Toggle core_clk on every step
  // One step is half a core_clk cycle. An hclk half period lasts two or
  // three steps, so every hclk cycle spans 2 to 3 core_clk cycles in any
  // phase, with the 2.5 of 400 MHz against 1.0 GHz among them.
  always @($global_clock) begin
    core_clk <= !core_clk;
    if ((half_steps == 2'd2) || ((half_steps == 2'd1) && !long_half)) begin
      hclk <= !hclk;
      half_steps <= 2'd0;
    end else begin
      half_steps <= half_steps + 2'd1;
    end
  end

  // Count the edges seen while each reset is low
  always @($global_clock) begin
    if (core_rst_n) begin
      core_low_edges <= 6'd0;
    end else if (!core_clk && (core_low_edges != 6'd32)) begin
      core_low_edges <= core_low_edges + 6'd1;
    end
    if (hresetn) begin
      ahb_low_edges <= 4'd0;
    end else if (!hclk && ((half_steps == 2'd2) || ((half_steps == 2'd1) && !long_half))
                 && (ahb_low_edges != 4'd8)) begin
      ahb_low_edges <= ahb_low_edges + 4'd1;
    end
  end

  // Drive the resets
  // Each may fall at any step and rise only after its minimum length, 32
  // core_clk edges and 8 hclk edges. Both are low at the start.
  always @($global_clock) begin
    core_rst_n <= core_reset_level && (core_rst_n || (core_low_edges == 6'd32));
    hresetn <= ahb_reset_level && (hresetn || (ahb_low_edges == 4'd8));
  end

  // Arm the compare once both resets have ended
  always @($global_clock) begin
    core_released <= core_released || core_rst_n;
    ahb_released <= ahb_released || hresetn;
    armed <= armed || (core_released && ahb_released);
    first_step <= 1'b0;
  end

endmodule
