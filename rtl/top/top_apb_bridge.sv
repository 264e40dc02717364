module top_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  // request from the pclk side, held while its toggle crosses
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [3:0]  req_window,
  input  logic [11:0] req_word,
  input  logic [31:0] req_wdata,

  // answer to the pclk side
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  // readiness of both sides
  input  logic        pclk_ready,
  output logic        phy_ready,

  // access towards the bus master
  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_window,
  output logic [11:0] access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,

  // interrupt events towards pclk
  input  logic        sequence_done,
  input  logic        sequence_error,
  input  logic        timer_error,
  output logic        event_toggle,
  output logic [2:0]  event_data,
  input  logic        event_ack
);

  logic        apb_reset_view_n;
  logic        apb_reset_wait;
  logic        pclk_ready_sync;
  logic        req_sync;
  logic        req_seen;
  logic        event_ack_sync;
  logic [1:0]  settle;
  logic        apb_up;
  logic        link_up;
  logic        capture;
  logic        orphan;
  logic        answer;
  logic [2:0]  event_pending;
  logic [2:0]  event_new;
  logic        event_send;
  logic        access_clk;
  logic        answer_clk;

  // pclk domain reset, seen at once on assertion
  reset_sync u_apb_reset_view (
    .clk       (clk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_view_n)
  );

  sync_2ff u_pclk_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pclk_ready),
    .q     (pclk_ready_sync)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_event_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (event_ack),
    .q     (event_ack_sync)
  );

  // own readiness, two cycles after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // a presetn pulse can end before the pclk side's registers clear at its next edge, so
  // the view stays down until pclk_ready has been seen low; pclk_ready rises again only
  // two pclk cycles after that side's release, when the request toggle's change has crossed
  always_ff @(posedge clk) begin
    if (!apb_reset_view_n) begin
      apb_reset_wait <= 1'b1;
    end else if (!pclk_ready_sync) begin
      apb_reset_wait <= 1'b0;
    end
  end

  assign phy_ready = settle[1];
  assign apb_up = apb_reset_view_n & pclk_ready_sync & !apb_reset_wait;
  assign link_up = phy_ready & apb_up;

  assign capture = link_up & !access_valid & (req_sync != req_seen);
  assign answer = access_done & !orphan & apb_up;

  // the record follows the request toggle while either side is not ready, so
  // that a request from before a reset is never served after it
  always_ff @(posedge clk) begin
    if (!link_up | capture) begin
      req_seen <= req_sync;
    end
  end

  // access in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      orphan <= 1'b0;
    end else begin
      if (capture) begin
        access_valid <= 1'b1;
      end else if (access_done) begin
        access_valid <= 1'b0;
      end
      if (access_done) begin
        orphan <= 1'b0;
      end else if (access_valid & !apb_up) begin
        orphan <= 1'b1;
      end
    end
  end

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_window <= req_window;
    access_word <= req_word;
    access_wdata <= req_wdata;
  end

  // no answer for an access whose pclk side was reset meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= !ack_toggle;
    end
  end

  clock_gate u_answer_gate (
    .clk     (clk),
    .en      (answer),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_error <= access_error;
    ack_rdata <= access_rdata;
  end

  // interrupt events, one message in flight, dropped while the link is down
  assign event_new = {timer_error, sequence_error, sequence_done};
  assign event_send = link_up & (event_ack_sync == event_toggle) & (event_pending != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_toggle <= 1'b0;
      event_pending <= '0;
      event_data <= '0;
    end else begin
      if (!link_up) begin
        event_pending <= '0;
      end else if (event_send) begin
        event_pending <= event_new;
      end else begin
        event_pending <= event_pending | event_new;
      end
      if (event_send) begin
        event_toggle <= !event_toggle;
        event_data <= event_pending;
      end
    end
  end

endmodule
