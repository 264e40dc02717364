module chan_wr_path (
  input  logic        clk,
  input  logic        rst_n,

  // dfi write data of the lane
  input  logic        dfi_valid,
  input  logic [63:0] dfi_dq,
  input  logic [7:0]  dfi_mask,

  // training write data, {dmi, dq}
  input  logic        train_valid,
  input  logic [71:0] train_data,

  // settings
  input  logic        dbi_en,
  input  logic        dm_en,
  input  logic [17:0] pin_cycle,
  input  logic        wck_next,
  input  logic        rden_next,

  // slice outputs
  output logic [63:0] tx_dq,
  output logic [7:0]  tx_dmi,
  output logic [7:0]  tx_oe,
  output logic [7:0]  tx_wck,
  output logic [7:0]  tx_rden
);

  // input register
  logic        in_valid;
  logic        in_train;
  logic [63:0] in_dq;
  logic [7:0]  in_dmi;

  always_ff @(posedge clk) begin
    in_dq  <= train_valid ? train_data[63:0] : dfi_dq;
    in_dmi <= train_valid ? train_data[71:64] : dfi_mask;
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_train <= 1'b0;
    end else begin
      in_valid <= train_valid | dfi_valid;
      in_train <= train_valid;
    end
  end

  // dbi encode
  logic [7:0]  invert;
  logic [7:0]  enc_dmi_next;
  logic [63:0] enc_dq_next;

  for (genvar b = 0; b < 8; b++) begin : g_beat
    logic [3:0] ones;

    always_comb begin
      ones = '0;
      for (int i = 0; i < 8; i++) begin
        ones = ones + 4'(in_dq[8*b+i]);
      end
    end

    assign invert[b] = dbi_en & !in_train & (ones > 4'd4);
    assign enc_dq_next[8*b +: 8] = in_dq[8*b +: 8] ^ {8{invert[b]}};
  end

  always_comb begin
    if (in_train) begin
      enc_dmi_next = in_dmi;
    end else if (dbi_en) begin
      enc_dmi_next = invert;
    end else if (dm_en) begin
      enc_dmi_next = in_dmi;
    end else begin
      enc_dmi_next = '0;
    end
  end

  // encode register and alignment delays, {valid, dmi, dq}
  logic [72:0] stage [4];

  always_ff @(posedge clk) begin
    stage[0][71:0] <= {enc_dmi_next, enc_dq_next};
    stage[1][71:0] <= stage[0][71:0];
    stage[2][71:0] <= stage[1][71:0];
    stage[3][71:0] <= stage[2][71:0];
    if (!rst_n) begin
      stage[0][72] <= 1'b0;
      stage[1][72] <= 1'b0;
      stage[2][72] <= 1'b0;
      stage[3][72] <= 1'b0;
    end else begin
      stage[0][72] <= in_valid;
      stage[1][72] <= stage[0][72];
      stage[2][72] <= stage[1][72];
      stage[3][72] <= stage[2][72];
    end
  end

  // per-pin cycle select, pins 0 to 7 dq and 8 dmi
  logic [8:0]  pin_valid;
  logic [63:0] dq_next;
  logic [7:0]  dmi_next;

  for (genvar p = 0; p < 9; p++) begin : g_pin
    logic [8:0] pin_stage [4];
    logic [8:0] selected;

    for (genvar s = 0; s < 4; s++) begin : g_stage
      if (p < 8) begin : g_dq
        for (genvar b = 0; b < 8; b++) begin : g_beat
          assign pin_stage[s][b] = stage[s][8*b+p];
        end
      end else begin : g_dmi
        assign pin_stage[s][7:0] = stage[s][71:64];
      end
      assign pin_stage[s][8] = stage[s][72];
    end

    assign selected     = pin_stage[pin_cycle[2*p +: 2]];
    assign pin_valid[p] = selected[8];

    if (p < 8) begin : g_dq
      for (genvar b = 0; b < 8; b++) begin : g_beat
        assign dq_next[8*b+p] = selected[b] & selected[8];
      end
    end else begin : g_dmi
      assign dmi_next = selected[7:0] & {8{selected[8]}};
    end
  end

  // output registers
  logic oe;
  logic wck;
  logic rden;

  // data needs no reset of its own, it is zero while the valid bits are
  always_ff @(posedge clk) begin
    tx_dq  <= dq_next;
    tx_dmi <= dmi_next;
    if (!rst_n) begin
      oe   <= 1'b0;
      wck  <= 1'b0;
      rden <= 1'b0;
    end else begin
      oe   <= |pin_valid;
      wck  <= wck_next;
      rden <= rden_next;
    end
  end

  assign tx_oe   = {8{oe}};
  assign tx_wck  = {4{1'b0, wck}};
  assign tx_rden = {8{rden}};

endmodule
