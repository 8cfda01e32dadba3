// ===========================================================================
// pfl_mbist.sv : March C- memory test controller
// ===========================================================================

// Every macro runs the same sequence in parallel, one operation a cycle
// over addresses 0 to 255, first with a solid and then with a checkerboard
// background. Elements 3 and 4 run down, the others up.

module pfl_mbist
  import pfl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    start,
  input  logic                    invert,
  input  logic [MBIST_MACROS-1:0] fail_in,
  output mbist_cmd_t              cmd,
  output logic                    finish,
  output logic [MBIST_MACROS-1:0] fail
);

  // the last collar compare lands six cycles after the last operation
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic start_q;
  logic invert_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      invert_q <= 1'b0;
    end else begin
      start_q  <= start;
      invert_q <= invert;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic       run_clk;
  logic       active;
  logic       draining;
  logic [2:0] drain;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  pfl_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start_q || active || finish),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  // operation of the current step
  logic       down;
  logic       single;
  logic       op_write;
  logic       op_value;
  logic       last_address;

  assign down         = element == 3'd3 || element == 3'd4;
  assign single       = element == 3'd0 || element == 3'd5;
  assign op_write     = element == 3'd0 || second;
  assign op_value     = op_write ? element == 3'd1 || element == 3'd3
                                 : element == 3'd2 || element == 3'd4;
  assign last_address = down ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      draining   <= 1'b0;
      drain      <= '0;
      background <= 1'b0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      cmd        <= '0;
      finish     <= 1'b0;
      fail       <= '0;
    end else if (start_q) begin
      active     <= 1'b1;
      draining   <= 1'b0;
      drain      <= '0;
      background <= 1'b0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      cmd        <= '{run: 1'b1, invert: invert_q, default: '0};
      finish     <= 1'b0;
    end else if (active && !draining) begin
      cmd.req     <= 1'b1;
      cmd.write   <= op_write;
      cmd.addr    <= address;
      cmd.value   <= op_value;
      cmd.board   <= background;

      if (!single && !second) begin
        second <= 1'b1;
      end else if (!last_address) begin
        second  <= 1'b0;
        address <= down ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        second  <= 1'b0;
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
      end else if (!background) begin
        background <= 1'b1;
        element    <= '0;
        address    <= '0;
      end else begin
        draining <= 1'b1;
      end
    end else if (active) begin
      cmd.req <= 1'b0;
      drain   <= drain + 3'd1;

      if (drain == DRAIN_LAST) begin
        active  <= 1'b0;
        cmd     <= '0;
        finish  <= 1'b1;
        fail    <= fail_in;
      end
    end else begin
      finish <= 1'b0;
    end
  end

endmodule
