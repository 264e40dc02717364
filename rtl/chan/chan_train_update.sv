module chan_train_update (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        move,
  input  logic        write_lines,
  output logic        done,
  output logic [17:0] unreach,
  output logic [1:0]  written,

  // centres from the lanes, four cycles after the pin
  output logic [3:0]  pin,
  input  logic [11:0] centre0,
  input  logic        centre_ok0,
  input  logic [11:0] centre1,
  input  logic        centre_ok1,

  // drift moves from the lanes
  input  logic [1:0]  exceed,
  input  logic [7:0]  move0,
  input  logic [7:0]  move1,

  // shadow registers
  output logic [7:0]  shadow_rd_index,
  input  logic [11:0] shadow_rd_data,
  output logic        shadow_wr,
  output logic [7:0]  shadow_index,
  output logic [11:0] shadow_data
);

  logic             running;
  logic             lane;
  logic [3:0]       valid_q;
  logic [3:0]       lane_q;
  logic [3:0][3:0]  pin_q;
  logic [11:0]      position;
  logic [7:0]       step;
  logic [13:0]      moved;
  logic [13:0]      moved_q;
  logic [13:0]      moved_q2;
  logic [11:0]      result;
  logic             result_ok;
  logic             result_bad;
  logic [8:0]       pin_mask;
  logic             moving;

  assign shadow_rd_index = {1'b0, lane, 1'b0, write_lines, pin};

  // lane 0 pins 0 to 8, then lane 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane <= 1'b0;
      pin <= '0;
      valid_q <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        lane <= 1'b0;
        pin <= '0;
      end else if (running) begin
        if (pin == 4'd8) begin
          pin <= '0;
          lane <= 1'b1;
          running <= !lane;
        end else begin
          pin <= pin + 4'd1;
        end
      end
      valid_q <= {valid_q[2:0], running};
    end
  end

  // drift move: shadow read, add, two registers to meet the centres
  assign step = lane_q[0] ? move1 : move0;

  always_ff @(posedge clk) begin
    lane_q <= {lane_q[2:0], lane};
    pin_q <= {pin_q[2:0], pin};
    position <= shadow_rd_data;
    moved <= {2'b00, position} + {{6{step[7]}}, step};
    moved_q <= moved;
    moved_q2 <= moved_q;
  end

  // a lane moves when it exceeds its threshold with a move of at least one code
  assign moving = exceed[lane_q[3]] && (lane_q[3] ? move1 : move0) != 8'd0;

  always_comb begin
    if (move) begin
      result = moved_q2[11:0];
      result_ok = moving && moved_q2[13:12] == 2'b00;
      result_bad = moving && moved_q2[13:12] != 2'b00;
    end else begin
      result = lane_q[3] ? centre1 : centre0;
      result_ok = lane_q[3] ? centre_ok1 : centre_ok0;
      result_bad = !result_ok;
    end
  end

  assign pin_mask = 9'd1 << pin_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_wr <= 1'b0;
      shadow_index <= '0;
      shadow_data <= '0;
      unreach <= '0;
      written <= '0;
      done <= 1'b0;
    end else begin
      shadow_wr <= valid_q[3] && result_ok;
      shadow_index <= valid_q[3] ? {1'b0, lane_q[3], 1'b0, write_lines, pin_q[3]} : 8'd0;
      shadow_data <= valid_q[3] ? result : 12'd0;
      done <= valid_q[3] && !valid_q[2];
      if (start) begin
        unreach <= '0;
        written <= '0;
      end else if (valid_q[3]) begin
        if (result_bad) begin
          if (lane_q[3]) begin
            unreach[17:9] <= unreach[17:9] | pin_mask;
          end else begin
            unreach[8:0] <= unreach[8:0] | pin_mask;
          end
        end
        if (result_ok) begin
          written[lane_q[3]] <= 1'b1;
        end
      end
    end
  end

endmodule
