// ===========================================================================
// pfl_formatter.sv : candidate output frame
// ===========================================================================

module pfl_formatter
  import pfl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             evt_start,
  input  logic             evt_parity,
  input  logic [1:0]       arr_valid,
  input  logic             arr_parity,
  input  logic [1:0][63:0] arr_cand,
  input  logic [1:0]       neu_valid,
  input  logic [1:0]       neu_parity,
  input  logic [1:0][63:0] neu_cand,
  output logic [1:0]       cutoff,
  output logic [1:0]       cand_valid,
  output logic             cand_last,
  output logic [127:0]     cand_data
);

  localparam logic [7:0] ARRIVAL_FIRST = 8'(FRAME_FIRST - 1);
  localparam logic [7:0] ARRIVAL_LAST  = 8'(FRAME_LAST - 1);
  localparam logic [7:0] CUTOFF        = 8'(NEUTRAL_LAST + 1);
  localparam logic [7:0] IDLE          = 8'hFF;

  // ---------------------------------------------------------------------------
  // Event cycle of each parity
  // ---------------------------------------------------------------------------

  // The count holds at 255 once an event is past its frame. Events of one
  // parity are at least 256 cycles apart.
  logic [1:0][7:0] event_cycle;
  logic [1:0]      in_frame;
  logic [1:0]      frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cycle <= {IDLE, IDLE};
      cutoff      <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (evt_start && evt_parity == parity[0]) begin
          event_cycle[parity] <= 8'd2;
        end else if (event_cycle[parity] != IDLE) begin
          event_cycle[parity] <= event_cycle[parity] + 8'd1;
        end
        cutoff[parity] <= ~(evt_start && evt_parity == parity[0]) && event_cycle[parity] == CUTOFF - 8'd1;
      end
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    assign in_frame[parity]  = event_cycle[parity] >= ARRIVAL_FIRST && event_cycle[parity] <= ARRIVAL_LAST;
    assign frame_end[parity] = event_cycle[parity] == ARRIVAL_LAST;
  end

  // ---------------------------------------------------------------------------
  // Arrivals in order: lane 0, lane 1, bank 0, bank 1
  // ---------------------------------------------------------------------------

  logic [3:0]       source_valid;
  logic [3:0]       source_framed;
  logic [3:0][63:0] source_cand;
  logic [2:0]       arrivals;
  logic [63:0]      first;
  logic [63:0]      second;

  assign source_valid  = {neu_valid, arr_valid};
  assign source_cand   = {neu_cand, arr_cand};
  assign source_framed = {in_frame[neu_parity[1]], in_frame[neu_parity[0]], {2{in_frame[arr_parity]}}};

  always_comb begin
    arrivals = '0;
    first    = '0;
    second   = '0;
    for (int source = 0; source < 4; source++) begin
      first    = first | ({64{source_valid[source] && arrivals == 3'd0}} & source_cand[source]);
      second   = second | ({64{source_valid[source] && arrivals == 3'd1}} & source_cand[source]);
      arrivals = arrivals + {2'd0, source_valid[source]};
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  // Nothing checks the schedule in hardware. A third arrival or one outside
  // its frame would be lost or sent unframed, so both are asserted here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_last  <= 1'b0;
    end else begin
      a_two_arrivals : assert (arrivals <= 3'd2);
      a_in_frame     : assert ((source_valid & ~source_framed) == 4'b0);
      cand_valid <= {arrivals >= 3'd2, arrivals != 3'd0};
      cand_last  <= |frame_end;
    end
  end

  // A half of cand_data is 0 whenever its valid bit is low, and would load 0
  // again without an arrival for it. So it loads only with such an arrival
  // or while its valid bit is high, and the port sees the same values.
  logic        low_clk;
  logic        high_clk;
  logic [63:0] cand_low;
  logic [63:0] cand_high;

  pfl_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (arrivals != 3'd0 || cand_valid[0]),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  pfl_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (arrivals >= 3'd2 || cand_valid[1]),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_low <= '0;
    end else begin
      cand_low <= first;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_high <= '0;
    end else begin
      cand_high <= second;
    end
  end

  assign cand_data = {cand_high, cand_low};

endmodule
