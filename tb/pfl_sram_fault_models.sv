// ===========================================================================
// pfl_sram_fault_models.sv : SRAM macro models with one injected fault
// ===========================================================================

package pfl_fault_pkg;

  // instances that took the fault, and reads that differ from a good macro
  int placed  = 0;
  int exposed = 0;

endpackage

// ===========================================================================
// Array with up to two ports and one fault
// ===========================================================================

module pfl_fault_array #(
  parameter int WIDTH = 64,
  parameter int ADDR  = 8
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [ADDR-1:0]  a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [ADDR-1:0]  b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout
);

  localparam int WORDS = 2 ** ADDR;

  typedef enum {
    NO_FAULT, STUCK0, STUCK1, RISE, FALL, ADDRESS, INVERT, IDEMPOTENT, STATE
  } kind_t;

  logic [WIDTH-1:0] cells [WORDS];
  logic [WIDTH-1:0] good  [WORDS];

  kind_t kind       = NO_FAULT;
  int    victim     = 0;
  int    victim_bit = 0;
  int    other      = 0;
  int    other_bit  = 0;
  bit    edge_up    = 1'b1;
  logic  value      = 1'b0;
  logic  state      = 1'b0;

  // ---------------------------------------------------------------------------
  // Placement
  // ---------------------------------------------------------------------------

  // The fault goes into the one instance whose path ends in +fault_macro.
  // For the coupling kinds (invert, idempotent, state), +fault_addr and
  // +fault_bit name the victim and +fault_other and +fault_other_bit the
  // aggressor. An address fault sends every access of +fault_addr to
  // +fault_other.

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic int number(input string name, input int limit);
    int result;

    if (!$value$plusargs({name, "=%d"}, result)) begin
      $fatal(1, "fault model: +%s is missing", name);
    end
    if (result < 0 || result >= limit) begin
      $fatal(1, "fault model: +%s=%0d is outside 0 to %0d", name, result, limit - 1);
    end
    return result;
  endfunction

  initial begin
    string name;
    string macro;
    string edge_name;

    if ($value$plusargs("fault=%s", name)) begin
      if (!$value$plusargs("fault_macro=%s", macro)) begin
        $fatal(1, "fault model: +fault without +fault_macro");
      end else if (ends_with($sformatf("%m"), {".", macro, ".u_array"})) begin
        case (name)
          "stuck0":     kind = STUCK0;
          "stuck1":     kind = STUCK1;
          "rise":       kind = RISE;
          "fall":       kind = FALL;
          "address":    kind = ADDRESS;
          "invert":     kind = INVERT;
          "idempotent": kind = IDEMPOTENT;
          "state":      kind = STATE;
          default:      $fatal(1, "fault model: unknown fault kind %s", name);
        endcase

        victim = number("fault_addr", WORDS);
        if (kind == ADDRESS) begin
          other = number("fault_other", WORDS);
        end else begin
          victim_bit = number("fault_bit", WIDTH);
        end
        if (kind inside {INVERT, IDEMPOTENT, STATE}) begin
          other     = number("fault_other", WORDS);
          other_bit = number("fault_other_bit", WIDTH);
        end
        if (kind inside {INVERT, IDEMPOTENT}) begin
          if (!$value$plusargs("fault_edge=%s", edge_name) || (edge_name != "up" && edge_name != "down")) begin
            $fatal(1, "fault model: +fault_edge must be up or down");
          end
          edge_up = edge_name == "up";
        end
        if (kind inside {IDEMPOTENT, STATE}) begin
          value = 1'(number("fault_value", 2));
        end
        if (kind == STATE) begin
          state = 1'(number("fault_state", 2));
        end

        if (kind != NO_FAULT) begin
          pfl_fault_pkg::placed++;
          $display("fault model: %s in %s, word %0d bit %0d, other word %0d bit %0d",
                   name, macro, victim, victim_bit, other, other_bit);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  function automatic int target_of(input int address);
    return kind == ADDRESS && address == victim ? other : address;
  endfunction

  function automatic logic [WIDTH-1:0] read_word(input int address);
    logic [WIDTH-1:0] word;
    int               target;

    target = target_of(address);
    word   = cells[target];
    if (target == victim) begin
      case (kind)
        STUCK0:  word[victim_bit] = 1'b0;
        STUCK1:  word[victim_bit] = 1'b1;
        STATE:   if (cells[other][other_bit] === state) word[victim_bit] = value;
        default: ;
      endcase
    end

    if (word !== good[address]) begin
      pfl_fault_pkg::exposed++;
    end
    return word;
  endfunction

  // Both arrays take their new words as nonblocking updates, so a read on
  // the other port at the same edge sees the old contents.
  task automatic write_word(
    input  int               address,
    input  logic [WIDTH-1:0] din,
    input  logic [WIDTH-1:0] bm,
    output logic [WIDTH-1:0] written
  );
    logic [WIDTH-1:0] old;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] coupled;
    int               target;
    bit               hit;

    good[address] <= (good[address] & ~bm) | (din & bm);

    target = target_of(address);
    old    = cells[target];
    next   = (old & ~bm) | (din & bm);

    if (target == victim) begin
      case (kind)
        STUCK0: next[victim_bit] = 1'b0;
        STUCK1: next[victim_bit] = 1'b1;
        RISE:   if (old[victim_bit] === 1'b0) next[victim_bit] = 1'b0;
        FALL:   if (old[victim_bit] === 1'b1) next[victim_bit] = 1'b1;
        default: ;
      endcase
    end

    // aggressor transition
    hit = 1'b0;
    if (kind inside {INVERT, IDEMPOTENT} && target == other) begin
      hit = edge_up ? old[other_bit] === 1'b0 && next[other_bit] === 1'b1
                    : old[other_bit] === 1'b1 && next[other_bit] === 1'b0;
    end
    if (hit) begin
      coupled = victim == target ? next : cells[victim];
      coupled[victim_bit] = kind == INVERT ? ~coupled[victim_bit] : value;
      if (victim == target) begin
        next = coupled;
      end else begin
        cells[victim] <= coupled;
      end
    end

    cells[target] <= next;
    written = next;
  endtask

  // a write with the read enable also set returns the written word
  always @(posedge a_clk) begin
    logic [WIDTH-1:0] written;

    if (a_men && a_wen) begin
      write_word(int'(a_addr), a_din, a_bm, written);
      if (a_ren) begin
        a_dout <= written;
      end
    end else if (a_men && a_ren) begin
      a_dout <= read_word(int'(a_addr));
    end
  end

  always @(posedge b_clk) begin
    logic [WIDTH-1:0] written;

    if (b_men && b_wen) begin
      write_word(int'(b_addr), b_din, b_bm, written);
      if (b_ren) begin
        b_dout <= written;
      end
    end else if (b_men && b_ren) begin
      b_dout <= read_word(int'(b_addr));
    end
  end

endmodule

// ===========================================================================
// Single-port macros
// ===========================================================================

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  pfl_fault_array #(.WIDTH(64), .ADDR(8)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr ('0),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout ()
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  pfl_fault_array #(.WIDTH(64), .ADDR(6)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr ('0),
    .b_din  ('0),
    .b_bm   ('0),
    .b_dout ()
  );

endmodule

// ===========================================================================
// Two-port macro
// ===========================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  pfl_fault_array #(.WIDTH(32), .ADDR(8)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .b_men  (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM : B_BM),
    .b_dout (B_DOUT)
  );

endmodule
