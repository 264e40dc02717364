`include "channel_ports.svh"

logic         phy_clk = 1'b0;
logic         phy_rst_n = 1'b1;
logic         rclk0 = 1'b0;
logic         rclk1 = 1'b0;
logic [3:0]   scan_in = '0;
logic [3:0]   scan_out;

`CHANNEL_PORTS()

logic         bc_sel = 1'b0;
logic         bc_write = 1'b0;
logic [11:0]  bc_addr = '0;
logic [31:0]  bc_wdata = '0;
logic         cl_ack;
logic [31:0]  cl_rdata;
logic [7:0]   cl_status;
