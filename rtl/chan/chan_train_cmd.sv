module chan_train_cmd (
  input  logic        clk,
  input  logic        rst_n,

  // request from the step sequencer, held until sent
  input  logic        req,
  input  logic [2:0]  req_opcode,
  input  logic [6:0]  req_operand,
  input  logic [7:0]  req_data,
  input  logic [5:0]  train_wl,
  input  logic        window_granted,
  output logic        sent,

  // to the ca path and the write path
  output logic        cmd_valid,
  output logic [13:0] cmd_ca,
  output logic [3:0]  cmd_cs,
  output logic        wr_valid
);

  localparam logic [2:0] OP_MRW = 3'd1;
  localparam logic [2:0] OP_WFF = 3'd4;

  logic       issue;
  logic       data_next;
  logic [2:0] gap;
  logic [5:0] wr_count;

  // a command every 8 cycles at most, the mrw data cycle included
  assign issue = req && window_granted && gap == 3'd0 && !data_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_ca <= '0;
      cmd_cs <= '0;
      sent <= 1'b0;
      data_next <= 1'b0;
      gap <= '0;
    end else begin
      cmd_valid <= issue || data_next;
      sent <= issue;
      data_next <= issue && req_opcode == OP_MRW;
      if (issue) begin
        cmd_ca <= {req_operand, 4'd0, req_opcode};
        cmd_cs <= 4'b0011;
        gap <= 3'd7;
      end else begin
        cmd_ca <= data_next ? {6'd0, req_data} : 14'd0;
        cmd_cs <= '0;
        if (gap != 3'd0) begin
          gap <= gap - 3'd1;
        end
      end
    end
  end

  // write burst TRAIN_WL - 3 cycles after WFF, so that pin cycle 1 drives it TRAIN_WL cycles after the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= '0;
      wr_valid <= 1'b0;
    end else begin
      if (issue && req_opcode == OP_WFF) begin
        wr_count <= train_wl < 6'd4 ? 6'd1 : train_wl - 6'd3;
      end else if (wr_count != 6'd0) begin
        wr_count <= wr_count - 6'd1;
      end
      wr_valid <= wr_count == 6'd1;
    end
  end

endmodule
