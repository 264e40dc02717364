`ifdef SYNC_WINDOW_MODEL
package sync_window_pkg;

  bit          enabled = 1'b0;
  real         window_ns = 0.0;
  int unsigned state = 32'h1;
  int unsigned instances = 0;
  int unsigned window_changes = 0;
  int unsigned taken_late = 0;

  // xorshift32
  function automatic bit take_late();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

endpackage
`endif

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

`ifndef SYNC_WINDOW_MODEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end
`else
  // simulation model of the first stage's window: a bit of d that changed within window_ns
  // before the edge is taken at this edge or at the next one, as the package's generator
  // chooses, and the delay needs a time precision of 1 ps, which the simulator must give
  // files without a timescale
  logic [WIDTH-1:0] earlier;
  logic [WIDTH-1:0] sampled;

  initial begin
    sync_window_pkg::instances++;
  end

  always @(d) begin
    earlier <= #(sync_window_pkg::window_ns) d;
  end

  always @(posedge clk) begin
    sampled = d;
    if (sync_window_pkg::enabled) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== earlier[i]) begin
          sync_window_pkg::window_changes++;
          if (sync_window_pkg::take_late()) begin
            sync_window_pkg::taken_late++;
            sampled[i] = earlier[i];
          end
        end
      end
    end
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= sampled;
      stage2 <= stage1;
    end
  end
`endif

  assign q = stage2;

endmodule
