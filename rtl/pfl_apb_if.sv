// ===========================================================================
// pfl_apb_if.sv : APB3 slave and handshake into the core clock
// ===========================================================================

module pfl_apb_if (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [23:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [23:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // handshake, each signal driven from a register in its own domain
  logic req;
  logic ack;
  logic flag;
  logic flag_ack;

  logic req_core;
  logic flag_ack_core;
  logic ack_apb;
  logic flag_apb;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FAIL,
    DONE,
    HOLD
  } state_t;

  state_t      state;
  logic        access;
  logic        write_held;
  logic [11:0] addr_held;
  logic [23:0] wdata_held;
  logic [31:0] rdata_held;
  logic        error_held;

  pfl_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_apb)
  );

  pfl_sync u_flag_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (flag),
    .q     (flag_apb)
  );

  // A transfer is taken from its setup phase, and completes only when its
  // access phase has been seen. The port inputs arrive through registers,
  // so a finished transfer is still seen for one cycle after apb_pready
  // (HOLD).
  assign access = apb_psel && apb_penable;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      flag_ack    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (flag_apb || flag_ack) begin
              state <= FAIL;
            end else if (!ack_apb) begin
              req   <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (flag_apb) begin
            req   <= 1'b0;
            state <= FAIL;
          end else if (ack_apb && access) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= error_held;
            state       <= DONE;
          end
        end
        FAIL: begin
          if (access) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end
        end
        DONE: begin
          state <= HOLD;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // the flag is acknowledged with the request low
      if (!flag_apb) begin
        flag_ack <= 1'b0;
      end else if (!req && state != WAIT) begin
        flag_ack <= 1'b1;
      end
    end
  end

  // Held for the core while the request is up, and never reset, so that
  // a request the core is taking survives a reset of this side.
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && !flag_apb && !flag_ack && !ack_apb) begin
      write_held <= apb_pwrite;
      addr_held  <= apb_paddr;
      wdata_held <= apb_pwdata;
    end
  end

  // read data is stable in the core while ack is up
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (state == WAIT && ack_apb && access && !flag_apb) begin
      apb_prdata <= rdata_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  pfl_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_core)
  );

  pfl_sync u_flag_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flag_ack),
    .q     (flag_ack_core)
  );

  // After a core reset the flag is up, and no request is taken until the
  // APB side has acknowledged it with its request low.
  assign reg_access = !flag && req_core && !ack;
  assign reg_write  = write_held;
  assign reg_addr   = addr_held;
  assign reg_wdata  = wdata_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b1;
      ack  <= 1'b0;
    end else begin
      if (flag && flag_ack_core && !req_core) begin
        flag <= 1'b0;
      end
      if (reg_access) begin
        ack <= 1'b1;
      end else if (!req_core) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access) begin
      rdata_held <= reg_rdata;
      error_held <= reg_error;
    end
  end

endmodule
