module chan_rd_fifo #(
  parameter int DEPTH = 8
) (
  // capture side
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        scan_en,
  input  logic [63:0] rx_dq,
  input  logic [7:0]  rx_dmi,
  input  logic        rx_valid,

  // read side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic [3:0]  offset,
  output logic        restart_done,
  output logic        rd_valid,
  output logic [71:0] rd_data
);

  localparam int PTR_WIDTH = $clog2(DEPTH);

  // write pointer and restart marker
  logic [DEPTH-1:0] write_select;
  logic             marker;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      write_select <= DEPTH'(1);
      marker       <= 1'b0;
    end else begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (write_select[0]) begin
        marker <= 1'b1;
      end
    end
  end

  // entries, one clock gate each
  logic [72:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [72:0] data;

    clock_gate u_gate (
      .clk     (rclk),
      .en      (write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {rx_valid, rx_dmi, rx_dq};
    end

    assign entry[i] = data;
  end

  // marker crossing
  logic marker_sync;

  sync_2ff u_marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (marker),
    .q     (marker_sync)
  );

  // a marker still high from before a capture reset must not restart the lane,
  // so the edge detector leaves reset as if it had already seen one
  logic marker_seen;
  logic arrive;

  assign arrive = marker_sync & !marker_seen;

  // read pointer
  // on arrival the pointer is set for the edge after next, which places entry 0
  // offset-2 edges after the arrival edge; an offset change moves the pointer
  // by the difference one cycle later, through the registered shift
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH-1:0] shift;
  logic [3:0]           offset_applied;
  logic                 restarted;
  logic [5:0]           restart_sum;
  logic [5:0]           shift_sum;
  logic [5:0]           step_sum;
  logic [PTR_WIDTH-1:0] restart_ptr;
  logic [PTR_WIDTH-1:0] shift_next;
  logic [PTR_WIDTH-1:0] step_ptr;

  assign restart_sum = 6'(4 + DEPTH) - 6'(offset);
  assign shift_sum   = 6'(offset_applied) + 6'(DEPTH) - 6'(offset);
  assign step_sum    = 6'(read_ptr) + 6'(shift) + 6'd1;

  assign restart_ptr = PTR_WIDTH'(restart_sum >= 6'(DEPTH) ? restart_sum - 6'(DEPTH) : restart_sum);
  assign shift_next  = PTR_WIDTH'(shift_sum >= 6'(DEPTH) ? shift_sum - 6'(DEPTH) : shift_sum);
  assign step_ptr    = PTR_WIDTH'(step_sum >= 6'(DEPTH) ? step_sum - 6'(DEPTH) : step_sum);

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      marker_seen    <= 1'b1;
      restarted      <= 1'b0;
      read_ptr       <= '0;
      shift          <= '0;
      offset_applied <= offset;
    end else begin
      marker_seen    <= marker_sync;
      offset_applied <= offset;
      if (arrive) begin
        restarted <= 1'b1;
        read_ptr  <= restart_ptr;
        shift     <= '0;
      end else begin
        read_ptr  <= step_ptr;
        shift     <= shift_next;
      end
    end
  end

  assign restart_done = restarted;

  // read register
  logic [72:0] read_entry;

  assign read_entry = entry[read_ptr];

  always_ff @(posedge clk) begin
    rd_data <= read_entry[71:0];
    if (!lane_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_entry[72] & restarted;
    end
  end

endmodule
