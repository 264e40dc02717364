module chan_train_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [7:0]  rdc_pattern,
  input  logic [7:0]  rdc_invert,
  input  logic [14:0] prbs_seed,
  input  logic        pattern_mode,
  input  logic [6:0]  threshold,
  input  logic [6:0]  min_window,
  input  logic [7:0]  drift_threshold,
  input  logic [7:0]  drift_gain,
  input  logic [15:0] drift_ref,

  // burst generator
  input  logic        gen_rdc,
  input  logic        gen_seed,
  input  logic        gen_fetch,
  input  logic        gen_load,
  input  logic [2:0]  gen_word,
  output logic [71:0] burst,

  // read capture
  input  logic        rd_arm,
  input  logic        rd_wait,
  input  logic [1:0]  rd_use,
  input  logic        rd_valid,
  input  logic [71:0] rd_data,
  output logic        rd_got,
  output logic [15:0] osc_count,

  // error memory sequence
  input  logic        count_clear,
  input  logic        acc_read,
  input  logic        acc_zero,
  input  logic        acc_write,
  input  logic        scan_read,
  input  logic        scan_clear,
  input  logic        scan_run,
  input  logic [7:0]  err_address,

  // centre of one pin
  input  logic [3:0]  centre_pin,
  input  logic        centre_write,
  input  logic [11:0] centre_base,
  output logic [11:0] centre,
  output logic        centre_ok,

  // drift move
  input  logic        drift_start,
  output logic        drift_exceed,
  output logic        drift_limited,
  output logic [7:0]  drift_move,

  // memories
  output logic        pat_ce,
  output logic [7:0]  pat_addr,
  input  logic [63:0] pat_rdata,
  output logic        err_ce,
  output logic        err_we,
  output logic [7:0]  err_addr,
  output logic [63:0] err_wdata,
  input  logic [62:0] err_rdata
);

  localparam logic [1:0] USE_COMPARE = 2'd1;
  localparam logic [1:0] USE_LOW = 2'd2;
  localparam logic [1:0] USE_HIGH = 2'd3;

  // each sequencer control drives a whole bank, so it is registered here and the sequencer leaves a
  // cycle for it
  logic        rdc_load;
  logic        seed_load;
  logic        fetch;
  logic [2:0]  fetch_word;
  logic        burst_load;
  logic        counts_clear;
  logic        edges_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdc_load <= 1'b0;
      seed_load <= 1'b0;
      fetch <= 1'b0;
      fetch_word <= '0;
      burst_load <= 1'b0;
      counts_clear <= 1'b0;
      edges_clear <= 1'b0;
    end else begin
      rdc_load <= gen_rdc;
      seed_load <= gen_seed;
      fetch <= gen_fetch;
      fetch_word <= gen_word;
      burst_load <= gen_load;
      counts_clear <= count_clear;
      edges_clear <= scan_clear;
    end
  end

  // burst generator
  logic [14:0] prbs_state;
  logic [14:0] prbs_next;
  logic [71:0] prbs_bits;
  logic [71:0] prbs_burst;
  logic [71:0] pattern_burst;
  logic [71:0] rdc_burst;
  logic [14:0] seed;
  logic        prbs_gclk;
  logic        burst_gclk;

  chan_train_prbs u_prbs (
    .state      (prbs_state),
    .state_next (prbs_next),
    .bits       (prbs_bits)
  );

  for (genvar j = 0; j < 72; j++) begin : g_prbs_map
    if (j % 9 == 8) begin : g_dmi
      assign prbs_burst[64 + j / 9] = prbs_bits[j];
    end else begin : g_dq
      assign prbs_burst[8 * (j / 9) + j % 9] = prbs_bits[j];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_beat
    assign pattern_burst[64 + b] = ~pat_rdata[8 * b];
    assign rdc_burst[64 + b] = rdc_pattern[b];
    for (genvar i = 0; i < 8; i++) begin : g_dq
      assign rdc_burst[8 * b + i] = rdc_pattern[b] ^ rdc_invert[i];
    end
  end

  assign pattern_burst[63:0] = pat_rdata;
  assign seed = prbs_seed == '0 ? 15'd1 : prbs_seed;
  assign pat_ce = fetch;
  assign pat_addr = {5'd0, fetch_word};

  clock_gate u_prbs_gate (
    .clk     (clk),
    .en      (seed_load || (burst_load && !pattern_mode)),
    .test_en (scan_en),
    .gclk    (prbs_gclk)
  );

  always_ff @(posedge prbs_gclk) begin
    prbs_state <= seed_load ? seed : prbs_next;
  end

  clock_gate u_burst_gate (
    .clk     (clk),
    .en      (rdc_load || burst_load || !rst_n),
    .test_en (scan_en),
    .gclk    (burst_gclk)
  );

  always_ff @(posedge burst_gclk) begin
    if (!rst_n) begin
      burst <= '0;
    end else if (rdc_load) begin
      burst <= rdc_burst;
    end else if (pattern_mode) begin
      burst <= pattern_burst;
    end else begin
      burst <= prbs_burst;
    end
  end

  // read capture, first burst after each command only
  logic take;
  logic compare_take;
  logic compare_q;
  logic errors_valid;
  logic mismatch_gclk;
  logic errors_gclk;
  logic count_gclk;
  logic low_gclk;
  logic osc_gclk;
  logic [71:0]      mismatch;
  logic [8:0][3:0]  pin_errors;
  logic [8:0][6:0]  step_count;
  logic [7:0]       low_byte;

  assign take = rd_valid && rd_wait && !rd_got;
  assign compare_take = take && rd_use == USE_COMPARE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_got <= 1'b0;
      compare_q <= 1'b0;
      errors_valid <= 1'b0;
    end else begin
      if (rd_arm) begin
        rd_got <= 1'b0;
      end else if (take) begin
        rd_got <= 1'b1;
      end
      compare_q <= compare_take;
      errors_valid <= compare_q;
    end
  end

  clock_gate u_mismatch_gate (
    .clk     (clk),
    .en      (compare_take),
    .test_en (scan_en),
    .gclk    (mismatch_gclk)
  );

  always_ff @(posedge mismatch_gclk) begin
    mismatch <= rd_data ^ burst;
  end

  // wrong beats of each pin
  clock_gate u_errors_gate (
    .clk     (clk),
    .en      (compare_q),
    .test_en (scan_en),
    .gclk    (errors_gclk)
  );

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < 8; k++) begin
      count = count + {3'd0, bits[k]};
    end
    return count;
  endfunction

  always_ff @(posedge errors_gclk) begin
    for (int p = 0; p < 8; p++) begin
      pin_errors[p] <= ones({mismatch[56 + p], mismatch[48 + p], mismatch[40 + p], mismatch[32 + p],
                             mismatch[24 + p], mismatch[16 + p], mismatch[8 + p], mismatch[p]});
    end
    pin_errors[8] <= ones(mismatch[71:64]);
  end

  // at most 64 wrong beats in a code step, so the step counts cannot overflow
  clock_gate u_count_gate (
    .clk     (clk),
    .en      (counts_clear || errors_valid),
    .test_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    for (int p = 0; p < 9; p++) begin
      if (counts_clear) begin
        step_count[p] <= '0;
      end else begin
        step_count[p] <= step_count[p] + 7'(pin_errors[p]);
      end
    end
  end

  // oscillator count from two mode register reads
  clock_gate u_low_gate (
    .clk     (clk),
    .en      (take && rd_use == USE_LOW),
    .test_en (scan_en),
    .gclk    (low_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_byte <= rd_data[7:0];
  end

  clock_gate u_osc_gate (
    .clk     (clk),
    .en      ((take && rd_use == USE_HIGH) || !rst_n),
    .test_en (scan_en),
    .gclk    (osc_gclk)
  );

  always_ff @(posedge osc_gclk) begin
    if (!rst_n) begin
      osc_count <= '0;
    end else begin
      osc_count <= {rd_data[7:0], low_byte};
    end
  end

  // error memory: read in cycle r, register in r+1, add and write back in r+2
  logic              err_read_q;
  logic              zero_q;
  logic              rdata_gclk;
  logic [8:0][6:0]   stored;
  logic [8:0][6:0]   total;

  assign err_ce = acc_read || acc_write || scan_read;
  assign err_we = acc_write;
  assign err_addr = err_address;
  assign err_wdata = {1'b0, total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_read_q <= 1'b0;
      zero_q <= 1'b0;
    end else begin
      err_read_q <= acc_read || scan_read;
      zero_q <= acc_zero;
    end
  end

  // the first pass starts from zero instead of reading the word
  clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (err_read_q || zero_q),
    .test_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    stored <= zero_q ? '0 : err_rdata;
  end

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      logic [7:0] sum;
      sum = {1'b0, stored[p]} + {1'b0, step_count[p]};
      total[p] = sum[7] ? 7'h7F : sum[6:0];
    end
  end

  // edge find: word in r+1, threshold compare in r+2, run length in r+3, longest run in r+4
  logic             edge_gclk;
  logic [1:0]       scan_q;
  logic             pass_valid;
  logic             run_valid;
  logic [8:0]       pass;
  logic [6:0]       scan_code;
  logic [8:0][6:0]  best_start;
  logic [8:0][7:0]  best_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= '0;
    end else begin
      scan_q <= {scan_q[0], scan_read};
    end
  end

  clock_gate u_edge_gate (
    .clk     (clk),
    .en      (scan_run || edges_clear || !rst_n),
    .test_en (scan_en),
    .gclk    (edge_gclk)
  );

  always_ff @(posedge edge_gclk) begin
    if (!rst_n || edges_clear) begin
      pass_valid <= 1'b0;
      run_valid <= 1'b0;
      scan_code <= '0;
    end else begin
      pass_valid <= scan_q[1];
      run_valid <= pass_valid;
      if (pass_valid) begin
        scan_code <= scan_code + 7'd1;
      end
    end
    for (int p = 0; p < 9; p++) begin
      pass[p] <= stored[p] <= threshold;
    end
  end

  for (genvar p = 0; p < 9; p++) begin : g_edge
    chan_train_edge u_edge (
      .clk        (edge_gclk),
      .clear      (edges_clear),
      .pass_valid (pass_valid),
      .pass       (pass[p]),
      .code       (scan_code),
      .run_valid  (run_valid),
      .best_start (best_start[p]),
      .best_len   (best_len[p])
    );
  end

  // centre of the selected pin over four cycles
  logic [6:0]  select_start;
  logic [7:0]  select_len;
  logic [7:0]  half;
  logic        narrow;
  logic        narrow_q;
  logic [12:0] position;

  always_ff @(posedge clk) begin
    if (centre_pin < 4'd9) begin
      select_start <= best_start[centre_pin];
      select_len <= best_len[centre_pin];
    end else begin
      select_start <= '0;
      select_len <= '0;
    end
    half <= {1'b0, select_start} + {1'b0, select_len[7:1]};
    narrow <= select_len == 8'd0 || select_len < {1'b0, min_window};
    position <= {1'b0, centre_base} + {5'd0, half};
    narrow_q <= narrow;
    centre <= position[11:0];
    centre_ok <= !narrow_q && (centre_write ? !position[12] : position[12:10] == 3'd0);
  end

  chan_train_drift u_drift (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (drift_start),
    .count     (osc_count),
    .ref_count (drift_ref),
    .threshold (drift_threshold),
    .gain      (drift_gain),
    .exceed    (drift_exceed),
    .limited   (drift_limited),
    .move      (drift_move)
  );

endmodule
