module chan_train_drift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] count,
  input  logic [15:0] ref_count,
  input  logic [7:0]  threshold,
  input  logic [7:0]  gain,
  output logic        exceed,
  output logic        limited,
  output logic [7:0]  move
);

  // steps: 1 and 2 subtract, 3 clamp, 4 magnitude, 5 to 20 multiply (two a gain bit), 21 scale and limit
  logic [4:0]         step;
  logic               gclk;
  logic [15:0]        reference;
  logic [8:0]         error_low;
  logic               borrow;
  logic [7:0]         error_high;
  logic signed [12:0] clamped;
  logic [12:0]        magnitude;
  logic [7:0]         gain_shift;
  logic [10:0]        product_low;
  logic [9:0]         product_high;
  logic               carry;
  logic               shifted_bit;
  logic signed [20:0] addend;
  logic signed [16:0] scaled;
  logic               over_high;
  logic               over_low;
  logic               multiply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == 5'd21) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (start || step != 5'd0),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign multiply = step >= 5'd5 && step <= 5'd20;
  assign addend = gain_shift[7] ? 21'(clamped) : 21'sd0;
  assign scaled = 17'(signed'({product_high, product_low}) >>> 4);
  assign over_high = !scaled[16] && scaled[15:7] != '0;
  assign over_low = scaled[16] && (scaled[15:7] != '1 || scaled[6:0] == '0);

  // the reference register sits in the register map, so it is copied before the subtraction
  always_ff @(posedge gclk) begin
    if (start) begin
      reference <= ref_count;
    end

    // reference - count, low half then high half with the sign
    if (step == 5'd1) begin
      {borrow, error_low} <= {1'b0, reference[8:0]} - {1'b0, count[8:0]};
    end
    if (step == 5'd2) begin
      error_high <= {1'b0, reference[15:9]} - {1'b0, count[15:9]} - {7'd0, borrow};
    end

    // beyond +/-2048 any gain from 1/16 up gives a limited move, so the product stays at 21 bits
    if (step == 5'd3) begin
      if (!error_high[7] && error_high[6:2] != 5'd0) begin
        clamped <= 13'sd2048;
      end else if (error_high[7] && error_high[6:2] != 5'h1F) begin
        clamped <= -13'sd2048;
      end else begin
        clamped <= signed'({error_high[3:0], error_low});
      end
    end
    if (step == 5'd4) begin
      magnitude <= clamped[12] ? 13'(-clamped) : 13'(clamped);
      gain_shift <= gain;
      product_low <= '0;
      product_high <= '0;
    end

    // shift and add one gain bit, the low 11 bits first
    if (step == 5'd5) begin
      exceed <= magnitude[12:8] != 5'd0 || magnitude[7:0] > threshold;
    end
    if (multiply && step[0]) begin
      {carry, product_low} <= {1'b0, product_low[9:0], 1'b0} + {1'b0, addend[10:0]};
      shifted_bit <= product_low[10];
    end
    if (multiply && !step[0]) begin
      product_high <= {product_high[8:0], shifted_bit} + addend[20:11] + {9'd0, carry};
      gain_shift <= {gain_shift[6:0], 1'b0};
    end

    if (step == 5'd21) begin
      limited <= over_high || over_low;
      if (over_high) begin
        move <= 8'sd127;
      end else if (over_low) begin
        move <= -8'sd127;
      end else begin
        move <= scaled[7:0];
      end
    end
  end

endmodule
