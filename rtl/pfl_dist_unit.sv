// ===========================================================================
// pfl_dist_unit.sv : window test and squared distance to one cluster
// ===========================================================================

module pfl_dist_unit (
  input  logic               clk_stage1,
  input  logic               clk_stage2,
  input  logic               clk_stage3,
  input  logic               cluster_valid,
  input  logic        [10:0] cluster_eta,
  input  logic        [10:0] cluster_phi,
  input  logic signed [10:0] track_eta,
  input  logic signed [10:0] track_phi,
  input  logic        [10:0] win_eta,
  input  logic        [10:0] win_phi,
  output logic               near,
  output logic        [22:0] distance
);

  // ---------------------------------------------------------------------------
  // Stage 1: cluster capture
  // ---------------------------------------------------------------------------

  logic               valid_1;
  logic signed [10:0] eta_1;
  logic signed [10:0] phi_1;

  always_ff @(posedge clk_stage1) begin
    valid_1 <= cluster_valid;
    eta_1   <= cluster_eta;
    phi_1   <= cluster_phi;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: magnitudes with phi wrap
  // ---------------------------------------------------------------------------

  // the track comes from stage 1 registers of the lane
  logic [10:0] eta_gap;
  logic [10:0] phi_gap;
  logic [9:0]  phi_fold;
  logic [9:0]  phi_size;

  assign eta_gap = (track_eta >= eta_1) ? 11'(track_eta - eta_1) : 11'(eta_1 - track_eta);
  assign phi_gap = (track_phi >= phi_1) ? 11'(track_phi - phi_1) : 11'(phi_1 - track_phi);

  // The wrap of dphi_raw by 1440 is taken on its magnitude. A gap above 720
  // leaves |dphi| = |1440 - gap|, which is the same as wrapping the signed
  // difference for every gap from 0 to 2047, including exactly 720.
  assign phi_fold = (phi_gap >= 11'd1440) ? 10'(phi_gap - 11'd1440) : 10'(11'd1440 - phi_gap);
  assign phi_size = (phi_gap <= 11'd720) ? phi_gap[9:0] : phi_fold;

  logic        valid_2;
  logic [10:0] eta_size_2;
  logic [9:0]  phi_size_2;

  always_ff @(posedge clk_stage2) begin
    valid_2    <= valid_1;
    eta_size_2 <= eta_gap;
    phi_size_2 <= phi_size;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: window test and squared distance
  // ---------------------------------------------------------------------------

  // The window test sits beside the squares, so that the track's wide
  // fan-out in stage 2 carries only the subtraction. The limits come from
  // stage 2 registers of the lane.

  // d2 never exceeds 2047^2 + 720^2 = 4,708,609, so its top bit of 24 is
  // always 0 and is left out
  logic [21:0] eta_square;
  logic [19:0] phi_square;

  assign eta_square = {11'd0, eta_size_2} * {11'd0, eta_size_2};
  assign phi_square = {10'd0, phi_size_2} * {10'd0, phi_size_2};

  always_ff @(posedge clk_stage3) begin
    near     <= valid_2 && (eta_size_2 <= win_eta) && ({1'b0, phi_size_2} <= win_phi);
    distance <= {1'b0, eta_square} + {3'd0, phi_square};
  end

endmodule
