module chan_dly_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // shadow writes from the bus and from training
  input  logic        bus_wr,
  input  logic [7:0]  bus_index,
  input  logic [11:0] bus_data,
  input  logic        train_wr,
  input  logic [7:0]  train_index,
  input  logic [11:0] train_data,

  // read ports, the bus port answers in the next cycle
  input  logic        bus_rd,
  input  logic [7:0]  bus_rd_index,
  input  logic        bus_rd_active,
  output logic [11:0] bus_rd_data,
  input  logic [7:0]  train_rd_index,
  output logic [11:0] train_rd_data,

  // active loads: 0 lane 0, 1 ca, 2 lane 1
  input  logic [2:0]  load,

  // sweep override
  input  logic        sweep_rd_en,
  input  logic [9:0]  sweep_rd_code,
  input  logic        sweep_wr_en,
  input  logic [11:0] sweep_wr_pos,
  input  logic        sweep_upd,

  // slice codes
  output logic [89:0] dly_rd0,
  output logic [89:0] dly_wr0,
  output logic [49:0] dly_dqs0,
  output logic [89:0] dly_rd1,
  output logic [89:0] dly_wr1,
  output logic [49:0] dly_dqs1,
  output logic [99:0] dly_ca,
  output logic [2:0]  dly_upd,
  output logic [17:0] wr_cycle0,
  output logic [17:0] wr_cycle1
);

  // line i is pin i%16 of group i/16: 0 lane 0 read, 1 lane 0 write, 2 lane 0 strobe,
  // 4 to 6 the same for lane 1, 8 ca
  function automatic bit line_exists(int i);
    case (i / 16)
      0, 1, 4, 5: return i % 16 <= 8;
      2, 6:       return i % 16 <= 4;
      8:          return i % 16 <= 9;
      default:    return 1'b0;
    endcase
  endfunction

  logic        write_en;
  logic [7:0]  write_index;
  logic [11:0] write_data;

  assign write_en    = bus_wr | train_wr;
  assign write_index = train_wr ? train_index : bus_index;
  assign write_data  = train_wr ? train_data : bus_data;

  logic [11:0] shadow [256];
  logic [11:0] active [256];

  for (genvar i = 0; i < 256; i++) begin : g_line
    if (line_exists(i)) begin : g_reg
      localparam int          GROUP    = i / 16;
      localparam bit          IS_READ  = GROUP == 0 || GROUP == 4;
      localparam bit          IS_WRITE = GROUP == 1 || GROUP == 5;
      localparam int          UPDATE   = GROUP >= 8 ? 1 : (GROUP >= 4 ? 2 : 0);
      localparam int          WIDTH    = IS_WRITE ? 12 : 10;
      localparam logic [11:0] RESET    = IS_WRITE ? 12'h400 : 12'h200;

      logic [WIDTH-1:0] shadow_q;
      logic [WIDTH-1:0] active_q;
      logic [WIDTH-1:0] active_d;
      logic             sweep;

      chan_gated_reg #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (RESET[WIDTH-1:0])
      ) u_shadow (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_en && write_index == 8'(i)),
        .d       (write_data[WIDTH-1:0]),
        .q       (shadow_q)
      );

      if (IS_READ) begin : g_read
        assign sweep    = sweep_rd_en;
        assign active_d = sweep_rd_en ? sweep_rd_code : shadow_q;
      end else if (IS_WRITE) begin : g_write
        assign sweep    = sweep_wr_en;
        assign active_d = sweep_wr_en ? sweep_wr_pos : shadow_q;
      end else begin : g_fixed
        assign sweep    = 1'b0;
        assign active_d = shadow_q;
      end

      chan_gated_reg #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (RESET[WIDTH-1:0])
      ) u_active (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load[UPDATE] | sweep),
        .d       (active_d),
        .q       (active_q)
      );

      assign shadow[i] = 12'(shadow_q);
      assign active[i] = 12'(active_q);
    end else begin : g_none
      assign shadow[i] = '0;
      assign active[i] = '0;
    end
  end

  // training read port
  assign train_rd_data = shadow[train_rd_index];

  // bus read port, the pin of each group in the first cycle and the group in the second
  logic [11:0] group_value [9];
  logic [3:0]  group_q;

  for (genvar g = 0; g < 9; g++) begin : g_group
    if (line_exists(16 * g)) begin : g_read
      localparam int WIDTH = (g == 1 || g == 5) ? 12 : 10;

      logic [WIDTH-1:0] selected;
      logic [WIDTH-1:0] value_q;

      assign selected = WIDTH'(bus_rd_active ? active[{4'(g), bus_rd_index[3:0]}]
                                             : shadow[{4'(g), bus_rd_index[3:0]}]);

      chan_gated_data #(
        .WIDTH (WIDTH)
      ) u_value (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (bus_rd),
        .d       (selected),
        .q       (value_q)
      );

      assign group_value[g] = 12'(value_q);
    end else begin : g_none
      assign group_value[g] = '0;
    end
  end

  chan_gated_data #(
    .WIDTH (4)
  ) u_group (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (bus_rd),
    .d       (bus_rd_index[7:4]),
    .q       (group_q)
  );

  assign bus_rd_data = group_q <= 4'd8 ? group_value[group_q] : 12'd0;

  // slice codes
  for (genvar p = 0; p < 9; p++) begin : g_data_pin
    assign dly_rd0[10*p +: 10]  = active[p][9:0];
    assign dly_wr0[10*p +: 10]  = active[16+p][9:0];
    assign dly_rd1[10*p +: 10]  = active[64+p][9:0];
    assign dly_wr1[10*p +: 10]  = active[80+p][9:0];
    assign wr_cycle0[2*p +: 2]  = active[16+p][11:10];
    assign wr_cycle1[2*p +: 2]  = active[80+p][11:10];
  end

  for (genvar s = 0; s < 5; s++) begin : g_strobe
    assign dly_dqs0[10*s +: 10] = active[32+s][9:0];
    assign dly_dqs1[10*s +: 10] = active[96+s][9:0];
  end

  for (genvar c = 0; c < 10; c++) begin : g_ca
    assign dly_ca[10*c +: 10] = active[128+c][9:0];
  end

  // update strobes, in the cycle the new codes appear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_upd <= '0;
    end else begin
      dly_upd[0] <= load[0] | sweep_upd;
      dly_upd[1] <= load[1];
      dly_upd[2] <= load[2] | sweep_upd;
    end
  end

endmodule
