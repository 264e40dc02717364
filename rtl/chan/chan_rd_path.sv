module chan_rd_path (
  input  logic        clk,
  input  logic        rst_n,

  // fifo read register
  input  logic        rd_valid,
  input  logic [71:0] rd_data,

  // settings
  input  logic        window,
  input  logic        dbi_en,
  input  logic [1:0]  align,

  // alignment stage and dfi output register
  output logic        align_valid,
  output logic [71:0] out_data
);

  // dbi decode
  // read data that returns with no dfi read of the lane outstanding belongs to
  // training and is not passed on as a dfi read
  logic        dbi_valid;
  logic [71:0] dbi_data;
  logic [63:0] dbi_invert;

  for (genvar b = 0; b < 8; b++) begin : g_beat
    assign dbi_invert[8*b +: 8] = {8{dbi_en & rd_data[64+b]}};
  end

  always_ff @(posedge clk) begin
    dbi_data <= {rd_data[71:64], rd_data[63:0] ^ dbi_invert};
    if (!rst_n) begin
      dbi_valid <= 1'b0;
    end else begin
      dbi_valid <= rd_valid & !window;
    end
  end

  // extra cycles of alignment
  logic [72:0] delay [3];

  always_ff @(posedge clk) begin
    delay[0][71:0] <= dbi_data;
    delay[1][71:0] <= delay[0][71:0];
    delay[2][71:0] <= delay[1][71:0];
    if (!rst_n) begin
      delay[0][72] <= 1'b0;
      delay[1][72] <= 1'b0;
      delay[2][72] <= 1'b0;
    end else begin
      delay[0][72] <= dbi_valid;
      delay[1][72] <= delay[0][72];
      delay[2][72] <= delay[1][72];
    end
  end

  // alignment stage
  logic [72:0] align_next;
  logic [71:0] align_data;

  always_comb begin
    case (align)
      2'd0:    align_next = {dbi_valid, dbi_data};
      2'd1:    align_next = delay[0];
      2'd2:    align_next = delay[1];
      default: align_next = delay[2];
    endcase
  end

  always_ff @(posedge clk) begin
    align_data <= align_next[71:0];
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= align_next[72];
    end
  end

  // dfi output register
  always_ff @(posedge clk) begin
    out_data <= align_data;
  end

endmodule
