// ===========================================================================
// pfl_scan_tb.sv : shift test of every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module pfl_scan_tb;

  // chain count, lengths and the flop probes, written from scan_chains.txt
  `include "pfl_scan_chains.svh"

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  WINDOW       = 12;
  localparam int  REPORT_LIMIT = 8;

  function automatic int longest();
    int result;

    result = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int MAX_LENGTH = longest();
  localparam int CYCLES     = 2 * MAX_LENGTH + WINDOW;

  // =========================================================================
  // Ports and design
  // =========================================================================

  // Both clocks come from one source, so the pclk segment, the lockup
  // latch and the clk segment see the same edges, as in shift mode.
  logic       shift_clk = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  pfl_linker dut (
    .clk         (shift_clk),
    .rst_n       (1'b1),
    .pclk        (shift_clk),
    .presetn     (1'b1),
    .trk_valid   (2'b00),
    .trk_start   (1'b0),
    .trk_data    (128'd0),
    .clu_valid   (2'b00),
    .clu_start   (1'b0),
    .clu_data    (128'd0),
    .cand_valid  (),
    .cand_last   (),
    .cand_data   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Patterns
  // =========================================================================

  // Each chain gets its own phase of a 12-bit maximal-length sequence
  // (x^12 + x^6 + x^4 + x + 1). No 12-bit window repeats within the 4095-bit
  // period, so every flop sees a different sequence over the probe cycles,
  // and a returned stream can only line up at one delay.
  bit   sent            [CHAIN_COUNT][CYCLES];
  logic seen            [CHAIN_COUNT][CYCLES];
  int   misplaced       [CHAIN_COUNT];
  int   first_misplaced [CHAIN_COUNT];
  int   errors = 0;
  int   probes = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [11:0] state;

      state = 12'hACE ^ 12'(chain * 12'h13B);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = state[11];
        state = {state[10:0], state[11] ^ state[5] ^ state[3] ^ state[0]};
      end
    end
  end

  task automatic report_error(input string text);
    errors++;
    $display("ERROR  %s", text);
  endtask

  // After n shifts the flop at stage s holds the bit sent in cycle n - 1 - s.
  task automatic check_flop(input int chain, input int stage, input logic value, input int cycle);
    logic expected;

    probes++;
    expected = sent[chain][cycle - 1 - stage];
    if (value !== expected) begin
      if (misplaced[chain] == 0 || stage < first_misplaced[chain]) begin
        first_misplaced[chain] = stage;
      end
      misplaced[chain]++;
      if (misplaced[chain] <= REPORT_LIMIT) begin
        report_error($sformatf("chain %0d stage %0d after %0d shifts: flop holds %b, expected %b",
                               chain, stage, cycle, value, expected));
      end
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  // Data changes and scan_out is sampled a quarter period before the rising
  // edge, after the lockup latch has followed the low phase.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = sent[chain][cycle];
      end
      if (cycle >= MAX_LENGTH && cycle < MAX_LENGTH + WINDOW) begin
        probe_flops(cycle);
      end
      #(SHIFT_PERIOD / 4.0);
      shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      shift_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      judge_chain(chain);
    end
    $display("checked %0d chains over %0d shifts and %0d flop probes", CHAIN_COUNT, CYCLES, probes);
    if (errors == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $error("SCAN SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

  // =========================================================================
  // Scan outputs
  // =========================================================================

  // The chain must return the sequence it was sent, its length plus the
  // window, after exactly its length. On a mismatch the stream is searched
  // for the delay at which it does line up.
  function automatic bit lines_up(input int chain, input int delay, input int count);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      if (seen[chain][delay + bit_index] !== sent[chain][bit_index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge_chain(input int chain);
    int length;
    int count;
    int unknown;
    int ones;
    int delay;

    length = CHAIN_LENGTH[chain];
    count  = length + WINDOW;
    if (misplaced[chain] > 0) begin
      report_error($sformatf("chain %0d differs from scan_chains.txt: %0d wrong flop probes, the first at stage %0d",
                             chain, misplaced[chain], first_misplaced[chain]));
    end
    if (lines_up(chain, length, count)) begin
      $display("chain %0d: %0d stages, %0d bits returned in order", chain, length, count);
      return;
    end

    unknown = 0;
    ones    = 0;
    for (int cycle = length; cycle < length + count; cycle++) begin
      unknown += $isunknown(seen[chain][cycle]) ? 1 : 0;
      ones    += seen[chain][cycle] === 1'b1 ? 1 : 0;
    end
    delay = -1;
    for (int trial = 0; trial + 4 * WINDOW <= CYCLES && delay < 0; trial++) begin
      if (lines_up(chain, trial, CYCLES - trial < count ? CYCLES - trial : count)) begin
        delay = trial;
      end
    end

    if (unknown == count) begin
      report_error($sformatf("chain %0d broken: scan_out[%0d] stays unknown", chain, chain));
    end else if (ones == 0 || ones == count) begin
      report_error($sformatf("chain %0d broken: scan_out[%0d] stays at %0d", chain, chain, ones > 0));
    end else if (delay >= 0) begin
      report_error($sformatf("chain %0d has %0d stages, scan_chains.txt lists %0d flops",
                             chain, delay, length));
    end else begin
      for (int bit_index = 0; bit_index < count; bit_index++) begin
        if (seen[chain][length + bit_index] !== sent[chain][bit_index]) begin
          report_error($sformatf("chain %0d corrupts the pattern: bit %0d returns %b, sent %b (%0d unknown)",
                                 chain, bit_index, seen[chain][length + bit_index],
                                 sent[chain][bit_index], unknown));
          break;
        end
      end
    end
  endtask

endmodule
