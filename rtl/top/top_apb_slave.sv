module top_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        phy_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // apb3
  input  logic        psel,
  input  logic        pwrite,
  input  logic [17:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request to the phy_clk side
  output logic        req_toggle,
  output logic        req_write,
  output logic [3:0]  req_window,
  output logic [11:0] req_word,
  output logic [31:0] req_wdata,

  // answer from the phy_clk side
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,

  // readiness of both sides
  output logic        pclk_ready,
  input  logic        phy_ready,
  output logic        link_up,
  output logic        phy_reset_view_n,

  // interrupt registers
  output logic        irq_status_write,
  output logic        irq_enable_write,
  input  logic [3:0]  irq_status,
  input  logic [3:0]  irq_enable,
  output logic        error_end
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        phy_ready_sync;
  logic        ack_sync;
  logic        ack_seen;
  logic [1:0]  settle;
  logic        phy_up;
  logic        capture;
  logic        local_error;
  logic        irq_access;
  logic        quiet;
  logic        reset_met;
  logic        reset_hit;
  logic        issue;
  logic        end_local;
  logic        end_reset;
  logic        end_answer;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        ready_q;
  logic        error_q;
  logic        hold_clk;
  logic        data_clk;

  // phy_clk domain reset, seen at once on assertion
  reset_sync u_phy_reset_view (
    .clk       (pclk),
    .rst_in_n  (phy_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (phy_reset_view_n)
  );

  sync_2ff u_phy_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (phy_ready),
    .q     (phy_ready_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // own readiness, two cycles after reset
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign pclk_ready = settle[1];
  assign phy_up = phy_reset_view_n & phy_ready_sync;
  assign link_up = pclk_ready & phy_up;

  // request decode from the held fields
  assign local_error = (req_window > 4'd9) | ((req_window == 4'd9) & !req_write);
  assign irq_access = (req_window == 4'd0) & (req_word[11:1] == 11'h003);
  assign quiet = (ack_sync == ack_seen);

  // a phy_clk access that the reset view meets at any edge while it is pending,
  // the edge that takes it included, ends with an error
  assign reset_hit = reset_met | !phy_reset_view_n;

  assign capture = (state == IDLE) & psel;
  assign end_local = (state == DECIDE) & (local_error | irq_access);
  assign end_reset = ((state == DECIDE) & !end_local & reset_hit)
                   | ((state == WAIT) & (reset_hit | !phy_ready_sync));
  assign end_answer = (state == WAIT) & !end_reset & !quiet;
  assign issue = (state == DECIDE) & !end_local & !reset_hit & link_up & quiet;
  assign respond = end_local | end_reset | end_answer;
  assign respond_error = (end_local & local_error) | end_reset | (end_answer & ack_error);

  assign irq_status_write = end_local & irq_access & req_write & !req_word[0];
  assign irq_enable_write = end_local & irq_access & req_write & req_word[0];
  assign error_end = respond & respond_error;

  always_comb begin
    respond_data = '0;
    if (end_answer & !ack_error & !req_write) begin
      respond_data = ack_rdata;
    end else if (end_local & irq_access & !req_write) begin
      respond_data = {28'd0, req_word[0] ? irq_enable : irq_status};
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_met <= 1'b0;
    end else begin
      reset_met <= ((state != IDLE) & reset_met) | !phy_reset_view_n;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (issue) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (respond) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  // The record restarts at 0 while the phy_clk reset is seen, because that reset
  // clears the answer toggle. A toggle still in the synchronizer then shows as a
  // change after the release and holds off the next request until it has passed.
  // Otherwise the record follows the toggle, so that a stray answer is dropped
  // whenever no access waits for it.
  always_ff @(posedge pclk) begin
    if (!phy_reset_view_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // apb outputs
  // The reset view falls at once with presetn, while the registers clear only at
  // the next edge, so the view also gates the outputs to keep them 0 for the
  // whole reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= respond;
      error_q <= respond & respond_error;
    end
  end

  assign pready = ready_q & rst_n;
  assign pslverr = error_q & rst_n;

  clock_gate u_data_gate (
    .clk     (pclk),
    .en      (respond | !rst_n),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= respond_data;
    end
  end

  // request fields, held while the toggle crosses
  clock_gate u_hold_gate (
    .clk     (pclk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= pwrite;
    req_window <= paddr[17:14];
    req_word <= paddr[13:2];
    req_wdata <= pwdata;
  end

endmodule
