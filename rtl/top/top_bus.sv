module top_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // apb access
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [3:0]       access_window,
  input  logic [11:0]      access_word,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  // top registers
  output logic             reg_write,
  input  logic [31:0]      reg_rdata,
  input  logic [7:0]       bcast_mask,

  // sequencer
  input  logic             seq_request,
  input  logic [7:0]       seq_channels,
  input  logic [2:0]       seq_code,
  output logic             seq_done,

  // timers
  input  logic [7:0]       timer_request,
  input  logic [7:0]       timer_retrain,
  output logic [7:0]       timer_taken,

  // step watch starts
  output logic [7:0]       watch_seq,
  output logic [7:0]       watch_timer,

  // broadcast bus, registered here
  output logic [7:0]       bc_sel,
  output logic             bc_write,
  output logic [11:0]      bc_addr,
  output logic [31:0]      bc_wdata,

  // acknowledge of each partition, read data of each side and status
  input  logic [7:0]       cl_ack,
  input  logic [31:0]      west_return,
  input  logic [31:0]      east_return,
  input  logic [7:0][7:0]  cl_status,
  output logic [7:0][7:0]  chan_status,

  // request that ended without every acknowledge
  output logic             timeout,
  output logic [7:0]       timeout_channels
);

  localparam logic [11:0] TRAIN_CMD = 12'h004;

  // a partition answers three cycles after its select and the hub registers the answer,
  // so a request is given four times those four cycles before it ends without it
  localparam logic [4:0] TIMEOUT = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    COLLECT
  } state_t;

  typedef enum logic [1:0] {
    OWNER_APB,
    OWNER_SEQ,
    OWNER_TIMER
  } owner_t;

  state_t      state;
  owner_t      owner;
  owner_t      next_owner;
  logic        issue;
  logic [7:0]  next_sel;
  logic        next_write;
  logic [11:0] next_addr;
  logic [31:0] next_wdata;
  logic [7:0]  access_channels;
  logic [7:0]  timer_first;
  logic [7:0]  issued;
  logic [7:0]  ack;
  logic [7:0]  acked;
  logic [7:0]  answered;
  logic [4:0]  wait_count;
  logic        all_answered;
  logic        expired;
  logic [31:0] west_rdata;
  logic [31:0] east_rdata;
  logic        complete;
  logic        bus_clk;

  // apb target channels: window 1 to 8 is one partition, 9 the broadcast mask
  always_comb begin
    access_channels = '0;
    if (access_window == 4'd9) begin
      access_channels = bcast_mask;
    end else begin
      for (int n = 0; n < 8; n++) begin
        access_channels[n] = (access_window == 4'(n + 1));
      end
    end
  end

  // lowest waiting timer channel
  assign timer_first = timer_request & (~timer_request + 8'd1);

  // arbitration: apb, then the sequencer, then the timers in channel order
  always_comb begin
    issue = 1'b0;
    next_owner = OWNER_APB;
    next_sel = access_channels;
    next_write = access_write;
    next_addr = access_word;
    next_wdata = access_wdata;
    if (state == IDLE) begin
      if (access_valid) begin
        issue = (access_window != 4'd0);
      end else if (seq_request) begin
        issue = 1'b1;
        next_owner = OWNER_SEQ;
        next_sel = seq_channels;
        next_write = 1'b1;
        next_addr = TRAIN_CMD;
        next_wdata = {29'd0, seq_code};
      end else if (timer_request != 8'd0) begin
        issue = 1'b1;
        next_owner = OWNER_TIMER;
        next_sel = timer_first;
        next_write = 1'b1;
        next_addr = TRAIN_CMD;
        next_wdata = {29'd0, 1'b1, ((timer_first & timer_retrain) != 8'd0), 1'b0};
      end
    end
  end

  assign timer_taken = (issue & (next_owner == OWNER_TIMER)) ? timer_first : 8'd0;

  // one request in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owner <= OWNER_APB;
      issued <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_valid & (access_window == 4'd0)) begin
            state <= REGISTER;
          end else if (issue) begin
            state <= COLLECT;
            owner <= next_owner;
            issued <= next_sel;
          end
        end
        REGISTER: begin
          state <= IDLE;
        end
        default: begin
          if (complete) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // select lines last one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_sel <= '0;
    end else begin
      bc_sel <= issue ? next_sel : 8'd0;
    end
  end

  clock_gate u_bus_gate (
    .clk     (clk),
    .en      (issue | !rst_n),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bc_write <= 1'b0;
      bc_addr <= '0;
      bc_wdata <= '0;
    end else begin
      bc_write <= next_write;
      bc_addr <= next_addr;
      bc_wdata <= next_wdata;
    end
  end

  // returns, registered here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= '0;
    end else begin
      ack <= cl_ack;
    end
  end

  always_ff @(posedge clk) begin
    west_rdata <= west_return;
    east_rdata <= east_return;
    chan_status <= cl_status;
  end

  // every selected partition must answer, and answers of the others are ignored
  always_ff @(posedge clk) begin
    if (!rst_n | (state != COLLECT)) begin
      acked <= '0;
      wait_count <= '0;
    end else begin
      acked <= answered;
      wait_count <= wait_count + 5'd1;
    end
  end

  assign answered = acked | (ack & issued);
  assign all_answered = ((issued & ~answered) == 8'd0);
  assign expired = (wait_count == TIMEOUT);
  assign complete = (state == COLLECT) & (all_answered | expired);
  assign timeout = (state == COLLECT) & !all_answered & expired;
  assign timeout_channels = timeout ? (issued & ~answered) : 8'd0;

  // answers to the requesters
  assign reg_write = (state == REGISTER) & access_write;
  assign access_done = ((state == REGISTER) | (complete & (owner == OWNER_APB)));
  assign access_error = timeout;
  assign access_rdata = (state == REGISTER) ? reg_rdata : (west_rdata | east_rdata);
  assign seq_done = complete & (owner == OWNER_SEQ);
  assign watch_seq = (complete & (owner == OWNER_SEQ)) ? issued : 8'd0;
  assign watch_timer = (complete & (owner == OWNER_TIMER)) ? issued : 8'd0;

endmodule
