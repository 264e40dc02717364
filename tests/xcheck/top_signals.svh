`include "channel_ports.svh"

logic         phy_clk = 1'b0;
logic         phy_rst_n = 1'b1;
logic         pclk = 1'b0;
logic         presetn = 1'b1;
logic         apb_psel = 1'b0;
logic         apb_penable = 1'b0;
logic         apb_pwrite = 1'b0;
logic [17:0]  apb_paddr = '0;
logic [31:0]  apb_pwdata = '0;
logic [31:0]  apb_prdata;
logic         apb_pready;
logic         apb_pslverr;
logic         irq;
logic [33:0]  scan_in = '0;
logic [33:0]  scan_out;
