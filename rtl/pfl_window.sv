// ===========================================================================
// pfl_window.sv : cluster window of three bins and prefetch
// ===========================================================================

module pfl_window
  import pfl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic [CLU_SLOTS/2-1:0]           load,
  input  logic [3:0][21:0]                 load_position,
  input  logic                             shift,
  input  logic                             first,
  input  logic                             enter_half,
  input  logic [CLU_SLOTS-1:0]             enter_valid,
  input  logic [CLU_SLOTS-1:0]             first_valid,
  output logic [WINDOW-1:0]                win_valid,
  output logic [WINDOW-1:0][10:0]          win_eta,
  output logic [WINDOW-1:0][10:0]          win_phi
);

  // ---------------------------------------------------------------------------
  // Prefetch, one bin of each parity
  // ---------------------------------------------------------------------------

  // Only {phi, eta} is kept. load_position is indexed by store bank
  // {bin[0], slot[0]}.
  logic [1:0][CLU_SLOTS-1:0][21:0] prefetch;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar i = 0; i < CLU_SLOTS / 2; i++) begin : g_pair
      logic             pair_clk;
      logic [1:0][21:0] pair;

      pfl_clock_gate u_gate (
        .clk       (clk),
        .enable    (load[i]),
        .test_mode (test_mode),
        .gated_clk (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair <= load_position[2*h+1 -: 2];
      end

      assign prefetch[h][2*i+1 -: 2] = pair;
    end
  end

  // ---------------------------------------------------------------------------
  // Window, bins b-1, b and b+1
  // ---------------------------------------------------------------------------

  logic [2:0][CLU_SLOTS-1:0][21:0] cluster;
  logic [2:0][CLU_SLOTS-1:0]       valid;
  logic                            shift_clk;

  // open in reset for the valid bits, as in the register file
  pfl_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift || !rst_n),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  // The first shift of a sweep takes both bins of pair 0, with bin -1
  // empty.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= first ? '0 : valid[1];
      valid[1] <= first ? first_valid : valid[2];
      valid[2] <= enter_valid;
    end
  end

  always_ff @(posedge shift_clk) begin
    cluster[0] <= cluster[1];
    cluster[1] <= first ? prefetch[0] : cluster[2];
    cluster[2] <= prefetch[enter_half];
  end

  // window index 12 * k + slot
  for (genvar k = 0; k < 3; k++) begin : g_bin
    for (genvar s = 0; s < CLU_SLOTS; s++) begin : g_slot
      assign win_valid[CLU_SLOTS*k+s] = valid[k][s];
      assign win_eta[CLU_SLOTS*k+s]   = cluster[k][s][10:0];
      assign win_phi[CLU_SLOTS*k+s]   = cluster[k][s][21:11];
    end
  end

endmodule
