module chan_ca_path (
  input  logic        clk,
  input  logic        rst_n,

  // dfi command
  input  logic [13:0] dfi_address,
  input  logic [3:0]  dfi_cs,
  input  logic        dfi_reset_n,
  input  logic        dfi_dram_clk_disable,

  // training command, used while the phy master window is granted
  input  logic        window,
  input  logic        cmd_valid,
  input  logic [13:0] cmd_ca,
  input  logic [3:0]  cmd_cs,

  // ca slice
  output logic [13:0] ca_ca,
  output logic [3:0]  ca_cs,
  output logic        ca_ck_en,
  output logic        ca_reset_n
);

  // first stage
  // a command is the controller's when the window was not granted in its own cycle, so a
  // command sent just before the grant still reaches the slice
  logic [13:0] address;
  logic [3:0]  cs;
  logic        ck_en;
  logic        reset_n;
  logic        from_dfi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address  <= '0;
      cs       <= '0;
      ck_en    <= 1'b0;
      reset_n  <= 1'b0;
      from_dfi <= 1'b0;
    end else begin
      address  <= dfi_address;
      cs       <= dfi_cs;
      ck_en    <= !dfi_dram_clk_disable;
      reset_n  <= dfi_reset_n;
      from_dfi <= !window;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ca_ca      <= '0;
      ca_cs      <= '0;
      ca_ck_en   <= 1'b0;
      ca_reset_n <= 1'b0;
    end else begin
      ca_ck_en   <= ck_en;
      ca_reset_n <= reset_n;
      if (from_dfi) begin
        ca_ca <= address;
        ca_cs <= cs;
      end else if (cmd_valid) begin
        ca_ca <= cmd_ca;
        ca_cs <= cmd_cs;
      end else begin
        ca_ca <= '0;
        ca_cs <= '0;
      end
    end
  end

endmodule
